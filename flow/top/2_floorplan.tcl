# Top floorplan

source [file dirname [info script]]/libraries.tcl

# Read the kit, the bank abstract and the netlist
read_kit_lefs
read_bank_lef
read_kit_liberty SS
read_bank_liberty SS
read_verilog $::env(TOP_NETLIST)
link_design vsc_top

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# Read the constraints at the slow corner
read_top_constraints SS $results/2_floorplan_sdc.log

# Keep both ties of each revision pair
# Repair would take the tie that drives a bit for a constant and remove it,
# and a later sweep the one that drives nothing.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_ahb.u_revision?.u_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties != 8} {
  error "floorplan: found $revision_ties revision ties, expected 8"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site asap7sc7p5t

# Snap a length in microns up to a multiple of a step
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Find the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsc_bank"} {
    regexp {(\d+)$} [$inst getName] -> number
    dict set banks $number $inst
  }
}
if {[dict size $banks] != 8} {
  error "floorplan: found [dict size $banks] instances of vsc_bank, expected 8"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
puts "floorplan: bank outline $bank_width x $bank_height um"

# Count the bank pins by interface
set pin_count [dict create beat 0 drain 0 other 0]
foreach mterm [$bank_master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[string match beat_* $name]} {
    dict incr pin_count beat
  } elseif {[string match drain_* $name]} {
    dict incr pin_count drain
  } else {
    dict incr pin_count other
  }
}
puts "floorplan: bank pins $pin_count"

# Placement grid
# Bank corners go on a common multiple of the site and of the vertical
# layers' track pitches, so that the bank's M3, M5 and M7 pins land on the
# top's tracks; rows are 0.27 um, kept in pairs so row orientation repeats.
set site_width 0.054
set row_height 0.27
set macro_step_x 1.728
set macro_step_y [expr {2 * $row_height}]
set halo 1.08
set core_margin 2.16

# Size the spine from the wires it carries
# The beat bus runs from the distributor to every column and the drain bus
# from the first gather stage to the L2 register, side by side. Besides the
# bank's bus pins each bank adds valid, wake and credit lines to the first
# and ready, grant and three bank number bits to the second. Long wires get
# a tenth of M2, under the cells' pins and rails, and half of M4 and M6,
# whose other half serves the column taps, local wiring and the grid's vias.
set wires [expr {[dict get $pin_count beat] + 3 * 8 + [dict get $pin_count drain] + 2 * 8 + 3}]
set tracks_per_um 0.0
foreach {layer share} {M2 0.1 M4 0.5 M6 0.5} {
  set pitch [expr {double([[$tech findLayer $layer] getPitchY]) / $dbu}]
  set tracks_per_um [expr {$tracks_per_um + $share / $pitch}]
}
set spine_for_wires [expr {$wires / $tracks_per_um}]

# Share the top's cell area by region
# Registers keep their module's name, so a region's share of the cell area
# follows its register count. The west column holds the input registers and
# X1, the east column the L2 output registers and the arbiter; the rest,
# the AHB block at the west column's south end included, counts to the spine.
set west_modules {u_lane_queue u_desc_queue u_unstripe}
set east_modules {u_l2_port u_arbiter}
set registers [dict create west 0 east 0 spine 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isSequential]} continue
  set module [lindex [split [$inst getName] .] 0]
  if {$module in $west_modules} {
    dict incr registers west
  } elseif {$module in $east_modules} {
    dict incr registers east
  } else {
    dict incr registers spine
  }
}
set register_total [tcl::mathop::+ {*}[dict values $registers]]
set area_per_register [expr {$cell_area / max(1, $register_total)}]
puts [format "floorplan: %.0f um2 of cells, registers %s" $cell_area $registers]

