# Bank power grid

source flow/bank/views.tcl
read_db $stages/3_scan.odb

# Apply the layout tool's own settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# Join supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M6 straps are the bank's supply pins; the top reaches them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supplies
# Each SRAM has its VDD and VSS as horizontal M4 bars. M5 straps at a
# closer pitch cross every bar of both nets at least twice over each SRAM.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient {R0 MY} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build the grid
# The cells still stand where the scan stage's rough placement left them,
# off the rows, so the grid is checked once they are legalized.
pdngen

# Save the grid
write_db $stages/4_pdn.odb
write_def $stages/4_pdn.def
puts "pdn: wrote $stages/4_pdn.odb"
