# Release 1.1 ECO on the routed top

source flow/top/corners.tcl
set start build/vsc_top
set results build/vsc_top_1_1
set reports $results/reports
file mkdir $reports

read_corner_views
read_db $start/final.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

set ::clock_tree_built 1
read_corner_constraints $results/eco_sdc.log
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Time the start on its own extraction
foreach corner {SS FF} {
  read_spef -corner $corner $start/final.spef
}
report_stage eco "start"

# Find one instance, register or port net by name
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Names keep the netlist's escapes (q\[3\]), which the pattern leaves out.
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Record the start's slack on the credit counter and the grant
set credit_flop [find_register {u_l2_port.credit_q$*}]
set count_flops [lmap bit {0 1 2 3 4 5 6 7} {find_register "u_arbiter.credit_count_q\\\[$bit\\\]\$*"}]
set grant_flops [lmap bit {0 1 2 3 4 5 6 7} {find_register "u_arbiter.grant_q\\\[$bit\\\]\$*"}]
proc report_credit_paths {step} {
  global credit_flop
  set credit_pin [get_pins [$credit_flop getName]/QN]
  foreach {label options} [list \
      "credit pulse" [list -through $credit_pin] \
      "credit counter" [list -to [get_pins u_arbiter.credit_count_q*/D]] \
      "grant" [list -to [get_pins u_arbiter.grant_q*/D]]] {
    foreach {corner delay} {SS max FF min} {
      set path [lindex [find_timing_paths -path_delay $delay -scene $corner {*}$options] 0]
      puts [format "eco: %s, %s path at %s, slack %.1f ps, to %s" $step $label $corner \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_credit_paths "start"

# Take out the fillers and track the edits for the incremental global route
# The rows are filled again once the new cells are placed.
set route_layers {-signal M2-M7 -clock M6-M7}
set_routing_layers {*}$route_layers
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
remove_fillers
puts "eco: $fillers fillers taken out"
global_route -start_incremental

# Keep every start cell and net
set start_insts [$block getInsts]
set start_nets [$block getNets]
set start_names [dict create]
foreach inst $start_insts {
  dict set start_names [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# New cells and nets
set added {}
proc add_cell {name master_name} {
  global added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend added $inst
  return $inst
}

# A net is named after the cell that drives it, with _net behind, since
# Verilog keeps cells and nets in one name space.
proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] ${name}_net]
}

set touched [dict create]
proc join_pin {inst pin net} {
  global touched
  [$inst findITerm $pin] connect $net
  dict set touched [$net getName] $net
}

proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
}

# Drop a credit that would wrap the full count
# The gate sits on the credit pulse ahead of the unchanged counter. The
# pulse register drives its complement, so the counter's logic receives
# the complement of the kept credit. No grant means no grant register
# loads a 1 in this cycle.
set credit_low [pin_net $credit_flop QN]
set full_low [add_net eco_credit_full_low]
set full_high [add_net eco_credit_full_high]
set idle_low [add_net eco_grant_none_low]
set idle_high [add_net eco_grant_none_high]
set drop_case [add_net eco_credit_drop_case]
set kept_low [add_net eco_credit_kept_low]
foreach {name master output pin inputs} [list \
    eco_full_low NOR4xp75_ASAP7_75t_R $full_low QN [lrange $count_flops 0 3] \
    eco_full_high NOR4xp75_ASAP7_75t_R $full_high QN [lrange $count_flops 4 7] \
    eco_grant_none_low NOR4xp25_ASAP7_75t_R $idle_low D [lrange $grant_flops 0 3] \
    eco_grant_none_high NOR4xp25_ASAP7_75t_R $idle_high D [lrange $grant_flops 4 7]] {
  set gate [add_cell $name $master]
  foreach input {A B C D} flop $inputs {
    join_pin $gate $input [pin_net $flop $pin]
  }
  join_pin $gate Y $output
}
set gate [add_cell eco_credit_drop_case AND4x2_ASAP7_75t_R]
foreach pin {A B C D} net [list $full_low $full_high $idle_low $idle_high] {
  join_pin $gate $pin $net
}
join_pin $gate Y $drop_case

set gate [add_cell eco_credit_kept OR2x2_ASAP7_75t_R]
join_pin $gate A $credit_low
join_pin $gate B $drop_case
join_pin $gate Y $kept_low

# Move the counter's loads of the pulse to the kept credit
# The scan input that the pulse register also drives stays on it.
set moved 0
foreach iterm [$credit_low getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [lsearch -exact $added $inst] >= 0} continue
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} continue
  move_pin $iterm $kept_low
  incr moved
}
puts "eco: $moved loads of the credit pulse moved to the kept credit"
if {$moved == 0} {
  error "eco: the credit pulse has no load in the counter"
}

