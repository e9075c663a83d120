# Top scan insertion

source [file dirname [info script]]/libraries.tcl

source [file dirname [info script]]/../spare_cells.tcl

read_kit_liberty SS
read_bank_liberty SS
read_db $results/4_place.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

read_top_constraints SS $results/5_scan_sdc.log
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* *_ASAP7_75t_SL ICGx*DC*}

set block [ord::get_db_block]
set db [ord::get_db]

# Move the SLVT cells to LVT
# Sign-off times the slow corner on the graded RVT and LVT views alone, the
# flavours that synthesis maps to, so every cell that placement took from
# SLVT becomes its LVT twin on the same footprint.
set moved 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name]} continue
  set twin [$db findMaster [string range $name 0 end-2]L]
  if {$twin eq "NULL"} {
    error "scan: no LVT twin for $name"
  }
  $inst swapMaster $twin
  incr moved
}
puts "scan: $moved SLVT cells moved to LVT"

# Find the test ports
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set scan_en [port_net scan_en]
set test_mode [port_net test_mode]

# Swap every flop for its scan twin
# DFFHQNxN becomes SDFHxN of the same drive and flavour under the same name,
# placed where the flop stood. The reset synchronizer's two flops have an
# asynchronous reset, which no scan flop has, so they stay off the chains:
# a tester holds rst_n high through shift and capture, and the pair then
# only keeps the core out of reset.
set flops {clk {} hclk {}}
set unscanned {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RLS]+)$} $name -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      lappend unscanned [list [$inst getName] $name]
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $name"
  }
  set root [clock_root $inst]
  if {$root ni {clk hclk}} {
    error "scan: [$inst getName] is clocked from '$root', not from clk or hclk"
  }
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${flop_name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${flop_name}_$pin"]
    }
    [$scan_flop findITerm $pin] connect $net
  }
  $scan_flop setOrient [$inst getOrient]
  $scan_flop setLocation {*}[$inst getLocation]
  $scan_flop setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  dict lappend flops $root $scan_flop
}
puts "scan: swapped [llength [dict get $flops clk]] clk flops and [llength [dict get $flops hclk]] hclk flops"
foreach entry $unscanned {
  puts "scan: left out [lindex $entry 0] ([lindex $entry 1]), which has no scan twin"
}

# Let the logic join the port registers in the side columns
# Legalization fences the column regions off from every cell outside them,
# so X1's logic stood east of its registers and some 1,700 nets crossed the
# west column's edge, where the router counts 1,830 tracks. The registers
# have their places now, so the regions go and placement is redone from
# where the cells stand, which also spreads the wider scan twins.
foreach region [$block getRegions] {
  puts "scan: region [$region getName] released"
  odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -density 0.6

# Place the spare clusters
# Each cluster stands by the control registers of the units that it serves.
# Its flops hang on the port's clock net, so that the tree takes them in
# like every other register.
set clusters {
  lanes          clk  {u_lane_queue.* u_unstripe.*}
  descriptors    clk  {u_desc_queue.*}
  distributor    clk  {u_distributor.*}
  columns01      clk  {u_column0.* u_column1.*}
  columns23      clk  {u_column2.* u_column3.*}
  gather         clk  {u_gather*}
  arbiter        clk  {u_arbiter.*}
  l2             clk  {u_l2_port.*}
  counters       clk  {u_counters.* u_flush_control.*}
  crossings      clk  {u_cfg_cdc.* u_stat_cdc.*}
  ahb            hclk {u_ahb.*}
  ahb_crossings  hclk {u_cfg_cdc.* u_stat_cdc.*}
}
set spare_flops {clk {} hclk {}}
foreach {cluster clock includes} $clusters {
  set registers [spare_control_registers $includes {} $clock]
  set clock_net [[$block findBTerm $clock] getNet]
  dict lappend spare_flops $clock {*}[spare_cluster $cluster $registers $clock_net $scan_en]
  if {$cluster eq "ahb"} {
    set ahb_registers $registers
  }
}

# Set the revision ties side by side beside the AHB slave's cluster
# Each pair stands together, so that a metal fix moves a bit's net from
# one tie to the other over a short way.
set revision_ties {}
foreach bit {0 1 2 3} {
  foreach side {u_high u_low} {
    set tie [$block findInst u_ahb.u_revision$bit.$side]
    if {$tie eq "NULL"} {
      error "scan: no revision tie u_ahb.u_revision$bit.$side"
    }
    lappend revision_ties $tie
  }
}
lassign [spare_centroid $ahb_registers] x y
spare_set_down $revision_ties $x [expr {$y + 4 * round(0.27 * [$block getDbUnitsPerMicron])}] 1

# Lay the spare buffer row along the spine
# Two x4 buffers stand every 50 um on the spine's middle line, centred on
# the centre channel, so that a new connection along the spine can be
# buffered in metal.
set dbu [$block getDbUnitsPerMicron]
set spine_low [[[$block findInst u_bank4] getBBox] yMax]
set spine_high [[[$block findInst u_bank0] getBBox] yMin]
set channel_west [[[$block findInst u_bank1] getBBox] xMax]
set channel_east [[[$block findInst u_bank2] getBBox] xMin]
set spine_middle [expr {($spine_low + $spine_high) / 2.0 / $dbu}]
set channel_middle [expr {($channel_west + $channel_east) / 2.0 / $dbu}]
spare_buffer_row spine_buffer [expr {$channel_middle - 4 * 50.0}] 50.0 9 $spine_middle BUFx4_ASAP7_75t_R

detailed_placement
spare_fix
check_placement -verbose

# Open the inferred clock gates in test mode
# Synthesis ties the test enable of the gates it infers low; tying them to
# test_mode instead lets the shift clock reach every scan flop.
set gate_enables {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq $test_mode} continue
  $enable disconnect
  lappend gate_enables $enable
}
puts "scan: [llength $gate_enables] inferred clock gates opened by test_mode"

