# Flat design across the hierarchy

# Read the cells of the corner
set flat_start [clock seconds]
foreach library $libraries {
    read_liberty $library
}

# Link the levels into one design
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top
puts "flat: linked $top, [llength [get_cells -hierarchical *]] instances ([expr {[clock seconds] - $flat_start}] s)"

# Free the enables held high
# A clock gate whose ENA is tied high, or whose SE is held at 1 in shift,
# passes no rising edge in the timer, which leaves its registers unclocked.
# Each such pin is moved to a net of its own with no driver before the first
# timing update, so that the gate is timed as a switching one.
set freed 0
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set net [get_nets -quiet -of_objects $enable]
    if {$net ne ""} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set tied [expr {[llength $drivers] == 1 && [string match TIEHI* [get_property [get_cells -of_objects $drivers] ref_name]]}]
        if {$tied} {
            disconnect_pin $net $enable
            connect_pin [make_net "[get_full_name $gate]_enable_free"] $enable
            incr freed
        }
    }
    if {$mode eq "shift"} {
        set test [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
        set net [get_nets -quiet -of_objects $test]
        if {$net ne ""} {
            disconnect_pin $net $test
            connect_pin [make_net "[get_full_name $gate]_test_free"] $test
            incr freed
        }
    }
}
puts "flat: $freed clock gate pins freed from a constant"

# Annotate the parasitics
if {$top_spef ne ""} {
    read_spef $top_spef
    puts "flat: read $top_spef"
}
foreach {block spef} $block_spefs {
    set copies [get_cells -quiet -filter "ref_name == $block" *]
    if {![llength $copies]} {
        error "flat: no instance of $block for $spef"
    }
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $spef
        puts "flat: read $spef for [get_full_name $copy]"
    }
}

# Apply the constraints of the mode and corner
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "flat: read $sdc in mode $mode at $corner ([expr {[clock seconds] - $flat_start}] s)"

# Read the top's parasitics again
# Loads that the constraints set after the parasitics are timed wrongly until
# the parasitics are read again; they sit on the top's ports only.
if {$top_spef ne ""} {
    read_spef $top_spef
}
