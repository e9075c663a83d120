# Open extraction of a routed layout

# Extract the layout in hand with the open extractor
# The layout tool's own extraction, with the same rules and cut
# resistances, gives short nets on the lower metals about a fifth more
# capacitance than sign-off reads and M6 and M7 wires 3% to 13% less, so
# the bank's setup read up to 12 ps low and the top's spine wires up to
# 11 ps high. The open extractor with the kit's rules and cut resistances
# (setRC.tcl gives them in kilohms), run on the DEF of the layout in hand
# with the given LEFs, writes sign-off's parasitics net for net.
proc extract_routed {spef lefs} {
  global platform
  set base [file rootname $spef]_extract
  write_def $base.def
  set script {}
  foreach lef $lefs {
    lappend script [list read_lef $lef]
  }
  lappend script [list read_def $base.def]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    lappend script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  lappend script [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules] [list write_spef $spef]
  set handle [open $base.tcl w]
  puts $handle [join $script \n]
  close $handle
  if {[catch {exec openroad -no_init -exit -threads 4 $base.tcl > $base.log 2>@1}]} {
    error "the open extractor failed, see $base.log"
  }
  puts "extract: wrote $spef with the open extractor"
}