# Set the error flag on a dropped credit, until the core reset
# The flop takes its reset as the synthesis of the patched RTL does, as an
# AND in its D input, from the reset buffer tree nearest the arbiter.
proc reset_nets {source_pin} {
  set nets [list [$source_pin getNet]]
  set found $nets
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend next $out
          lappend found $out
        }
      }
    }
    set nets $next
  }
  return $found
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sync_flop [find_register {u_reset_sync.stage2_q$*}]
lassign [centre [lindex $count_flops 0]] count_x count_y
set core_reset [nearest_net [reset_nets [$sync_flop findITerm QN]] $count_x $count_y]
puts "eco: core reset taken from [$core_reset getName]"

set error_flop [add_cell {u_arbiter.credit_error_q$_DFFE_PP_} SDFHx1_ASAP7_75t_R]
set error_low [add_net eco_credit_error_low]
set error_high [add_net eco_credit_error]
set credit_high [add_net eco_credit_pulse]
set error_clear [add_net eco_credit_error_clear]
set error_next [add_net eco_credit_error_next]

set gate [add_cell eco_credit_pulse INVx1_ASAP7_75t_R]
join_pin $gate A $credit_low
join_pin $gate Y $credit_high
set gate [add_cell eco_credit_error INVx1_ASAP7_75t_R]
join_pin $gate A $error_low
join_pin $gate Y $error_high
set gate [add_cell eco_credit_error_clear AOI21xp5_ASAP7_75t_R]
join_pin $gate A1 $drop_case
join_pin $gate A2 $credit_high
join_pin $gate B $error_high
join_pin $gate Y $error_clear
set gate [add_cell eco_credit_error_next NOR2x1_ASAP7_75t_R]
join_pin $gate A $core_reset
join_pin $gate B $error_clear
join_pin $gate Y $error_next
join_pin $error_flop D $error_next
join_pin $error_flop QN $error_low
join_pin $error_flop CLK [pin_net [lindex $count_flops 0] CLK]

