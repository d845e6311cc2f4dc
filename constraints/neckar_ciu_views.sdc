# Timing views of neckar_ciu: one mode's constraints without the port drivers

# write_timing_model counts an input's driving cell into every arc from that port, so a view
# written with it is slower than the block and hides hold at the top. The mode's file (the
# functional one unless views_mode_sdc names another) is read here with set_driving_cell turned
# off, so that the constraints keep a single copy.
if {![info exists ::views_mode_sdc]} {
  set ::views_mode_sdc [file join [file dirname [info script]] neckar_ciu_func.sdc]
}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source $::views_mode_sdc
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
