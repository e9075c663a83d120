# laypnr settings for the routing stages

# Hold the clock trunks to their layers by name. laypnr's clock layers
# (set_routing_layers -clock) leave out every net that reaches the clock pin
# of a clock gate, and those nets carry most of the bank's trunk wire.
set_net_routing -layers $::trunk_layers [get_nets $::trunk_nets]
puts "route hook: [llength $::trunk_nets] trunk nets held to $::trunk_layers"
