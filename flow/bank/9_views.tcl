# Bank abstract and timing views

source flow/bank/stages.tcl
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
    error "views: unknown corner '$corner'"
}
set views $stages/views
file mkdir $views

# Load the final layout with this corner alone
# With several corners in one session, every view got the slow corner's
# clock-to-output, which hides hold misses at the top.
read_corner $corner
read_db $stages/final.odb
puts "views: final layout at $corner"

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# Copy the constraints without the port drivers
# A timing model counts the clock port's driving cell into every arc, so
# the top would read each bank arc about 25 ps late and hold that much early.
set handle [open constraints/vsc_bank.sdc]
set lines [split [read $handle] \n]
close $handle
set view_sdc $views/vsc_bank_$corner.sdc
set handle [open $view_sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $handle $line
    }
}
close $handle

# Read the constraints and the final parasitics
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $stages/final.spef

# Record the clock latency inside the bank
# The top's tree is balanced to the registers behind each bank pin, so it
# takes this mean arrival from the pin.
set latency [mean_clock_arrival clk]
set handle [open $views/vsc_bank_$corner.latency w]
puts $handle $latency
close $handle
puts [format "views: mean clock latency %.1f ps at %s" $latency $corner]

# Write the timing view
write_timing_model -library_name vsc_bank_$corner -cell_name vsc_bank $views/vsc_bank_$corner.lib
puts "views: wrote $views/vsc_bank_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/vsc_bank.lef
    puts "views: wrote $views/vsc_bank.lef"
}
