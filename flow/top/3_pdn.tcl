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
# pad is 16 um wide and lands on the two M9 straps of its net beneath it, and
# the M8 straps repeat the same plan across.
set bump_pitch 40.0
set bump_pad 16.0
set strap_width 1.6
set strap_pitch 8.0
set vdd_first 16.0
set vss_first 20.0

# Build the core grid
# Rails on M1 and M2 feed the spine's cells. M7 straps of 0.544 um carry
# them up, VDD and VSS alternating every 5.4 um, and cross the banks' M6
# straps. M8 and M9 straps lie on the bump plan; they count from the die's
# corner, so the core's offset is taken off.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -spacing 4.856 -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$vss_first - $vdd_first - $strap_width}] \
  -offset [expr {$vdd_first - $core_y0}] -starts_with POWER -extend_to_boundary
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
