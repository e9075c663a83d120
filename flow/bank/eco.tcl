# Bank routed ECO

source flow/bank/stages.tcl
read_slow_and_fast
read_db $stages/7_route.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

set ::clock_tree_built 1
read_sdc constraints/vsc_bank.sdc

# Wire estimates and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M5-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* ICGx*DC*}

# Time the routed layout from its own extraction
foreach corner {SS FF} {
    read_spef -corner $corner $stages/7_route.spef
}
report_stage eco "routed"

# Count the misses
# Hold under 4 ps counts as a miss, since flat timing at the top can read
# a bank path a few ps worse than the bank alone.
set hold_floor 4.0
set misses {}
foreach corner {SS FF} {
    if {[worst_slack -max -scene $corner] < 0} {
        lappend misses "setup at $corner"
    }
    if {[worst_slack -min -scene $corner] < $hold_floor} {
        lappend misses "hold at $corner"
    }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
if {[string match *VIOLATED* $limits]} {
    lappend misses "slew or load limits"
}

if {![llength $misses]} {
    # Keep the routed layout as it is
    # Nothing is extracted in this session, so the router's patches stay.
    puts "eco: nothing to mend"
    file copy -force $stages/7_route.spef $stages/7_eco.spef
} else {
    puts "eco: mending [join $misses {, }]"

    # Free the scan enable for repair, as at the tree
    unset_case_analysis [get_ports scan_en]
    puts "eco: [find_trunk_nets] trunk nets"

    # Repair on the extracted wires
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 6
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    # Route the changed nets
    detailed_route -output_drc $stages/7_eco_drc.rpt -verbose 1
    puts "eco: [count_markers $stages/7_eco_drc.rpt] markers left by the router"
}

# Save the layout before any extraction
write_db $stages/7_eco.odb
write_def $stages/7_eco.def
puts "eco: wrote $stages/7_eco.odb"

# Time the mended routes
if {[llength $misses]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stages/7_eco.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $stages/7_eco.spef
    }
    report_stage eco "mended"
}
