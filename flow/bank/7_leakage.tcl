# Bank leakage recovery

source flow/bank/stages.tcl
read_slow_and_fast
read_db $stages/7_eco.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

set ::clock_tree_built 1
read_sdc constraints/vsc_bank.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* ICGx*DC*}

# Time the routed layout from its own extraction
foreach corner {SS FF} {
    read_spef -corner $corner $stages/7_eco.spef
}
report_stage leakage "routed"

# Move LVT cells to RVT where setup allows
# This session reads setup about 8 ps below sign-off, so a floor of 12 ps
# leaves sign-off near 20 ps. Hold may not fall below its routed figure.
source flow/recover_leakage.tcl
set hold_floor [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF])}]
recover_leakage 12.0 $hold_floor
report_stage leakage "recovered"

write_db $stages/7_leakage.odb
write_def $stages/7_leakage.def
puts "leakage: wrote $stages/7_leakage.odb"
