# Bank views

set platform $::env(FLOW_HOME)/platforms/asap7
set graded build/grade
set stages build/vsc_bank

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Graded slow corner
foreach flavour {RVT LVT} {
    foreach library [lsort [glob $graded/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
        read_liberty $library
    }
}
read_liberty $graded/fakeregfile_64x64.lib

# Constraints pick the graded slow corner and the functional mode.
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_MODE) func
