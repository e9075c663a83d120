# Leakage recovery on a routed layout

# Worst setup slack of an instance's pins at one scene, in ps
proc instance_setup_slack {inst scene} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A clock gate, or a buffer or inverter of the clock tree
# The tree's flavours are chosen where it is built. A swap here would move
# its leaves' arrival, and with it the port budgets that follow the mean
# arrival, which this session does not measure again.
proc is_clock_cell {odb_inst} {
    set master [[$odb_inst getMaster] getName]
    if {[string match ICG* $master]} {
        return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
        return 0
    }
    foreach iterm [$odb_inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Swap one batch of instances to the masters given
proc swap_masters {pairs} {
    foreach pair $pairs {
        lassign $pair name master
        replace_cell [get_cells $name] $master
    }
}

# Both floors held at the slow and the fast scene, and no new limit broken
# An RVT driver is weaker, so a swap can take its net past the slew limit.
proc timing_holds {setup_floor hold_floor} {
    foreach scene {SS FF} {
        if {[worst_slack -max -scene $scene] < $setup_floor} { return 0 }
        if {[worst_slack -min -scene $scene] < $hold_floor} { return 0 }
    }
    return [expr {[limit_violations] <= $::leakage_limit_violations}]
}

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Swap LVT cells to their RVT twins while timing allows
# The flavours share footprints, pins and pin shapes, so no cell moves and
# no wire changes; only the implant layers of the GDS differ. Cells go in
# batches from the most setup slack down. A batch that takes setup or hold
# below its floor is split in halves, and the half that breaks it is taken
# back, down to single cells. Cells under dont_touch (the root gates) and
# the clock network's cells stay, and so do the cells named in keep.
proc recover_leakage {setup_floor hold_floor {keep {}}} {
    set db [ord::get_db]
    set kept_names [dict create]
    foreach name $keep {
        dict set kept_names $name 1
    }
    set candidates {}
    foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_L"] {
        set master [get_property $inst ref_name]
        if {[string match FILLER* $master] || [string match TAP* $master] || [string match DECAP* $master]} continue
        if {[dict exists $kept_names [get_full_name $inst]]} continue
        set odb_inst [[ord::get_db_block] findInst [get_full_name $inst]]
        if {[$odb_inst isDoNotTouch] || [is_clock_cell $odb_inst]} continue
        set twin [string map {_75t_L _75t_R} $master]
        if {[$db findMaster $twin] eq "NULL"} continue
        set slack [instance_setup_slack $inst SS]
        lappend candidates [list [get_full_name $inst] $master $twin $slack]
    }
    set candidates [lsort -real -decreasing -index 3 $candidates]
    set ::leakage_limit_violations [limit_violations]

    # A layout that starts below the floor keeps its own worst slack
    set check_floor [expr {min($setup_floor, [worst_slack -max -scene SS])}]
    puts "leakage: [llength $candidates] LVT cells could take an RVT twin"

    # Take the cells in slack bands, widest first
    set swapped 0
    set kept 0
    foreach band {200 120 80 60 45 35 28 22 18 15} {
        set batch {}
        set rest {}
        foreach candidate $candidates {
            if {[lindex $candidate 3] >= $band + $setup_floor} {
                lappend batch $candidate
            } else {
                lappend rest $candidate
            }
        }
        set candidates $rest
        if {![llength $batch]} continue
        set queue [list $batch]
        while {[llength $queue]} {
            set group [lindex $queue 0]
            set queue [lrange $queue 1 end]
            swap_masters [lmap c $group {list [lindex $c 0] [lindex $c 2]}]
            if {[timing_holds $check_floor $hold_floor]} {
                incr swapped [llength $group]
                continue
            }
            swap_masters [lmap c $group {list [lindex $c 0] [lindex $c 1]}]
            if {[llength $group] == 1} {
                incr kept
                continue
            }
            set half [expr {[llength $group] / 2}]
            lappend queue [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
        }
        puts [format "leakage: band %d ps, %d swapped so far, %d kept, setup WNS %.1f ps, hold WNS %.1f ps" \
            $band $swapped $kept [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
    }
    puts "leakage: $swapped cells moved to RVT, [expr {$kept + [llength $candidates]}] stay LVT"
    return $swapped
}
