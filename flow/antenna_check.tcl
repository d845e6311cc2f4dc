# Antenna check of a routed DEF (ANTENNA_DEF) with OpenROAD, report to ANTENNA_REPORT
source [file join [file dirname [info script]] settings.tcl]

read_lef $route(antenna_tech_lef)
read_lef $route(antenna_cell_lef)
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
