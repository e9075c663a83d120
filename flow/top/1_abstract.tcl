# Bank abstract and timing views

source [file dirname [info script]]/libraries.tcl

set corner $::env(CORNER)
set bank_db $::env(BANK_DB)
puts "abstract: bank database $bank_db, corner $corner"

# Load the bank at one corner only; the database brings its own LEFs
read_kit_liberty $corner
read_db $bank_db
source $platform/setRC.tcl

# Drop set_driving_cell from the bank's constraints, because the timing
# model would otherwise count the port driver into every arc.
set sdc_in [open constraints/vsc_bank.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $abstract_dir/vsc_bank_views_$corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  puts $sdc_out $line
}
close $sdc_out

# Take the routed bank's wires from its finish stage
# That extraction is the open extractor's, as sign-off's is, and goes in
# ahead of the constraints. With the layout tool's own extraction the view's
# minimum period took the bank's worst path 17 ps below sign-off's, 1.0047 ns
# at SS, and the top's sign-off failed on it (run clean_1_3).
set routed [design_is_routed]
if {$routed} {
  set spef [file rootname $bank_db].spef
  if {![file exists $spef]} {
    error "abstract: no extraction $spef beside $bank_db"
  }
  read_spef $spef
}

# Read the constraints as sign-off does for this corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built $routed
read_sdc $view_sdc
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Measure the clock latency inside the bank
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set latency [mean_clock_arrival clk]
puts "abstract: mean clock latency inside the bank at $corner is $latency"
set latency_out [open $abstract_dir/vsc_bank_$corner.latency w]
puts $latency_out $latency
close $latency_out

# Write the timing view
write_timing_model -library_name vsc_bank_$corner -cell_name vsc_bank $abstract_dir/vsc_bank_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/vsc_bank.lef
}
puts "abstract: done at $corner"
