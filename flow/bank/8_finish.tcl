# Bank finish

source flow/bank/stages.tcl
read_slow_and_fast
read_db $stages/7_leakage.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

set block [ord::get_db_block]

# Fill the rows
# Plain fillers carry only the rails, so they go in after routing without
# touching a wire. The taps stay where the floorplan put them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Count what was placed
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 fillers 0 taps 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match FILLER* $name]} {
        dict incr counts fillers
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts taps
    } else {
        dict incr counts cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "finish: %d cells (%.1f um2), %d taps, %d fillers" \
    [dict get $counts cells] $cell_area [dict get $counts taps] [dict get $counts fillers]]

# Save the final layout before extraction, which drops the router's patches
write_db $stages/final.odb
write_def $stages/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $stages/final.v
puts "finish: wrote $stages/final.odb, final.def and final.v"

# Merge the cells' layouts into the GDS
# The SRAM has no layout in the kit and stays an empty cell.
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
}
set merge [list $python flow/bank/gds_merge.py $stages/final.def $stages/final.gds \
    --tech $platform/KLayout/asap7.lyt --allow-empty {fakeregfile_.*}]
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeregfile_64x64.lef} {
    lappend merge --lef $platform/lef/$lef
}
foreach gds {asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds} {
    lappend merge --cells $platform/gds/$gds
}
puts [exec {*}$merge 2>@1]

# Time the final layout at both corners
# The parasitics come from the open extractor, as in the leakage stage, and
# go in ahead of the constraints, so that this report reads as sign-off does.
extract_routed $stages/final.spef $extract_lefs
foreach corner {SS FF} {
    read_spef -corner $corner $stages/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/vsc_bank.sdc
set report $stages/final.rpt
file delete $report
foreach corner {SS FF} {
    puts [format "finish: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    report_clock_latency -scenes $corner -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
puts "finish: wrote $stages/final.gds and $stages/final.spef"