# Group the ports by edge
set west_ports [get_ports {lane_* desc_*}]
set east_ports [get_ports l2_*]
set ahb_ports [get_ports {ahb_* hclk hresetn scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set centre_ports {}
foreach port [get_ports {rst_n test_mode scan_en scan_in* scan_out*}] {
  if {[lsearch -exact $ahb_ports $port] < 0} {
    lappend centre_ports $port
  }
}

# Size the channels
# The centre channel carries clk, the reset, the test controls and the bank
# scan chains north from the south edge, whose pins there stand two M5 tracks
# apart; the other channels are kept as wide.
set channel_wires [expr {[llength $centre_ports] + 1}]
set column_pitch [snap_up [expr {$bank_width + 2 * $halo + $channel_wires * 2 * 0.048}] $macro_step_x]
set channel_width [expr {$column_pitch - $bank_width}]
if {$channel_width > 12.0} {
  error "floorplan: channel of $channel_width um is over 12 um"
}

# Take the frozen spine
# The spine runs the length of the four bank columns and holds its cells at
# half utilization. Its height was set at RTL freeze by its wires (section
# Floorplan of the specification), and a netlist whose wires or cells need
# more no longer fits the frozen outline.
set spine_height 32.94
set spine_length [expr {3 * $column_pitch + $bank_width}]
set spine_for_cells [expr {[dict get $registers spine] * $area_per_register / (0.5 * $spine_length) + 2 * $halo}]
puts [format "floorplan: spine %.2f um (wires %d need %.1f um, cells %.1f um), channels %.3f um" \
  $spine_height $wires $spine_for_wires $spine_for_cells $channel_width]
if {max($spine_for_wires, $spine_for_cells) > $spine_height} {
  error "floorplan: the spine needs more than its frozen $spine_height um"
}

# Take the frozen side columns
# The port pins gather around the spine's ends, in a window twice the spine's
# height or as long as the pins need at three M4 tracks apiece. Each column
# holds its registers and their logic beside that window at half
# utilization, and stays wider than a channel, so that its rows outlast the
# channels' cut. The widths were set so at RTL freeze.
dict set width west 23.760
dict set width east 8.640
set narrowest [expr {$channel_width + $macro_step_x}]
foreach {side ports} [list west $west_ports east $east_ports] {
  dict set window $side [expr {2 * max($spine_height, [llength $ports] * 3 * 0.048 / 2)}]
  set area [expr {[dict get $registers $side] * $area_per_register}]
  set needed [expr {max($narrowest, $area / (0.5 * [dict get $window $side]) + $halo)}]
  puts [format "floorplan: %s column needs %.3f um of its frozen %.3f um" $side $needed [dict get $width $side]]
  if {$needed > [dict get $width $side]} {
    error "floorplan: the $side column no longer fits its frozen width"
  }
}
set west_width [dict get $width west]
set east_width [dict get $width east]

# Make the die
set first_column_x [expr {$core_margin + $west_width}]
puts [format "floorplan: west column %.3f um, east column %.3f um" $west_width $east_width]
set core_width [expr {$west_width + $spine_length + $east_width}]
set core_height [expr {2 * $bank_height + $spine_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
# Check the die against the frozen outline
if {abs($die_width - 451.818) > 0.001 || abs($die_height - 235.440) > 0.001} {
  error [format "floorplan: die %.3f x %.3f um differs from the frozen 451.818 x 235.440 um" $die_width $die_height]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Place the banks
# Column c holds bank c in the north row and bank c+4 in the south row. The
# pins lie on the bank's south edge, so the north row stands R0 and the south
# row MX, and both face the spine.
set south_y $core_margin
set north_y [expr {$core_margin + $bank_height + $spine_height}]
set spine_y0 [expr {$core_margin + $bank_height}]
set spine_y1 $north_y
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$first_column_x + $column * $column_pitch}]
}
dict for {number inst} $banks {
  set x [lindex $column_x [expr {$number % 4}]]
  if {$number < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Check the banks' places and orientation
dict for {number inst} $banks {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set expected [expr {$number < 4 ? "R0" : "MX"}]
  if {$orient ne $expected} {
    error "floorplan: [$inst getName] stands $orient, not $expected"
  }
  puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient]
}

# Check that every bank pin faces the spine and lies on a track
set off_track 0
set away 0
dict for {number inst} $banks {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set edge_y [expr {$number < 4 ? [[$inst getBBox] yMin] : [[$inst getBBox] yMax]}]
    if {[$box yMin] != $edge_y && [$box yMax] != $edge_y} {
      incr away
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {[$layer getDirection] ne "VERTICAL"} continue
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($centre - $origin) % $step} {
          incr off_track
        }
      }
    }
  }
}
puts "floorplan: bank pins away from the spine edge $away, off the track grid $off_track"
if {$away || $off_track} {
  error "floorplan: bank pins must face the spine on the top's tracks"
}