# Carry the flag in the status image
# Each new bit hangs on the clock gate of its neighbours, so that it loads
# with them.
set held_neighbour [find_register {u_stat_cdc.held_q\[130\]$*}]
set image_neighbour [find_register {u_stat_cdc.image_out\[130\]$*}]
set held_flop [add_cell {u_stat_cdc.held_q\[131\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R]
set image_flop [add_cell {u_stat_cdc.image_out\[131\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R]
set held_low [add_net eco_status_error_held_low]
set image_next [add_net eco_status_error_image_next]
set image_low [add_net eco_status_error_image_low]
join_pin $held_flop D $error_high
join_pin $held_flop QN $held_low
join_pin $held_flop CLK [pin_net $held_neighbour CLK]

# Clear the image bit with the AHB reset as its neighbour does
set neighbour_next [[pin_net $image_neighbour D] getFirstOutput]
set neighbour_gate [$neighbour_next getInst]
if {![string match NOR2* [[$neighbour_gate getMaster] getName]]} {
  error "eco: [$image_neighbour getName] takes D from [[$neighbour_gate getMaster] getName], not a NOR2"
}
set ahb_reset ""
foreach pin {A B} {
  set net [pin_net $neighbour_gate $pin]
  if {$net ne [pin_net $held_neighbour QN]} {
    set ahb_reset $net
  }
}
puts "eco: AHB reset taken from [$ahb_reset getName]"
set gate [add_cell eco_status_error_image_next NOR2x1_ASAP7_75t_R]
join_pin $gate A $held_low
join_pin $gate B $ahb_reset
join_pin $gate Y $image_next
join_pin $image_flop D $image_next
join_pin $image_flop QN $image_low
join_pin $image_flop CLK [pin_net $image_neighbour CLK]

# Read data: STATUS[4] and the new ID
# index_q holds the register index of the data phase; its flops drive
# their complements.
set index_low {}
foreach bit {0 1 2 3 4 5} {
  lappend index_low [pin_net [find_register "u_ahb.index_q\\\[$bit\\\]\$*"] QN]
}
lassign $index_low index0 index1 index2 index3 index4 index5

proc read_data_net {bit} {
  set port [[ord::get_db_block] findBTerm "ahb_rdata\[$bit\]"]
  set buffer [[[$port getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: ahb_rdata\[$bit\] has no port buffer"
  }
  return [list $buffer [pin_net $buffer A]]
}

proc add_gate {name master inputs output} {
  set gate [add_cell $name $master]
  foreach {pin net} $inputs {
    join_pin $gate $pin $net
  }
  join_pin $gate Y $output
  return $gate
}

# Decode the ID index (8) and the STATUS index (3)
set upper_low [add_net eco_index_upper_low]
set lower_low [add_net eco_index_lower_low]
set not_id [add_net eco_index_not_id]
set is_id [add_net eco_index_id]
set status_upper [add_net eco_index_status_upper]
set not_status [add_net eco_index_not_status]
add_gate eco_index_upper_low NAND3xp33_ASAP7_75t_R [list A $index5 B $index4 C $index2] $upper_low
add_gate eco_index_lower_low NAND2xp5_ASAP7_75t_R [list A $index1 B $index0] $lower_low
add_gate eco_index_not_id OR3x1_ASAP7_75t_R [list A $index3 B $upper_low C $lower_low] $not_id
add_gate eco_index_id INVx1_ASAP7_75t_R [list A $not_id] $is_id
add_gate eco_index_status_upper NAND4xp25_ASAP7_75t_R [list A $index5 B $index4 C $index3 D $index2] $status_upper
add_gate eco_index_not_status OR3x1_ASAP7_75t_R [list A $status_upper B $index1 C $index0] $not_status

# Gate the three read data bits ahead of their port buffers
foreach {bit master name} {0 AND2x2_ASAP7_75t_R eco_read_data_0 1 OR2x2_ASAP7_75t_R eco_read_data_1 4 OR2x2_ASAP7_75t_R eco_read_data_4} {
  lassign [read_data_net $bit] buffer old_net
  set new_net [add_net $name]
  set read_bit($bit) [list $buffer $old_net $new_net]
  move_pin [$buffer findITerm A] $new_net
}
set status_error [add_net eco_read_status_error]
add_gate eco_read_status_error NOR2x1_ASAP7_75t_R [list A $not_status B $image_low] $status_error
add_gate eco_read_data_0 AND2x2_ASAP7_75t_R [list A [lindex $read_bit(0) 1] B $not_id] [lindex $read_bit(0) 2]
add_gate eco_read_data_1 OR2x2_ASAP7_75t_R [list A [lindex $read_bit(1) 1] B $is_id] [lindex $read_bit(1) 2]
add_gate eco_read_data_4 OR2x2_ASAP7_75t_R [list A [lindex $read_bit(4) 1] B $status_error] [lindex $read_bit(4) 2]

puts "eco: [llength $added] cells added"

# Stitch each new flop into the nearest chain of its clock
# It goes in behind the nearest flop of that chain, which keeps its scan
# enable net. The chain list of the start is renewed with it.
set chains [dict create]
set handle [open $start/scan_chains.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
    dict lappend chains $chain $name
  }
}
close $handle

proc stitch {flop chain_ids x y} {
  global chains block
  set best ""
  set best_distance 1e30
  foreach chain $chain_ids {
    set members [dict get $chains $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set inst [$block findInst [lindex $members $index]]
      lassign [centre $inst] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $chain $index]
        set best_distance $distance
      }
    }
  }
  lassign $best chain index
  set members [dict get $chains $chain]
  set previous [$block findInst [lindex $members $index]]
  set next [$block findInst [lindex $members [expr {$index + 1}]]]
  set scan_in [pin_net $next SI]
  join_pin $flop SI $scan_in
  move_pin [$next findITerm SI] [pin_net $flop QN]
  join_pin $flop SE [pin_net $previous SE]
  dict set chains $chain [linsert $members [expr {$index + 1}] [$flop getName]]
  puts "eco: [$flop getName] stitched into chain $chain behind [$previous getName]"
}

lassign [centre [lindex $count_flops 0]] x y
stitch $error_flop {16 17 18} $x $y
lassign [centre $held_neighbour] x y
stitch $held_flop {16 17 18} $x $y
lassign [centre $image_neighbour] x y
stitch $image_flop {19} $x $y

set handle [open $results/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  puts $handle "# chain $chain passes through u_bank[expr {$chain / 2}]"
}
dict for {chain members} $chains {
  foreach name $members {
    puts $handle "$chain $name"
  }
  puts [format "eco: chain %d holds %d flops" $chain [llength $members]]
}
close $handle

# Place each new cell beside the cells that drive it
# A new flop takes the spot of the flop that it follows in its register
# group, and a gate the mean spot of its inputs' drivers, once these have
# one. Every start cell is held while the new cells are legalized.
set spots [dict create]
foreach inst $start_insts {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  dict set spots $inst [centre $inst]
}
foreach {flop neighbour} [list $error_flop [lindex $count_flops 0] $held_flop $held_neighbour $image_flop $image_neighbour] {
  dict set spots $flop [centre $neighbour]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    if {[[$inst getMaster] isSequential]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![dict exists $spots [$driver getInst]]} continue
      lassign [dict get $spots [$driver getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set spots $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $spots $inst]} {
    error "eco: no spot for [$inst getName]"
  }
  lassign [dict get $spots $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc hold_start_cells {status} {
  global start_insts
  foreach inst $start_insts {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus $status
    }
  }
}
hold_start_cells FIRM
detailed_placement
hold_start_cells PLACED
global_connect

# Check that no start cell moved
set moved 0
foreach inst $start_insts {
  if {[dict get $start_names [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco: $moved start cells moved"
if {$moved} {
  error "eco: $moved start cells moved"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Route the new nets and take the touched ones anew
# A touched start net loses its wires, since its pins changed.
set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared touched start nets cleared, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage eco "global"
report_credit_paths "global"

# Repair the new cells only
# Start cells and nets are held, so that repair can only size new cells
# and buffer new nets.
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
foreach net $start_nets {
  $net setDoNotTouch 1
}
global_route -start_incremental
set before [llength [$block getInsts]]
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12
set repaired [expr {[llength [$block getInsts]] - $before}]
puts "eco: repair added $repaired cells"
hold_start_cells FIRM
detailed_placement
hold_start_cells PLACED
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage eco "repaired"
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
foreach net $start_nets {
  $net setDoNotTouch 0
}

# Route in detail
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco: $markers markers left by the router"

# Fill the rows again
set fill_masters {}
foreach flavour {R L} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Check again that no start cell moved
set moved 0
foreach inst $start_insts {
  if {[dict get $start_names [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  error "eco: $moved start cells moved"
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr new_cells
  }
}
puts "eco: $new_cells cells added in all, none of the start cells moved"

# List the added cells for the record and the picture
set handle [open $results/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    puts $handle [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $handle

# Save the layout before extraction
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
puts "eco: wrote $results/final.odb, final.def and final.v"

# Time the extracted layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $results/final.spef
}
report_stage eco "extracted"
report_credit_paths "extracted"
set report $reports/final.rpt
file delete $report
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
unset_case_analysis [get_ports test_mode]
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set_case_analysis 0 [get_ports test_mode]
set handle [open $report a]
puts $handle $violators
close $handle
puts "eco: [regexp -all {VIOLATED} $violators] pins over their slew, capacitance or fanout limit"
puts "eco: done"
