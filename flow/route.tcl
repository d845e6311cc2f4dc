# Global and detailed routing on met1 to met4, with antenna repair
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_max_transition $cts(max_transition) -clock_path [all_clocks]
set_wire_values
set_dont_use $dont_use
set_thread_count $thread_count
set_routing_layers -signal $layers(signal) -clock $layers(clock)
set_placement_padding -masters $place(tie_master) -left 1 -right 1

# global routing
foreach {layer share} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $report_dir/6_congestion.rpt
estimate_parasitics -global_routing
write_metrics 6_global_route
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/6_global_route_setup.rpt

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair.rpt

# The SRAM inputs carry antenna gate areas from the run-time LEF copies, so nets into them are
# protected here as well.
repair_antennas $route(diode) -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin)
check_placement -verbose
global_connect

# detailed routing
detailed_route -output_drc $report_dir/6_route_drc.rpt \
  -bottom_routing_layer [lindex [split $layers(signal) -] 0] -top_routing_layer $layers(signal_top) \
  -save_guide_updates
check_antennas -report_file $report_dir/6_route_antenna.rpt

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/6_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_route_electrical.rpt
write_metrics 6_route

write_db $build_dir/6_route.odb
