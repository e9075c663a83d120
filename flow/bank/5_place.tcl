# Bank placement

source flow/bank/views.tcl
read_db $stages/4_pdn.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

set block [ord::get_db_block]

# Read the constraints and stop at any name they miss
log_begin $stages/5_place_sdc.log
read_sdc constraints/vsc_bank.sdc
log_end
set handle [open $stages/5_place_sdc.log]
set sdc_messages [regexp -all -inline -line {^\[(WARNING|ERROR) STA-.*$} [read $handle]]
close $handle
if {[llength $sdc_messages]} {
    error "place: the constraints do not read cleanly:\n[join $sdc_messages \n]"
}

# Wire estimates
# Clock wires are estimated on M5, where the trunks will run, in place of
# the platform's default clock layer value.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6

# Barred cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* ICGx*DC*}

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Spread the cells with timing in view
# The target density leaves ten points over the core's utilization, so
# that repair and the clock tree find room beside their loads.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set density [expr {min(0.8, $used / $core_area + 0.1)}]
puts [format "place: %.1f%% of the core used, target density %.2f" [expr {100 * $used / $core_area}] $density]
global_placement -timing_driven -routability_driven -density $density

# Place the spare clusters
# Each cluster stands by the control registers of the units that it serves,
# and its flops hang below the root gate like every other register.
source flow/spare_cells.tcl
set clusters {
  cam   {u_cam.*}                 {u_cam.write_*}
  close {u_close.*}               {}
  drain {u_drain.*}               {}
  write {u_cam.write_* u_queue.*} {}
}
set gated_clock [[[$block findInst u_root_gate.u_icg] findITerm GCLK] getNet]
set chains [dict create]
set handle [open $stages/scan_chains.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line chain name
    dict lappend chains $chain [$block findInst $name]
}
close $handle
set scan_enable [[[lindex [dict get $chains 0] 0] findITerm SE] getNet]
set spare_flops {}
foreach {cluster includes excludes} $clusters {
    set registers [spare_control_registers $includes $excludes]
    lappend spare_flops {*}[spare_cluster $cluster $registers $gated_clock $scan_enable]
}

# Splice the spare flops into the chains
set chains [spare_splice $chains $spare_flops]
set handle [open $stages/5_place_chains.txt w]
dict for {chain order} $chains {
    foreach inst $order {
        puts $handle "$chain [$inst getName]"
    }
    puts "place: chain $chain holds [llength $order] flops"
}
close $handle
spare_keep

# Repair slew, capacitance and fan-out
estimate_parasitics -placement
repair_design

# Legalize, then fix the spare cells where they landed
detailed_placement
spare_fix
improve_placement
check_placement -verbose

# Check the grid now that the cells sit in their rows
check_power_grid -net VDD
check_power_grid -net VSS

# Check that every endpoint is constrained
check_setup -verbose > $stages/5_place_setup.rpt
set handle [open $stages/5_place_setup.rpt]
set setup_findings [string trim [read $handle]]
close $handle
if {$setup_findings ne ""} {
    error "place: the constraints leave gaps:\n$setup_findings"
}

# Report timing at graded SS
estimate_parasitics -placement
set report $stages/5_place.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

# Route a copy to measure congestion
set routable [check_routability -allow_congestion -report_file $stages/5_place_congestion.rpt]

# Count cells and area
# Utilization counts cells, taps and SRAMs over the core, as sign-off does.
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "place: %d cells, %.1f um2 of cells, %.1f um2 of taps, %.1f um2 of SRAM" \
    $cells $cell_area $tap_area $macro_area]
puts [format "place: utilization %.1f%%, SLVT %.1f%% of cells, routes clean: %s" \
    $utilization [expr {100.0 * $slvt / $cells}] [expr {$routable ? "yes" : "no"}]]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Save the placement
write_db $stages/5_place.odb
write_def $stages/5_place.def
write_verilog $stages/5_place.v
puts "place: wrote $stages/5_place.odb"
