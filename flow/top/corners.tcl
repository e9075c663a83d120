# Top views at the slow and fast corners

source [file dirname [info script]]/libraries.tcl
set graded build/grade

# Read the graded slow and the stock fast cells with the bank's views
# RVT and LVT only, as sign-off reads them. The fast view of each family is
# the one of the graded slow view's date, since the kit ships two dates of
# some. Each bank view was written in a session of its own corner, so the
# fast view keeps the fast clock-to-output.
proc read_corner_views {} {
  global platform graded abstract_dir
  define_corners SS FF
  foreach flavour {RVT LVT} {
    foreach library [lsort [glob $graded/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
      read_liberty -corner SS $library
      set fast [string map {_SS_ _FF_} [file tail $library]]
      read_liberty -corner FF [lindex [glob $platform/lib/NLDM/[file rootname $fast]*] 0]
    }
  }
  read_liberty -corner SS $abstract_dir/vsc_bank_SS.lib
  read_liberty -corner FF $abstract_dir/vsc_bank_FF.lib
}

# Extract the routed top with the open extractor
source [file dirname [info script]]/../extract_routed.tcl
set extract_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend extract_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend extract_lefs $platform/lef/fakeregfile_64x64.lef $abstract_dir/vsc_bank.lef

# Read the constraints for both corners at once
# With no corner named, the constraints take the worse derate of the two.
# Unless asked otherwise, scan_en is freed from its case analysis, so that
# the shift paths into the scan inputs get their hold repair with the
# functional ones. Timing the mean clock arrival brings the kit's later
# fast view of XOR and XNOR into the session, whose note on the arcs it
# lacks is no constraint fault.
proc read_corner_constraints {log {free_scan_en 1}} {
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) ""
  log_begin $log
  read_sdc constraints/vsc_top.sdc
  log_end
  set handle [open $log]
  set messages {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line] && ![string match {*STA-1122*} $line]} {
      lappend messages $line
    }
  }
  close $handle
  if {[llength $messages]} {
    error "the constraints do not read cleanly:\n[join $messages \n]"
  }
  if {!$free_scan_en} {
    return
  }
  unset_case_analysis [get_ports scan_en]

  # scan_en changes only between shift and capture, at the 100 MHz shift
  # clock, so its setup is bounded by the shift period, not the core one.
  set_max_delay 10000 -from [get_ports scan_en]
}

# Report slack at both corners
proc report_stage {stage step} {
  foreach corner {SS FF} {
    puts [format "%s: %s at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $step $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Find a pin's rising clock arrival at graded SS, early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Measure the arrivals of the bank pins and the spine's registers
# Returns the late range and the mean of each group, and the mean of the
# banks' registers, which follow their pin by the bank's own mean latency.
# Means are midway between early and late, as that latency is.
proc measure_arrivals {} {
  global abstract_dir
  set handle [open $abstract_dir/vsc_bank_SS.latency]
  set bank_latency [string trim [read $handle]]
  close $handle

  set arrivals {bank {} spine {}}
  foreach pin [get_pins u_bank*/clk] {
    dict lappend arrivals bank [clock_arrival $pin]
  }
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match {[SD]*} [get_property [$pin instance] ref_name]]} continue
    dict lappend arrivals spine [clock_arrival $pin]
  }
  set result [dict create spine_count [llength [dict get $arrivals spine]]]
  dict for {group pairs} $arrivals {
    set late [lmap pair $pairs {lindex $pair 1}]
    set middle [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
    dict set result ${group}_low [tcl::mathfunc::min {*}$late]
    dict set result ${group}_high [tcl::mathfunc::max {*}$late]
    dict set result ${group}_mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  }
  dict set result bank_registers [expr {[dict get $result bank_mean] + $bank_latency}]
  return $result
}

# Print the arrivals for a stage's log
proc report_arrivals {stage} {
  set found [measure_arrivals]
  puts [format "%s: clk to bank pins %.1f to %.1f ps late, mean %.1f ps at SS" $stage \
    [dict get $found bank_low] [dict get $found bank_high] [dict get $found bank_mean]]
  puts [format "%s: clk to %d spine registers %.1f to %.1f ps late, mean %.1f ps at SS" $stage \
    [dict get $found spine_count] [dict get $found spine_low] [dict get $found spine_high] [dict get $found spine_mean]]
  puts [format "%s: bank registers at a mean of about %.1f ps, %.1f ps from the spine's" $stage \
    [dict get $found bank_registers] [expr {[dict get $found bank_registers] - [dict get $found spine_mean]}]]
}

# Repair the slew of the test mode tree
# Case analysis holds test_mode constant, and repair leaves constant nets
# alone, so the case is lifted while repair_design mends its tree, whose
# buffers span the die from the centre pin to every clock gate. Later
# repairs then shrank its buffers to the smallest size, since no path is
# timed through them, and once routed 110 gate enables reached 168 ps. So the
# tree's buffers are made BUFx6f and held.
proc repair_test_mode {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports test_mode]
  set block [ord::get_db_block]
  set nets [list [$block findNet test_mode]]
  set held 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        replace_cell [get_cells [$inst getName]] BUFx6f_ASAP7_75t_R
        set_dont_touch [get_cells [$inst getName]]
        incr held
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set nets $next
  }
  puts "test mode tree: $held buffers made BUFx6f and held"
}
