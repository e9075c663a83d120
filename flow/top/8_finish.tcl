# Top finish

source [file dirname [info script]]/corners.tcl
set reports $results/reports
file mkdir $reports

read_corner_views
read_db $results/7_leakage.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count what was placed
# Utilization counts cells, taps and banks over the core, as sign-off does.
set counts [dict create cells 0 fillers 0 taps 0 slvt 0]
set area [dict create cells 0.0 taps 0.0 banks 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set area banks [expr {[dict get $area banks] + $size}]
  } elseif {[string match FILLER* $name]} {
    dict incr counts fillers
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set area taps [expr {[dict get $area taps] + $size}]
  } else {
    dict incr counts cells
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "finish: %d cells (%.0f um2), %d taps, %d fillers, utilization %.1f%%, SLVT %.1f%% of cells" \
  [dict get $counts cells] [dict get $area cells] [dict get $counts taps] [dict get $counts fillers] \
  [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area banks]) / $core_area}] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# Save the final layout before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
puts "finish: wrote $results/final.odb, final.def and final.v"

# Time the extracted layout in the functional mode at both corners
# scan_en stays held by case analysis here, as sign-off holds it.
# The parasitics come from the open extractor, as in the leakage stage, and
# go in ahead of the constraints.
extract_routed $results/final.spef $extract_lefs
foreach corner {SS FF} {
  read_spef -corner $corner $results/final.spef
}
set ::clock_tree_built 1
read_corner_constraints $results/8_finish_sdc.log 0
source $platform/setRC.tcl
report_stage finish "extracted"
report_arrivals finish

# Report the insertion to every register, the banks' own included
# The bank views carry the clock tree path behind each bank pin.
with_output_to_variable latency {report_clock_latency -clock clk -include_internal_latency -scenes SS -digits 1}
if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency\n\s*([0-9.]+) skew} $latency -> earliest latest skew]} {
  error "finish: no clock latency of clk"
}
puts [format "finish: clk insertion %.1f to %.1f ps at SS, banks' registers included, %.1f ps apart early to late" \
  $earliest $latest $skew]

# Report the tree and the worst paths at each corner
set report $reports/final.rpt
file delete $report
foreach corner {SS FF} {
  report_clock_latency -include_internal_latency -scenes $corner -digits 1 >> $report
  report_clock_skew -include_internal_latency -scenes $corner -digits 1 >> $report
}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_design_area

# Count the slew and load violations, the test mode tree included
# Sign-off judges the slew of nets that case analysis holds constant too.
unset_case_analysis [get_ports test_mode]
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set_case_analysis 0 [get_ports test_mode]
set handle [open $report a]
puts $handle $violators
close $handle
puts "finish: [regexp -all {VIOLATED} $violators] pins over their slew, capacitance or fanout limit"

puts "finish: done"
