# Spare cells

# Cell mix of one cluster
# Every input of a spare cell is held by a tie low, at most 15 pins a tie.
# The tie high drives nothing; it is there for a fix that needs a constant
# one.
set spare_mix {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  AND3x1_ASAP7_75t_R 1
  AND4x1_ASAP7_75t_R 1
  OR3x1_ASAP7_75t_R 1
  OR4x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  XOR2x2_ASAP7_75t_R 1
  XNOR2x2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 3
}
set spare_tie_loads 15

# Find a unit's control registers by hierarchy
# A control register is a flop of the unit whose bus holds 32 bits or
# fewer; wider buses are the unit's data and per-entry arrays.
proc spare_control_registers {includes {excludes {}} {clock ""}} {
  set buses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string match spare_* $name]} continue
    set taken 0
    foreach pattern $includes {
      if {[string match $pattern $name]} {
        set taken 1
      }
    }
    foreach pattern $excludes {
      if {[string match $pattern $name]} {
        set taken 0
      }
    }
    if {!$taken} continue
    if {$clock ne "" && [clock_root $inst] ne $clock} continue
    regsub {\$.*$} $name {} bus
    regsub -all {\[[0-9]+\]} $bus {} bus
    dict lappend buses $bus $inst
  }
  set registers {}
  dict for {bus members} $buses {
    if {[llength $members] <= 32} {
      lappend registers {*}$members
    }
  }
  return $registers
}

# Find the clock port behind a register's clock pin
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the centre of gravity of some instances, in database units
proc spare_centroid {insts} {
  if {![llength $insts]} {
    error "spares: no registers to place a cluster by"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]]
}

# Set cells down in a few short rows around a point
# The legalizer then moves them to the nearest free sites.
proc spare_set_down {insts x y {rows 3}} {
  set block [ord::get_db_block]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set row_width [expr {$total / $rows + 1}]
  set left [expr {$x - $row_width / 2}]
  set cursor $left
  set row 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + $row_width && $cursor > $left} {
      incr row
      set cursor $left
    }
    $inst setLocation $cursor [expr {$y + ($row - $rows / 2) * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor $width
  }
}

# Create one cluster near its unit's control registers
# The flops get the given clock net and scan enable net; their scan inputs
# and outputs are left for the splice.
proc spare_cluster {name registers clock_net scan_enable} {
  global spare_mix spare_tie_loads
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [spare_centroid $registers] x y

  # Move off a block to the register nearest the centre
  # A unit whose registers stand on both sides of a bank has its centre
  # over the bank, where no cell can go.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set nearest ""
    foreach register $registers {
      lassign [spare_centroid [list $register]] register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $register_x $register_y]
      }
    }
    lassign $nearest distance x y
    break
  }

  set cells {}
  set inputs {}
  set flops {}
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    regsub {_ASAP7_75t_R$} $master_name {} kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_$index"]
      lappend cells $inst
      if {[string match SDFH* $master_name]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm QN] connect [odb::dbNet_create $block "spare_${name}_${kind}_${index}_QN"]
        lappend inputs [$inst findITerm D]
        lappend flops $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # Tie every logic input and flop data input low
  set low_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set ties [expr {([llength $inputs] + $spare_tie_loads - 1) / $spare_tie_loads}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block $low_master "spare_${name}_TIELOx1_$index"]
    set net [odb::dbNet_create $block "spare_${name}_low_$index"]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$index * $spare_tie_loads}] [expr {($index + 1) * $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
  }
  lappend cells [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] "spare_${name}_TIEHIx1_0"]

  spare_set_down $cells $x $y
  set dbu [$block getDbUnitsPerMicron]
  puts [format "spares: cluster %s, %d cells at (%.1f, %.1f) by %d control registers" \
    $name [llength $cells] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $registers]]
  return $flops
}

