# Slew check of a routed DEF (SLEW_DEF) with OpenROAD, on its SPEF files and in each mode
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $route(antenna_tech_lef)
read_lef $route(antenna_cell_lef)
foreach lef $macro_lefs { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [set ${corner}_lib]
  foreach lib $macro_libs { read_liberty -corner $corner $lib }
}
read_def $::env(SLEW_DEF)
read_spef -corner slow $::env(SLEW_SPEF_SLOW)
read_spef -corner fast $::env(SLEW_SPEF_FAST)

set ::clock_tree_built 1
file delete $::env(SLEW_REPORT)
foreach sdc $::env(SLEW_SDC) {
  read_sdc $sdc
  # A check limit below the constraints' leaves room for another extraction of the same wires.
  if {[info exists ::env(SLEW_LIMIT)]} {
    set_max_transition $::env(SLEW_LIMIT) [current_design]
  }
  report_check_types -max_slew -violators >> $::env(SLEW_REPORT)
}
