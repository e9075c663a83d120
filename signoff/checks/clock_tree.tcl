# Clock arrival at every register

# Time the design
report_worst_slack -max

# List each register's arrival
# Macros and clock gates are no registers here, and registers of other
# clocks are counted apart.
set counted 0
set other 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
        puts "clock: macro [get_full_name $pin] $master"
        continue
    }
    set names [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clock_name ni $names} {
        if {[llength $names]} {
            incr other
        } else {
            puts "clock: unclocked [get_full_name $pin]"
        }
        continue
    }
    puts "clock: arrival [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    incr counted
}
puts "clock: $counted registers of $clock_name, $other of other clocks"
