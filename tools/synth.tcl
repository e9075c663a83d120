# Synthesis with gatesyn

if {[llength $argv] != 2} {
    error "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR"
}
lassign $argv level out_dir
if {$level ni {vsc_bank vsc_top}} {
    error "synth.tcl: unknown level '$level'"
}
file mkdir $out_dir
puts "synth: $level into $out_dir"

# Graded slow libraries
# Flops, clock gates and the first time unit come from RVT; LVT logic is
# offered beside it. SLVT is left out to stay clear of its cell share limit.
set graded build/grade
set libraries {}
foreach flavour {RVT LVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $graded/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth.tcl: no graded $family $flavour view in $graded; run the grade first"
        }
        lappend libraries {*}$found
    }
}
foreach library $libraries {
    read_liberty $library
}

# Read the SRAM last, since the first library sets the units.
read_liberty $graded/fakeregfile_64x64.lib

# Barred cells
# DFFHQx4 has no scan twin, and scan flops are swapped in by layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQ* SDF* ICGx*DC*}

# Register handling
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Clock gates on register enables
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -min_bits 8

# Sources from the level's design file
set handle [open designs/$level.json]
set design [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
    error "synth.tcl: designs/$level.json has no file list"
}
set sources {}
foreach pattern [regexp -all -inline {"[^"]+"} $file_list] {
    lappend sources {*}[lsort [glob [string trim $pattern {"}]]]
}
puts "synth: [llength $sources] source files"
if {$level eq "vsc_top"} {
    read_rtl -top vsc_top -blackbox vsc_bank -ignore_assertions {*}$sources
} else {
    read_rtl -top vsc_bank -ignore_assertions {*}$sources
}

# Constraints
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Build
synthesize -effort medium -stages $out_dir/stages
report_results
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
