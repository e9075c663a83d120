# Kit and bank views

set platform $::env(FLOW_HOME)/platforms/asap7
set abstract_dir build/abstract
set results build/vsc_top

# Read the technology, the cells of every threshold flavour and the SRAM.
proc read_kit_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
}

# Read the cell timing of one corner (SS, TT or FF)
# The slow corner takes the graded copies, so that the bank's slow view
# carries the grade in its arcs. A timing model leaves the constraints'
# derates out, and the top derates the bank's arcs as its own cells, by
# 1.05 only. The SRAM has a typical view only.
proc read_kit_liberty {corner} {
  global platform
  set folder [expr {$corner eq "SS" ? "build/grade" : "$platform/lib/NLDM"}]
  foreach flavour {RVT LVT SLVT} {
    foreach file [lsort [glob $folder/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  read_liberty $folder/fakeregfile_64x64.lib
}

# Read the bank's abstract
proc read_bank_lef {} {
  global abstract_dir
  read_lef $abstract_dir/vsc_bank.lef
}

# Read the bank's timing view at one corner
proc read_bank_liberty {corner} {
  global abstract_dir
  read_liberty $abstract_dir/vsc_bank_$corner.lib
}

# Read the top's constraints for one corner and stop at any name they miss
proc read_top_constraints {corner log} {
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) $corner
  log_begin $log
  read_sdc constraints/vsc_top.sdc
  log_end
  set handle [open $log]
  set messages [regexp -all -inline -line {^\[(WARNING|ERROR) STA-.*$} [read $handle]]
  close $handle
  if {[llength $messages]} {
    error "the constraints do not read cleanly:\n[join $messages \n]"
  }
}
