# Placement: global placement, scan stitching, repair, legalization
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_grid.odb
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
set_thread_count $thread_count
set_routing_layers -signal $layers(signal) -clock $layers(clock)

# Tie cells and and2_0 keep a site free on each side, since they break npc.2 beside some cells.
set_placement_padding -masters $place(padded_masters) -left 1 -right 1

global_placement -timing_driven -density $place(density)

source [file join [file dirname [info script]] scan_stitch.tcl]

# Every endpoint must be constrained once the chains are in.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report_dir/4_check_setup.txt
set findings [string trim [exec cat $report_dir/4_check_setup.txt]]
if {$findings ne ""} {
  puts $findings
  error "check_setup reports problems, see $report_dir/4_check_setup.txt"
}

# repair
estimate_parasitics -placement
buffer_ports
set_max_fanout $place(max_fanout) [current_design]
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_tie_fanout -separation 5 $place(tie_master)/LO
repair_tie_fanout -separation 5 $place(tie_master)/HI

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_design_area > $report_dir/4_place_area.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.rpt

write_metrics 4_place

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
