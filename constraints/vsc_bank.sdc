# Line-buffer bank constraints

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
    error "vsc_bank.sdc: unknown mode '$mode'"
}
if {$corner ni {"" SS TT FF}} {
    error "vsc_bank.sdc: unknown corner '$corner'"
}

# Core clock
set clk_period [expr {$mode eq "func" ? 1000.0 : 10000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The SRAM has a typical view only, so its instances get 10% instead of 5%.
set sram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay $sram_late $sram
set_timing_derate -early -data -cell_delay $sram_early $sram
set_timing_derate -early -clock -cell_delay $sram_clock_early $sram

# Port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine interfaces
# Each column register S2 reaches the bank input register B0 in one cycle,
# and the drain, ready and credit outputs reach the spine's gather and count
# registers in one cycle too. Both ends are registered, so the cycle is split
# in half between the spine's wires and the bank's own edge. The bank's rst_n
# is the spine's synchronized core reset and is registered here like the rest.
set port_share 0.5
set port_budget [expr {$port_share * $clk_period}]
set bank_inputs [get_ports {beat_* grant_pulse wake rst_n cfg_*}]
set bank_outputs [get_ports {drain_* credit_return ready_pulse stat_busy}]
set_input_delay {*}$outside -max $port_budget $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max $port_budget $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# Scan chains
# The chain ends are stitched to the spine's scan wiring with the same split.
set_input_delay {*}$outside -max $port_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Case analysis holds scan_en in both modes. Its delay serves a layout step
# that leaves it free, so that the shift paths get their hold repair.
set_input_delay {*}$outside -max $port_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