# Check that a scan input's net comes from a flop's output net
# Placement may have buffered a long hop, so the trace climbs through
# buffers and inverters.
proc spare_follows {net source} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {$net eq $source} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Splice spare flops into the nearest hop of their chains
# A hop is a scan connection from one flop to the next. The spare goes
# into the hop whose two ends lie nearest to it, never behind the first
# stage of a synchronizer. Chains are given as a dict from chain number to
# its flops in order; the new order comes back. Chains that are not yet
# stitched only get the spares in their order.
proc spare_splice {chains spares {stitched 1}} {
  set block [ord::get_db_block]
  foreach spare $spares {
    set spare_box [$spare getBBox]
    set spare_x [expr {([$spare_box xMin] + [$spare_box xMax]) / 2.0}]
    set spare_y [expr {([$spare_box yMin] + [$spare_box yMax]) / 2.0}]
    set best ""
    dict for {chain order} $chains {
      set previous ""
      set previous_distance 0.0
      set index 0
      foreach inst $order {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $spare_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $spare_y)}]
        if {$previous ne "" && ![string match *stage1_q* [$previous getName]]} {
          set hop [expr {$previous_distance + $distance}]
          if {$best eq "" || $hop < [lindex $best 0]} {
            set best [list $hop $chain $index]
          }
        }
        set previous $inst
        set previous_distance $distance
        incr index
      }
    }
    if {$best eq ""} {
      error "spares: no hop for [$spare getName]"
    }
    lassign $best hop chain index
    set order [dict get $chains $chain]
    set from [lindex $order [expr {$index - 1}]]
    set to [lindex $order $index]
    dict set chains $chain [linsert $order $index $spare]
    puts [format "spares: %s goes into chain %s between %s and %s" \
      [$spare getName] $chain [$from getName] [$to getName]]
    if {!$stitched} continue

    set scan_in [$to findITerm SI]
    set net [$scan_in getNet]
    if {![spare_follows $net [[$from findITerm QN] getNet]]} {
      error "spares: [$to getName] does not follow [$from getName] in chain $chain"
    }
    set spliced [[$spare findITerm QN] getNet]
    [$spare findITerm SI] connect $net
    $scan_in disconnect
    $scan_in connect $spliced
  }
  return $chains
}

# Lay a row of spare buffer pairs along a line
# Each pair shares a tie low on its inputs, which a metal fix takes off.
proc spare_buffer_row {name x_start pitch count y master_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $master_name]
  set low_master [$db findMaster TIELOx1_ASAP7_75t_R]
  for {set index 0} {$index < $count} {incr index} {
    set net [odb::dbNet_create $block "spare_${name}_low_$index"]
    set tie [odb::dbInst_create $block $low_master "spare_${name}_TIELOx1_$index"]
    [$tie findITerm L] connect $net
    set cells [list $tie]
    foreach side {0 1} {
      set buffer [odb::dbInst_create $block $master "spare_${name}_[expr {2 * $index + $side}]"]
      [$buffer findITerm A] connect $net
      lappend cells $buffer
    }
    set x [expr {round(($x_start + $index * $pitch) * $dbu)}]
    spare_set_down $cells $x [expr {round($y * $dbu)}] 1
  }
  puts [format "spares: %s, %d pairs of %s every %.1f um from x %.1f at y %.1f" \
    $name $count $master_name $pitch $x_start $y]
}

# Tell spare cells and revision ties by name
proc spare_kept {name} {
  expr {[string match spare_* $name] || [string match *u_revision?.u_* $name]}
}

# Keep the spare cells out of every later repair
# Under dont_touch no repair, hold, leakage or ECO step sizes, swaps or
# removes one, and the sweeps that remove undriven buffers and ties pass
# them by.
proc spare_keep {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_kept [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr kept
  }
  puts "spares: $kept spare cells and revision ties under dont_touch"
  return $kept
}

# Fix the legalized spare cells where they stand
proc spare_fix {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_kept [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr fixed
  }
  puts "spares: $fixed spare cells and revision ties fixed in place"
  return $fixed
}
