# Bank routing

source flow/bank/stages.tcl
read_slow_and_fast
read_db $stages/6_cts.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

set ::clock_tree_built 1
read_sdc constraints/vsc_bank.sdc
set block [ord::get_db_block]

# Free the scan enable for repair, as at the tree
unset_case_analysis [get_ports scan_en]

# Wire estimates and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M5-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* ICGx*DC*}

# Hold the clock trunks to M5 and M6
# The router's clock layers leave out every net that reaches the clock pin
# of a clock gate, and those nets carry most of the trunk wire.
puts "route: [find_trunk_nets] trunk nets"

# Route globally and count the overflow
proc route_globally {log} {
    log_begin $log
    global_route -verbose
    log_end
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical overflow]} {
        error "route: no congestion report in $log"
    }
    puts "route: global routes with an overflow of $overflow"
    return $overflow
}
route_globally $stages/7_route_global.log
estimate_parasitics -global_routing
report_stage route "global routes"

# Repair on the global routes
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
route_globally $stages/7_route_global.log
estimate_parasitics -global_routing
report_stage route "global routes after repair"

# Route in detail
detailed_route -output_drc $stages/7_route_drc.rpt -verbose 1
puts "route: [count_markers $stages/7_route_drc.rpt] markers left by the router"

# Save the routes before extraction, which drops the router's patches
write_db $stages/7_route.odb
write_def $stages/7_route.def
puts "route: wrote $stages/7_route.odb"

# Time the extracted routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stages/7_route.spef
foreach corner {SS FF} {
    read_spef -corner $corner $stages/7_route.spef
}
report_stage route "extracted"
set report $stages/7_route.rpt
file delete $report
foreach corner {SS FF} {
    report_clock_latency -scenes $corner -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
