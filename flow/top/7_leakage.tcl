# Top leakage recovery

source [file dirname [info script]]/corners.tcl

read_corner_views
read_db $results/7_route.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# Time the routed layout as sign-off extracts it
# The parasitics go in ahead of the constraints, as in sign-off, so that the
# port budgets take their reference register from the extracted clock tree.
extract_routed $results/7_leakage.spef $extract_lefs
foreach corner {SS FF} {
  read_spef -corner $corner $results/7_leakage.spef
}
set ::clock_tree_built 1
read_corner_constraints $results/7_leakage_sdc.log 0
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* *_ASAP7_75t_SL SDF* ICGx*DC*}
report_stage leakage "routed"

# Move LVT cells to RVT where setup allows
# Timed so, the release 1.2 top read at most 0.44 ps more setup slack than
# sign-off on any endpoint under 100 ps of slack there (run
# timing_correlation_1_3). The floor is sign-off's 10 ps bar with that
# difference rounded up. Hold may not fall below its routed figure.
source flow/recover_leakage.tcl
set hold_floor [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF])}]

# Keep the port paths on LVT
# The constraints here count each port budget from a reference register, so
# a port path gets the clock tree's reconvergence credit, up to 50 ps on an
# output. The hand-off constraints give the same budgets as plain numbers,
# without it, and the flat check times the ports by them. Swapped to RVT
# within this stage's floor, the six cells from the core reset synchronizer
# to l2_active read -4.8 ps there (run repairs_1_4). The cells between a port
# and its first or last register therefore keep their masters.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk hclk}} {
    lappend data_inputs $port
  }
}
set port_cells {}
foreach cell [concat [get_fanin -to [all_outputs] -flat -only_cells] [get_fanout -from $data_inputs -flat -only_cells]] {
  set name [get_full_name $cell]
  if {$name ne ""} {
    lappend port_cells $name
  }
}
set port_cells [lsort -unique $port_cells]
puts "leakage: [llength $port_cells] cells on port paths keep their masters"
recover_leakage 10.5 $hold_floor $port_cells
report_stage leakage "recovered"

write_db $results/7_leakage.odb
write_def $results/7_leakage.def
puts "leakage: wrote $results/7_leakage.odb"
