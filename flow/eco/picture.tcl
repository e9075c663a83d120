# ECO region pictures

set platform $::env(FLOW_HOME)/platforms/asap7
set prefix [file normalize $::env(PICTURE_PREFIX)]
puts "picture: $::env(PICTURE_DEF) to ${prefix}_*.png"

# Read the kit, the bank abstract and the routed 1.1 layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Read the added cells and the signal nets that they join
set cells {}
set handle [open $::env(PICTURE_CELLS)]
foreach line [split [read $handle] \n] {
  set fields [split [string trim $line] " "]
  if {[llength $fields] == 4} {
    lappend cells $fields
  }
}
close $handle
set nets {}
foreach cell $cells {
  set inst [$block findInst [lindex $cell 0]]
  if {$inst eq "NULL"} {
    error "picture: no instance [lindex $cell 0]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
}
set nets [lsort -unique $nets]
puts "picture: [llength $cells] added cells, [llength $nets] nets"

# Draw the two regions in a hidden GUI session
# Each window is centred on one new flop of its region.
proc window {cells flop} {
  foreach cell $cells {
    lassign $cell name master x y
    if {[string match $flop $name]} {
      return [list [expr {$x - 12}] [expr {max($y - 12, -2)}] [expr {$x + 12}] [expr {max($y - 12, -2) + 24}]]
    }
  }
  error "picture: no added cell matches $flop"
}

proc draw {} {
  global cells nets prefix
  foreach cell $cells {
    gui::highlight_inst [lindex $cell 0] 0
  }
  foreach net $nets {
    gui::highlight_net $net 2
  }
  set options {}
  foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Scan {Nets/Tie off}
                   {Instances/Physical/Fill cell} Instances/Physical/Welltap} {
    lappend options -display_option [list $control false]
  }
  foreach {name flop} {status *held_q*131* arbiter *credit_error_q*} {
    save_image -area [window $cells $flop] -width 800 {*}$options ${prefix}_${name}.png
  }
}
gui::show draw false
puts "picture: done"
