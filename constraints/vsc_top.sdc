# Store collector top constraints

# Pick mode and corner
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
set corner ""
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner $::env(SIGNOFF_CORNER)
}
if {$mode ni {func shift}} {
    error "vsc_top.sdc: unknown mode '$mode'"
}
if {$corner ni {"" SS TT FF}} {
    error "vsc_top.sdc: unknown corner '$corner'"
}

# Core clock
set clk_period [expr {$mode eq "func" ? 1000.0 : 10000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB fabric clock
set hclk_period [expr {$mode eq "func" ? 4000.0 : 10000.0}]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
if {$mode eq "func"} {
    # Hold the clock gates and scan flops in functional operation.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Open every clock gate and select the scan input of every flop while shifting.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Transition limits
set_max_transition 150 [current_design]
set_max_transition -data_path 150 [all_clocks]
set_max_transition -clock_path 80 [all_clocks]

# Derates
# A graded SS library already carries the grade's 4% on every delay, so the
# early side is divided by 1.04 to leave setup capture clocks no faster than
# the ungraded 0.95. Without the graded copies the grade goes into the derate.
set graded_cells [llength [get_libs -quiet asap7sc7p5t_*_graded]]
set graded_sram [llength [get_libs -quiet fakeregfile_64x64_graded]]
set grade 1.04
set cell_late 1.05
set cell_early 0.95
set clock_early 0.95
set net_early 0.95
set clock_net_early 0.95
set sram_late 1.10
set sram_early 0.90
set sram_clock_early 0.90
if {$corner in {SS ""}} {
    if {$graded_cells} {
        set cell_early [expr {0.95 / $grade}]
        set clock_early $cell_early
    } else {
        set cell_late [expr {1.05 * $grade}]
    }
    if {$graded_sram} {
        set sram_early [expr {0.90 / $grade}]
        set sram_clock_early $sram_early
    } else {
        set sram_late [expr {1.10 * $grade}]
    }
}
if {$corner in {FF ""}} {
    set cell_early [expr {min($cell_early, 0.92)}]
    set net_early 0.92
    set sram_early [expr {min($sram_early, 0.90 * 0.97)}]
}
set_timing_derate -late -cell_delay $cell_late
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -data -cell_delay $cell_early
set_timing_derate -early -clock -cell_delay $clock_early
set_timing_derate -early -data -net_delay $net_early
set_timing_derate -early -clock -net_delay $clock_net_early

# The SRAMs sit inside the banks and are loaded here only for flat timing.
# They have a typical view only, so they get 10% instead of 5%.
set sram [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $sram]} {
    set_timing_derate -late -cell_delay $sram_late $sram
    set_timing_derate -early -data -cell_delay $sram_early $sram
    set_timing_derate -early -clock -cell_delay $sram_clock_early $sram
}

# Port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Lane and descriptor ports
set west_inputs [get_ports {lane_* desc_*} -filter "direction == input"]
set west_outputs [get_ports {lane_* desc_*} -filter "direction == output"]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 400 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# L2 port
set east_inputs [get_ports l2_* -filter "direction == input"]
set east_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$core -max 500 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 500 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# AHB-Lite port
# hresetn comes from the fabric's reset controller already in step with hclk
# and is the synchronous reset of the hclk domain, so it takes the bus budget.
set ahb_inputs [get_ports {ahb_* hresetn} -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 1800 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1800 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chains
# Chains 0 to 15 run through the banks, whose own scan pins take half the
# cycle, so the top's scan pins keep a fifth of it. Chain 19 holds the hclk
# flops and is timed against hclk.
set scan_share 0.2
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set core_scan_budget [expr {$scan_share * $clk_period}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set fabric_scan_budget [expr {$scan_share * $hclk_period}]
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# Case analysis holds scan_en in both modes. Its delay serves a layout step
# that leaves it free, so that the shift paths get their hold repair.
set_input_delay {*}$core -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Core reset
# rst_n is asserted at any time and released through the two-flop reset
# synchronizer, whose stages take care of the release. Its own paths, into
# the synchronizer's clears and through them to the port gates of lane_ready,
# desc_ready, l2_valid and l2_active, get a one-cycle bound and no hold check.
# The synchronized core_rst_n into those gates is an ordinary clk path from
# the synchronizer's second stage and keeps the port budgets above.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# clk and hclk are asynchronous. The configuration and status images cross
# by a request and acknowledge handshake with the data held, and every single
# bit crosses through a two-flop synchronizer. Bounding each direction to one
# core period keeps the held data settled before its request has passed the
# synchronizer, and hold between the clocks has no meaning.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
