# Bank stage settings

set platform $::env(FLOW_HOME)/platforms/asap7
set graded build/grade
set stages build/vsc_bank

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Read the cells and the SRAM of one corner
# The slow corner takes the graded views. The SRAM has a typical view only,
# which stands for it at the typical and fast corners too, as in sign-off.
proc read_corner {corner {scene ""}} {
    global platform graded
    set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    set folder [expr {$corner eq "SS" ? $graded : "$platform/lib/NLDM"}]
    foreach flavour {RVT LVT} {
        foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty {*}$scene_option [glob $folder/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib*]
        }
    }
    if {$corner eq "SS"} {
        read_liberty {*}$scene_option $graded/fakeregfile_64x64.lib
    } else {
        read_liberty {*}$scene_option $platform/lib/NLDM/fakeregfile_64x64.lib
    }
}

# Extract the routed bank with the open extractor
source flow/extract_routed.tcl
set extract_lefs {}
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeregfile_64x64.lef} {
    lappend extract_lefs $platform/lef/$lef
}

# Read the graded slow and the stock fast corner together
# With no corner named, the constraints take the worse derate of the two.
proc read_slow_and_fast {} {
    define_corners SS FF
    read_corner SS SS
    read_corner FF FF
    set ::env(SIGNOFF_CORNER) ""
    set ::env(SIGNOFF_MODE) func
}

# Report slack at both corners
proc report_stage {stage step} {
    foreach corner {SS FF} {
        puts [format "%s: %s at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage $step $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

# Find the clock trunk nets
# A clock net that drives only buffers and clock gates lies above the
# tree's leaves, between the clock pin and the last level of gates. The
# route hook holds these nets to M5 and M6.
proc find_trunk_nets {} {
    set ::trunk_nets {}
    set ::trunk_layers M5-M6
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend ::trunk_nets [$net getName]
        }
    }
    if {[info exists ::env(ROUTE_HOOK)]} {
        source $::env(ROUTE_HOOK)
    }
    return [llength $::trunk_nets]
}

# Count the router's markers in its report
proc count_markers {report} {
    set handle [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $markers
}
