# SRAM clock pins around the clock tree

# The tree builder would put the four SRAMs on a macro tree of their own,
# early against the registers around them, and hold repair would pay for the
# difference. The tree stage calls detach_sram_clocks before the tree and
# attach_sram_clocks after it, which hangs each SRAM clock pin on the leaf
# net of the nearest register that the same gated clock reaches through
# buffers alone.

proc detach_sram_clocks {} {
    set block [ord::get_db_block]
    set ::sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        foreach pin {wclk rclk} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
            $iterm disconnect
        }
    }
    puts "sram clocks: detached [llength $::sram_clock_pins] pins"
}

proc clock_source_of {net} {
    # Follow buffers and inverters from a register's clock net up to the
    # first net that a gate or a port drives.
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return $net
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return $net
        }
        set net $input
    }
    return $net
}

proc attach_sram_clocks {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF|^DFF} [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        lappend leaves [list $inst $clock [[clock_source_of $clock] getName]]
    }
    foreach entry $::sram_clock_pins {
        lassign $entry name pin root
        set iterm [[$block findInst $name] findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance ""
        foreach leaf $leaves {
            lassign $leaf inst clock source
            if {$source ne $root} continue
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $clock
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "sram clocks: no register leaf of $root for $name/$pin"
        }
        $iterm connect $best
        puts "sram clocks: $name/$pin on [$best getName]"
    }
}
