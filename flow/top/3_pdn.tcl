# Top power grid

source [file dirname [info script]]/libraries.tcl

read_kit_liberty SS
read_bank_liberty SS
read_db $results/2_floorplan.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Join every cell's and bank's supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Bump plan
# Each supply has a bump every 40 um in both directions, VDD from (20, 20)
# and VSS from (40, 40), so the two form a checkerboard 28 um apart. A bump's
# pad is 16 um wide and lands on the two M9 straps of its net beneath it.
set bump_pitch 40.0
set bump_pad 16.0
set strap_width 1.6
set strap_pitch 8.0
set vdd_first 16.0
set vss_first 20.0

# Find the bank columns and the rows of their M6 supply pins
set bank_centres {}
set pin_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "vsc_bank"} continue
  set bank_master $master
  set box [$inst getBBox]
  lappend bank_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "pdn: [$inst getName] stands $orient; the grid expects R0 or MX"
  }
  foreach mpin [[$master findMTerm VSS] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M6"} continue
      set local [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
      if {$orient eq "MX"} {
        set local [expr {[$master getHeight] - $local}]
      }
      lappend pin_rows [expr {([$box yMin] + $local) / $dbu}]
    }
  }
}
set bank_centres [lsort -real -unique $bank_centres]
set pin_rows [lsort -real -unique $pin_rows]
set column_pitch [expr {[lindex $bank_centres 1] - [lindex $bank_centres 0]}]

# Take the pin pitch from the bank
set local_rows {}
foreach mpin [[$bank_master findMTerm VSS] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[[$shape getTechLayer] getName] eq "M6"} {
      lappend local_rows [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    }
  }
}
set local_rows [lsort -real $local_rows]
set pin_pitch [expr {([lindex $local_rows end] - [lindex $local_rows 0]) / ([llength $local_rows] - 1)}]

# Average the VSS pin rows of both bank rows into one phase of the pin pitch
set first [lindex $pin_rows 0]
set shift_sum 0.0
foreach row $pin_rows {
  set shift [expr {fmod($row - $first, $pin_pitch)}]
  if {$shift > $pin_pitch / 2} {
    set shift [expr {$shift - $pin_pitch}]
  }
  set shift_sum [expr {$shift_sum + $shift}]
}
set vss_row [expr {$first + $shift_sum / [llength $pin_rows]}]
puts [format "pdn: bank columns %.3f um apart, M6 supply pins every %.3f um, VSS rows at %.3f um modulo the pitch" \
  $column_pitch $pin_pitch [expr {fmod($vss_row, $pin_pitch)}]]

# Build the core grid
# Rails on M1 and M2 feed the spine's cells. Strap offsets count from the
# core's corner, so the die positions below have the core's offset taken off.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Pair the M7 straps over the bank middles
# The drop analysis draws a bank's current at the middle of each of its M6
# supply pins. A VDD and a VSS strap therefore stand 0.864 um apart over the
# middle of every bank, and nine pairs repeat across each column, which
# leaves M7 about nine tenths of its tracks for signals.
set m7_width 0.544
set m7_gap 0.864
set m7_pitch [expr {round($column_pitch / 9 * $dbu) / double($dbu)}]
set m7_offset [expr {fmod([lindex $bank_centres 0] - $m7_gap / 2 - $core_x0, $m7_pitch)}]
foreach centre $bank_centres {
  set steps [expr {($centre - [lindex $bank_centres 0]) / $m7_pitch}]
  if {abs($steps - round($steps)) * $m7_pitch > 0.01} {
    error "pdn: the bank column at x $centre um misses the M7 pairs of pitch $m7_pitch um"
  }
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -spacing [expr {$m7_gap - $m7_width}] \
  -offset $m7_offset -starts_with POWER

# Lay M8 on the bank pin rows
# The M8 straps repeat at the banks' pin pitch, VDD and VSS half a pitch
# apart, so that each M6 pin is less than 2 um from an M8 strap of its net.
# VSS has fewer bumps than VDD, so its straps sit over the pin rows.
set vdd_row [expr {$vss_row + $pin_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $pin_pitch \
  -spacing [expr {$pin_pitch / 2 - $strap_width}] \
  -offset [expr {fmod($vdd_row - $core_y0, $pin_pitch)}] -starts_with POWER -extend_to_boundary

# Lay M9 on the bump plan
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$vss_first - $vdd_first - $strap_width}] \
  -offset [expr {$vdd_first - $core_x0}] -starts_with POWER -extend_to_boundary

# Connect the core grid's layers
# V6 cuts keep a pitch of 0.078 um and V8 cuts one of 0.114 um, since the
# generator's own pitches break the cut spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M6 supply pins to the M7 straps over them
define_pdn_grid -name bank -macro -cells vsc_bank -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen -dont_add_pins

# Mark the bumps as supply pins on M9
set m9 [$tech findLayer M9]
set bumps [dict create VDD {} VSS {}]
foreach {net first} [list VDD $vdd_first VSS $vss_first] {
  set dbnet [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $dbnet $net]
    $bterm setSigType [$dbnet getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  for {set x [expr {$net eq "VDD" ? 20.0 : 40.0}]} {$x <= $die_width - $bump_pad / 2} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$net eq "VDD" ? 20.0 : 40.0}]} {$y <= $die_height - $bump_pad / 2} {set y [expr {$y + $bump_pitch}]} {
      dict lappend bumps $net [list $x $y]
      set pin [odb::dbBPin_create $bterm]
      foreach strap_x [list [expr {$x - $strap_pitch / 2}] [expr {$x + $strap_pitch / 2}]] {
        odb::dbBox_create $pin $m9 \
          [expr {round(($strap_x - $strap_width / 2) * $dbu)}] [expr {round(($y - $bump_pad / 2) * $dbu)}] \
          [expr {round(($strap_x + $strap_width / 2) * $dbu)}] [expr {round(($y + $bump_pad / 2) * $dbu)}]
      }
      $pin setPlacementStatus FIRM
    }
  }
  puts "pdn: [llength [dict get $bumps $net]] bumps of $net"
}

# Write the bump centres for the IR-drop check
set bump_file [open $results/bumps.csv w]
puts $bump_file "net,x_um,y_um"
dict for {net places} $bumps {
  foreach place $places {
    puts $bump_file "$net,[lindex $place 0],[lindex $place 1]"
  }
}
close $bump_file

# Give M8 and M9 their resistance
# The kit's layer table leaves them at zero, which stops the grid's analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check that every supply pin reaches the bumps
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/3_pdn_$net.rpt
}

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
puts "pdn: done"
