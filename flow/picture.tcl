# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set png [file normalize $::env(PICTURE_PNG)]
puts "picture: $::env(PICTURE_DEF) to $png"

# Read the kit's LEFs, any block abstracts and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Show the density of the cells and the banks by name, and leave out the
# wires and the grid, which would cover everything at this size.
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]

# Save it 600 pixels wide
save_image -width 600 {*}$options $png
puts "picture: done"