# Order flops along a path through their places
# Flops are cut into columns of a set width, taken from the given end,
# and walked down one column and up the next.
proc serpentine {members column_width from_east} {
  set xs [lmap member $members {lindex $member 0}]
  set start [expr {$from_east ? [tcl::mathfunc::max {*}$xs] : [tcl::mathfunc::min {*}$xs]}]
  set columns [dict create]
  foreach member $members {
    dict lappend columns [expr {int(abs([lindex $member 0] - $start) / $column_width)}] $member
  }
  set order {}
  set downward 0
  foreach key [lsort -integer [dict keys $columns]] {
    set cells [lsort -real -index 1 [dict get $columns $key]]
    if {$downward} {
      set cells [lreverse $cells]
    }
    set downward [expr {!$downward}]
    lappend order {*}[lmap cell $cells {lindex $cell 2}]
  }
  return $order
}

# Find each flop's centre in microns
proc located {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set result {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend result [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
  }
  return $result
}

# Put each synchronizer's second stage right behind its first
# A chain then never ends on a first stage, and a first stage feeds only
# its own second stage in shift as in operation.
proc pair_synchronizers {order} {
  set position [dict create]
  foreach inst $order {
    dict set position [$inst getName] $inst
  }
  set moved {}
  foreach inst $order {
    set name [$inst getName]
    if {![string match *stage2_q* $name]} continue
    set first [string map {stage2_q stage1_q} $name]
    if {[dict exists $position $first]} {
      lappend moved $name
    }
  }
  set result {}
  foreach inst $order {
    set name [$inst getName]
    if {$name in $moved} continue
    lappend result $inst
    if {[string match *stage1_q* $name]} {
      set second [string map {stage1_q stage2_q} $name]
      if {[dict exists $position $second]} {
        lappend result [dict get $position $second]
      }
    }
  }
  return $result
}

# Order the core chains
# The clk flops are cut by place into three runs of equal count, west to
# east, for chains 16, 17 and 18. Each chain goes out along the southern
# half of its run and comes back along the northern half, so that it
# begins and ends at the run's west end, nearest the pins.
set column_width 5.0
set core_flops [lsort -real -index 0 [located [dict get $flops clk]]]
set count [llength $core_flops]
set orders {}
for {set part 0} {$part < 3} {incr part} {
  set run [lrange $core_flops [expr {$part * $count / 3}] [expr {($part + 1) * $count / 3 - 1}]]
  set middle [lindex [lsort -real [lmap member $run {lindex $member 1}]] [expr {[llength $run] / 2}]]
  set south {}
  set north {}
  foreach member $run {
    if {[lindex $member 1] < $middle} {
      lappend south $member
    } else {
      lappend north $member
    }
  }
  set order [concat [serpentine $south $column_width 0] [serpentine $north $column_width 1]]
  dict set orders [expr {16 + $part}] [pair_synchronizers $order]
}

# Order the fabric chain from its west end
dict set orders 19 [pair_synchronizers [serpentine [located [dict get $flops hclk]] $column_width 0]]

# Put each spare flop into the nearest hop of a chain of its clock
set core_orders [spare_splice [dict remove $orders 19] [dict get $spare_flops clk] 0]
set fabric_orders [spare_splice [dict filter $orders key 19] [dict get $spare_flops hclk] 0]
set orders [dict merge $core_orders $fabric_orders]

# Give each chain input a port buffer beside its pin
# The scan inputs of the top's own chains are unread in the netlist, so
# placement gave them no buffer.
proc input_buffer {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [port_net $port]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name "input_[string map {[ _ ] {}} $port]"
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  return $out
}

# Find the buffer that drives a scan output port
proc output_buffer {port} {
  set net [port_net $port]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan: $port has no port buffer"
  }
  return [$driver getInst]
}

