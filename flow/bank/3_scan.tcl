# Bank scan insertion

source flow/bank/views.tcl
read_db $stages/2_floorplan.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

read_sdc constraints/vsc_bank.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Find the test ports
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
set scan_en [port_net $block scan_en]
set test_mode [port_net $block test_mode]

# Swap every flop for its scan twin
# DFFHQNxN becomes SDFHxN of the same drive and flavour under the same name.
# The twin has two more pins, so it is a new instance that takes the
# flop's connections and then its name.
# No scan flop has an asynchronous reset, so a flop with one stays out of
# the chains; the bank has none, since every bank reset is synchronous.
set flops {}
set unscanned {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([RLS]+)$} $name -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for $name"
        }
        set flop_name [$inst getName]
        set scan_flop [odb::dbInst_create $block $twin "${flop_name}_scan"]
        foreach pin {CLK D QN} {
            [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        $scan_flop rename $flop_name
        lappend flops $scan_flop
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        lappend unscanned [list [$inst getName] $name]
    }
}
puts "scan: swapped [llength $flops] flops"
foreach entry $unscanned {
    puts "scan: left out [lindex $entry 0] ([lindex $entry 1]), which has no scan twin"
}

# Hold the scan enable on every scan flop
foreach inst $flops {
    [$inst findITerm SE] connect $scan_en
}

# Open the inferred clock gates in test mode
# Synthesis ties the test enable of the gates it infers low; tying them to
# test_mode instead lets the shift clock reach every scan flop.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $test_mode} continue
    $enable disconnect
    $enable connect $test_mode
    incr opened
}
puts "scan: $opened inferred clock gates opened by test_mode"

# Place roughly to order the chains
global_placement -skip_io

# Stitch two chains by place
# The bank has one clock, so the chains split the flops into a west and
# an east half. Each half is walked in columns from its outer edge inwards,
# ending at the south edge beside the scan pins in the middle.
# SDFH keeps the complement of SI, so a pattern leaves the chain inverted
# once for each flop it passed; the shift test counts with that parity.
set dbu [$block getDbUnitsPerMicron]
set located {}
foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}
set located [lsort -real -index 0 $located]
set half [expr {[llength $located] / 2}]
set halves [list [lrange $located 0 [expr {$half - 1}]] [lreverse [lrange $located $half end]]]

set column_width 4.0
set chain_file [open $stages/scan_chains.txt w]
foreach chain {0 1} members $halves {
    set outer [lindex $members 0 0]
    set columns [dict create]
    foreach member $members {
        set column [expr {int(abs([lindex $member 0] - $outer) / $column_width)}]
        dict lappend columns $column $member
    }
    set order {}
    set keys [lsort -integer [dict keys $columns]]
    set last [lindex $keys end]
    foreach key $keys {
        set cells [lsort -real -index 1 [dict get $columns $key]]
        if {($last - $key) % 2 == 0} {
            set cells [lreverse $cells]
        }
        lappend order {*}[lmap cell $cells {lindex $cell 2}]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $chain_file "$chain [$inst getName]"
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
    puts "scan: chain $chain holds [llength $order] flops"
}
close $chain_file

# Remove the ties and buffers that drove the scan outputs and test enables
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output ne "" && $output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$output ne "" && $output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
}

# Save the scan netlist
write_db $stages/3_scan.odb
write_def $stages/3_scan.def
write_verilog $stages/3_scan.v
puts "scan: wrote $stages/3_scan.odb"