# Find the edges of the spine and the side columns
set west_x1 [lindex $column_x 0]
set east_x0 [expr {[lindex $column_x 3] + $bank_width}]
set centre_x [expr {[lindex $column_x 2] - $channel_width / 2}]
puts [format "floorplan: spine from y %.3f to %.3f, west column to x %.3f, east column from x %.3f, centre channel at x %.3f" \
  $spine_y0 $spine_y1 $west_x1 $east_x0 $centre_x]

# Keep the port registers in their columns
# The input registers and X1 stay in the west column and the L2 output
# registers and the arbiter in the east one, so that the port paths stay
# short whatever else their registers feed. Only registers carry their
# module's name; their logic follows them.
proc keep_registers_in {name box modules} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [lindex [split [$inst getName] .] 0] in $modules} {
      $region addInst $inst
      incr count
    }
  }
  puts [format "floorplan: %d registers of %s kept in the %s column, x %.1f to %.1f, y %.1f to %.1f" \
    $count $modules $name $x0 $x1 $y0 $y1]
}
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
foreach side {west east} {
  dict set low $side [expr {$spine_middle - [dict get $window $side] / 2}]
  dict set high $side [expr {$spine_middle + [dict get $window $side] / 2}]
}
keep_registers_in west [list $core_margin [dict get $low west] [expr {$west_x1 - $halo}] [dict get $high west]] $west_modules
keep_registers_in east [list [expr {$east_x0 + $halo}] [dict get $low east] [expr {$core_margin + $core_width}] [dict get $high east]] $east_modules

# Cut the rows around the banks and place the taps
# Row pieces left in the channels are too narrow for a tap at each end, so
# they go; the channels carry only wires.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $narrowest

# Route signals on M2 to M7 and clock trunks on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# Pins of the lane and descriptor ports on the west edge and of the L2 port
# on the east edge, each group in its window around the spine
foreach {side edge ports} [list west left $west_ports east right $east_ports] {
  set_io_pin_constraint -pin_names $ports -region $edge:[dict get $low $side]-[dict get $high $side]
  puts [format "floorplan: %d pins on the %s edge from y %.1f to %.1f" \
    [llength $ports] $side [dict get $low $side] [dict get $high $side]]
}

# Pins of the AHB port, its clock and reset, and the top's own scan chains
# under the west column
set ahb_end [expr {max($west_x1, $core_margin + [llength $ahb_ports] * 3 * 0.048)}]
set_io_pin_constraint -pin_names $ahb_ports -region bottom:$core_margin-$ahb_end

# Pins of the reset, test controls and the bank scan chains at the centre channel
set centre_low [expr {$centre_x - $channel_width / 2 + $halo}]
set centre_high [expr {$centre_x + $channel_width / 2 - $halo}]
set_io_pin_constraint -pin_names $centre_ports -region bottom:$centre_low-$centre_high

# Put clk at the foot of the centre channel
place_pin -pin_name clk -layer M5 -location [list $centre_x 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

# Count the pins on each edge
set edges [dict create left 0 right 0 bottom 0 top 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMin] == 0} {
    dict incr edges left
  } elseif {[$box xMax] == round($die_width * $dbu)} {
    dict incr edges right
  } elseif {[$box yMin] == 0} {
    dict incr edges bottom
  } else {
    dict incr edges top
  }
}
puts "floorplan: pins by edge $edges"
if {[dict get $edges top]} {
  error "floorplan: pins on the north edge"
}

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
puts "floorplan: done"
