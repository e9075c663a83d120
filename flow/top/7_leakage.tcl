# Top leakage recovery

source [file dirname [info script]]/corners.tcl

read_corner_views
read_db $results/7_route.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

set ::clock_tree_built 1
read_corner_constraints $results/7_leakage_sdc.log 0
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* *_ASAP7_75t_SL SDF* ICGx*DC*}

# Time the routed layout from its own extraction
foreach corner {SS FF} {
  read_spef -corner $corner $results/7_route.spef
}
report_stage leakage "routed"

# Move LVT cells to RVT where setup allows
# On the long spine wires, such as the gather valid into the busy flag,
# sign-off read setup 12.4 ps below this session after a floor of 15 ps took
# that path to 2.6 ps (run top_23_levers). The floor of 30 ps keeps such
# paths above 10 ps at sign-off. Hold may not fall below its routed figure.
source flow/recover_leakage.tcl
set hold_floor [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF])}]
recover_leakage 30.0 $hold_floor
report_stage leakage "recovered"

write_db $results/7_leakage.odb
write_def $results/7_leakage.def
puts "leakage: wrote $results/7_leakage.odb"
