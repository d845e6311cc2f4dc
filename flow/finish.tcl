# Finishing: filler cells, final database, DEF and netlists
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_thread_count $thread_count

# Fillers carry only the rails, so they go in after routing without touching a wire.
filler_placement $finish(fillers)
global_connect
check_placement -verbose

foreach net [list $grid(power_net) $grid(ground_net)] {
  check_power_grid -net $net
}

# timing on extracted wires, with the port budgets counted from them
extract_corners [list slow $build_dir/$design.spef fast $build_dir/${design}_fast.spef]
read_sdc $sdc_file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/7_finish_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/7_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_finish_electrical.rpt
write_metrics 7_finish

write_db $build_dir/7_finish.odb
write_def $build_dir/$design.def
write_verilog $build_dir/$design.v
write_verilog -include_pwr_gnd $build_dir/${design}_power.v
write_sdc $build_dir/$design.sdc
