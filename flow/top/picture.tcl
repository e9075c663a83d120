# Routed top picture

set platform $::env(FLOW_HOME)/platforms/asap7
set png [file normalize $::env(PICTURE_PNG)]
puts "picture: $::env(PICTURE_DEF) to $png"

# Read the kit, the bank abstract and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)

# Show the cells, the banks and the clock wires
# Signal and supply wires would cover everything else at this size.
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $png
puts "picture: done"
