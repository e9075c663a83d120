# Top placement

source [file dirname [info script]]/libraries.tcl
set reports $results/reports
file mkdir $reports

read_kit_liberty SS
read_bank_liberty SS
read_db $results/3_pdn.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# Read the constraints at graded SS
read_top_constraints SS $results/4_place_sdc.log
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* SDF* ICGx*DC*}

# Stop on paths that nothing times
check_setup -verbose -unconstrained_endpoints > $reports/4_place_unconstrained.rpt
set check_file [open $reports/4_place_unconstrained.rpt]
set unconstrained 0
regexp {(\d+) unconstrained endpoint} [read $check_file] -> unconstrained
close $check_file
puts "place: $unconstrained unconstrained endpoints"
if {$unconstrained} {
  error "place: unconstrained endpoints, see $reports/4_place_unconstrained.rpt"
}

# Allow for the clock tree inside the banks
# Until the top's tree is built, clocks are ideal. The bank's view counts its
# own tree into every arc, and the top's tree will reach the bank pins that
# much earlier than the spine's registers, so the pins get it as a negative
# latency now.
set bank_file [open $abstract_dir/vsc_bank_SS.latency]
set bank_latency [string trim [read $bank_file]]
close $bank_file
puts "place: clock latency inside the banks $bank_latency"
if {$bank_latency > 0} {
  set_clock_latency [expr {-$bank_latency}] [get_pins u_bank*/clk]
}

# Place the spine's cells for timing
global_placement -timing_driven -density 0.6

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

# Report timing at graded SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/4_place_hold.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/4_place_failing.tsv
report_design_area

# Count cells and area
# Utilization counts cells, taps and banks over the core, as sign-off does;
# the cells' share of the room that the banks leave is given beside it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place: %d cells, %.0f um2 of cells, utilization %.1f%%, cells %.1f%% of the room beside the banks" \
  $cells $cell_area [expr {100.0 * ($cell_area + $tap_area + $bank_area) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - $bank_area)}]]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps on placement estimates" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_limits.rpt

# Estimate congestion and timing on global routes, then take them back
begin_trial
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
estimate_parasitics -global_routing
puts [format "place: setup WNS %.1f ps, TNS %.1f ps on global routes" [worst_slack -max] [total_negative_slack -max]]
end_trial -undo

write_db $results/4_place.odb
write_def $results/4_place.def
puts "place: done"