# Stitch the chains
# SDFH keeps the complement of SI, so a pattern leaves the chain inverted
# once for each flop it passed; the shift test counts with that parity.
set chain_file [open $results/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  puts $chain_file "# chain $chain passes through u_bank[expr {$chain / 2}]"
}
dict for {chain order} $orders {
  set previous [input_buffer "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$chain [$inst getName]"
  }
  if {[string match *stage1_q* [[lindex $order end] getName]]} {
    error "scan: chain $chain ends on the synchronizer stage [[lindex $order end] getName]"
  }
  set buffer [output_buffer "scan_out\[$chain\]"]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous
  set first [lindex $order 0]
  set last [lindex $order end]
  puts [format "scan: chain %d holds %d flops, from %s to %s" $chain [llength $order] [$first getName] [$last getName]]
}
close $chain_file

# Drive many pins through a tree of buffers
# The pins are binned on a square grid; each bin gets a buffer at its
# centre of gravity, and the bin buffers hang on the given net.
proc buffer_by_area {net iterms bin master_name prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set bins [dict create]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict lappend bins "[expr {int($x / $dbu / $bin)}] [expr {int($y / $dbu / $bin)}]" [list $iterm $x $y]
  }
  set index 0
  dict for {key members} $bins {
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set out [odb::dbNet_create $block "${prefix}_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $out
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# Build the scan enable tree
set enables {}
dict for {root insts} $flops {
  foreach inst [concat $insts [dict get $spare_flops $root]] {
    lappend enables [$inst findITerm SE]
  }
}
set leaves [buffer_by_area $scan_en $enables 20.0 BUFx4_ASAP7_75t_R scan_enable]
puts "scan: [llength $enables] scan enables on $leaves leaf buffers"

# Build the test mode tree
set leaves [buffer_by_area $test_mode $gate_enables 20.0 BUFx4_ASAP7_75t_R test_enable]
puts "scan: [llength $gate_enables] gate test enables on $leaves leaf buffers"

# Remove the ties and buffers that drove the scan outputs and gate enables
# The spare cells and revision ties are kept from here on, and the sweep
# passes them by.
spare_keep
set removed 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "" && $output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "" && $output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set sweeping 1
  }
}
puts "scan: removed $removed ties and buffers left without loads"

# Buffer the trunks of both trees
# Case analysis holds scan_en and test_mode constant, and repair leaves
# constant nets alone, so it is taken off for this repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Report timing at graded SS with the scan paths in
estimate_parasitics -placement
puts [format "scan: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps on placement estimates" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $results/5_scan.odb
write_def $results/5_scan.def
write_verilog $results/5_scan.v
puts "scan: done"
