# Top clock tree

source [file dirname [info script]]/corners.tcl
set reports $results/reports
file mkdir $reports

read_corner_views
read_db $results/5_scan.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

read_corner_constraints $results/6_cts_sdc.log
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire estimates and layers
# Clock nets that reach no register are the trunks, from clk through the
# last level of clock gates, and keep to M6 and M7.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* *_ASAP7_75t_SL SDF* ICGx*DC*}

# Build the tree
# The bank views carry the banks' own clock latency as the clock tree path
# of their clock pin, so the tree reaches each bank pin that much before
# the spine's registers.
clock_tree_synthesis -max_skew 40
report_cts -out_file $reports/6_cts_tree.rpt

# Put the trunk on LVT buffers
# With every buffer on RVT, two layouts from the same sources put the
# spine's registers at a mean of 482 and 529 ps and the latest bank register
# at 550 and 611 ps, against the 595 ps insertion cap (run clean_1_3). The
# buffers that drive no register, about 150 from clk to the leaf buffers,
# go to LVT, which took the spine's mean back to 426 ps. The leaf buffers
# stay RVT.
set trunk_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF*_ASAP7_75t_R $master]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} continue
  replace_cell [get_cells [$inst getName]] [string map {_75t_R _75t_L} $master]
  incr trunk_buffers
}
puts "cts: $trunk_buffers trunk buffers moved to LVT"

# Give each bank clock pin a driver of its own beside it
# The tree drives the two banks of a column from one buffer in the middle
# of the spine, whose output runs 17 um to each pin. A copy of that buffer
# at each pin leaves a stub of a micron or two off the trunk layers, puts
# the run across the spine on the buffer's input net, and gives each bank a
# clock buffer of its own for the delay set below.
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vsc_bank"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set driver [[$net getFirstOutput] getInst]
  set feed [[$driver findITerm A] getNet]
  set name [$inst getName]
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_$name]
  set stub [odb::dbNet_create $block clknet_$name]
  $stub setSigType CLOCK
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $stub
  $pin disconnect
  $pin connect $stub
  lassign [$pin getAvgXY] found x y
  set step [expr {[[$inst getBBox] yMin] == [[$pin getBBox] yMin] ? -1 : 1}]
  $copy setLocation [expr {int($x)}] [expr {int($y + $step * 0.54 * $dbu)}]
  $copy setPlacementStatus PLACED
  lappend moved $driver
}
foreach driver [lsort -unique $moved] {
  set net [[$driver findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
global_connect
puts "cts: [llength $moved] bank clock pins driven from beside the pin"

# Legalize the tree's cells
detailed_placement
check_placement -verbose

# Count the clock nets by kind
# The route stage holds every clock net without a register load to the
# trunk layers. A net that drove registers beside clock gates, buffers or
# banks would leave those trunk loads on the signal layers, so none may.
set trunk_nets 0
set leaf_nets 0
set mixed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$registers && $others} {
    lappend mixed [$net getName]
  } elseif {$registers} {
    incr leaf_nets
  } else {
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets, $leaf_nets leaf nets, [llength $mixed] mixed"
if {[llength $mixed]} {
  error "cts: clock nets drive registers beside the trunk: [lrange $mixed 0 9]"
}

# Time against the built tree
# The constraints are read again so that the port delays count from the
# registers' mean clock arrival instead of the ideal clock.
set ::clock_tree_built 1
read_corner_constraints $results/6_cts_sdc.log
estimate_parasitics -placement
report_stage cts "tree"

# Bring the banks' registers to the spine's
# The tree balances each bank pin against the bank's latest register, the
# clock tree path of its view, which can leave the bank's registers on
# average ahead of the spine's. Buffers in front of each bank's own clock
# buffer take up the difference: one stage on every bank measures what a
# stage gives, and the stages that bring the means closest follow at once.
proc delay_bank_clocks {stages} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set stage 0} {$stage < $stages} {incr stage} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "vsc_bank"} continue
      set name [$inst getName]
      set driver [$block findInst clkbuf_$name]
      lassign [[$driver findITerm A] getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins clkbuf_$name/A] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clkdelay_$name -net_name clknet_delay_$name]
      set_dont_touch $buffer
      [[[$block findInst [get_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Take the last delay stage off every bank clock again
proc remove_bank_delay {} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vsc_bank"} {
      lappend banks [$inst getName]
    }
  }
  foreach name $banks {
    set pin [[$block findInst clkbuf_$name] findITerm A]
    set stage_net [$pin getNet]
    set stage [[$stage_net getFirstOutput] getInst]
    set feed [[$stage findITerm A] getNet]
    $pin disconnect
    $pin connect $feed
    $stage setDoNotTouch 0
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
  }
  estimate_parasitics -placement
}

set found [measure_arrivals]
set gap [expr {[dict get $found spine_mean] - [dict get $found bank_registers]}]
puts [format "cts: bank registers %.1f ps ahead of the spine's" $gap]
if {$gap > 10.0} {
  delay_bank_clocks 1
  set found [measure_arrivals]
  set left [expr {[dict get $found spine_mean] - [dict get $found bank_registers]}]
  set step [expr {$gap - $left}]
  if {$step < 5.0} {
    error "cts: a delay stage moved the bank registers by only $step ps"
  }
  set stages [expr {min(6, int(round($gap / $step)))}]
  puts [format "cts: one stage gives %.1f ps, %d in all" $step $stages]
  if {$stages == 0} {
    remove_bank_delay
  } elseif {$stages > 1} {
    delay_bank_clocks [expr {$stages - 1}]
  }
}
report_arrivals cts

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
repair_test_mode
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts "repaired"
report_arrivals cts

# Report the tree and the worst paths at each corner
set report $reports/6_cts.rpt
file delete $report
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_clock_skew -scenes $corner -digits 1 >> $report
}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

# Count the cells and their threshold flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cts: %d cells, SLVT %.1f%% of them" $cells [expr {100.0 * $slvt / $cells}]]

write_db $results/6_cts.odb
write_def $results/6_cts.def
puts "cts: done"
