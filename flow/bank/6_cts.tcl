# Bank clock tree

source flow/bank/stages.tcl
read_slow_and_fast
source flow/bank/sram_clocks.tcl
read_db $stages/5_place.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

read_sdc constraints/vsc_bank.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire estimates and layers
# Clock wires are estimated on M5, where the trunks will run.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M5-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* ICGx*DC*}

# Place the root gates at the clock pin
# Both gates go to the lowest row, the root gate west of the pin and the
# always-on gate east of it, and are locked there at their own size, so
# that the tree builder neither moves them to the middle nor resizes one.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set lowest ""
foreach row [$block getRows] {
    if {$lowest eq "" || [[$row getBBox] yMin] < [[$lowest getBBox] yMin]} {
        set lowest $row
    }
}
set row_y [expr {double([[$lowest getBBox] yMin]) / $dbu}]
set root_gates {u_root_gate.u_icg u_always_gate.u_icg}
foreach name $root_gates side {-1 1} {
    set inst [$block findInst $name]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set x [expr {$side < 0 ? $pin_x - $width - 0.27 : $pin_x + 0.27}]
    place_inst -name $name -location [list $x $row_y] -orientation [$lowest getOrient]
}
detailed_placement
foreach name $root_gates {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    lassign [$inst getLocation] x y
    puts [format "cts: %s at (%.3f, %.3f), clock pin at x %.3f" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin_x]
}
set_dont_touch [get_cells $root_gates]

# Take the SRAM clock pins off the tree
detach_sram_clocks

# Build the tree from RVT buffers
# LVT buffers took the latest register from 300 to 262 ps after the clock
# pin at graded SS, but leak about seven times as much, and most of the
# tree stands still only while the bank idles. The insertion cap across the
# hierarchy has room for the RVT tree.
set clock_buffers {}
foreach size {4 6f 8 12f 16f 24} {
    lappend clock_buffers BUFx${size}_ASAP7_75t_R
}
clock_tree_synthesis -buf_list $clock_buffers -max_skew 30 -apply_ndr half
report_cts -out_file $stages/6_cts_tree.rpt

# Put the trunk on LVT buffers
# Only a few buffers drive nothing but buffers, and on LVT they take back
# most of the latency that RVT adds, at little leakage. The leaves stay RVT.
set trunk_buffers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF*_ASAP7_75t_R $master]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}}]
    if {![llength $loads] || [llength [lsearch -all -inline -not -glob $loads BUF*]]} continue
    replace_cell [get_cells [$inst getName]] [string map {_75t_R _75t_L} $master]
    incr trunk_buffers
}
puts "cts: $trunk_buffers trunk buffers moved to LVT"

# Hang the SRAM clock pins on register leaves
attach_sram_clocks

# Give each SRAM clock pin a buffer of its own
# On the register leaf that the pins join, the two clock pins (25 fF each,
# at the SRAM's far end) took that leaf's slew to 135 ps and the SRAM's
# clock to 350 ps. A buffer beside each pin, fed from the net above the
# leaf buffer, clocks the SRAM about one stage before its registers
# instead. Each SRAM input needs 50 ps of hold, and the paths into and out
# of the SRAMs keep over 350 ps of setup slack, so the early clock saves
# hold buffers at no cost.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set step [expr {[$inst getOrient] eq "MY" ? 2.0 : -2.0}]
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set leaf_buffer [[[$iterm getNet] getFirstOutput] getInst]
        set feed [[$leaf_buffer findITerm A] getNet]
        set upper_buffer [[$feed getFirstOutput] getInst]
        if {[string match BUF* [[$upper_buffer getMaster] getName]]} {
            set feed [[$upper_buffer findITerm A] getNet]
        }
        set name [string map {. _} [$inst getName]]_$pin
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_$name]
        set net [odb::dbNet_create $block clknet_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation [expr {int($x + $step * $dbu)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        puts "cts: [$inst getName]/$pin clocked by [$buffer getName] from [$feed getName]"
    }
}
global_connect

# Legalize the tree's cells
detailed_placement
check_placement -verbose

# Time against the built tree
# The constraints are read again so that the port delays count from the
# registers' mean clock arrival instead of the ideal clock.
set ::clock_tree_built 1
read_sdc constraints/vsc_bank.sdc
estimate_parasitics -placement
report_stage cts "after the tree"

# Free the scan enable for repair
# Under its case analysis the repairs take the scan enable's buffer tree
# for untimed and strip it for area: one buffer was left driving 21 scan
# flops at 208 ps of slew. Freed, the tree keeps its slew limit and the
# shift paths into the flops get their hold repair.
unset_case_analysis [get_ports scan_en]

# Repair slew and load, then setup and hold at both corners
# Hold is repaired to 6 ps, because flat timing at the top can read a bank
# path up to that much worse than the bank alone.
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts "after repair"

# Report the tree at each corner
set report $stages/6_cts.rpt
file delete $report
foreach corner {SS FF} {
    report_clock_latency -scenes $corner -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

# Save the tree
write_db $stages/6_cts.odb
write_def $stages/6_cts.def
puts "cts: wrote $stages/6_cts.odb"
