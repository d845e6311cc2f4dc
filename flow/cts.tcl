# Clock trees for clk and ring_clk, then timing repair against the built tree
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/4_place.odb
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
set_thread_count $thread_count
set_routing_layers -signal $layers(signal) -clock $layers(clock)
set_placement_padding -masters $place(padded_masters) -left 1 -right 1

# spare cells, where the settings plan them
if {[info exists spare(mix)]} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# The tree is built to a leaf transition well under the B stepping's 1.0 ns limit. Sign-off
# holds register clock pins to 150 ps at the typical corner, where edges are about 0.6 times as
# slow as at ss, and the B stepping may resize clock buffers but not rebuild the tree.
set_max_transition $cts(leaf_transition) -clock_path [all_clocks]

# Each macro clock pin sits behind its own port clock gate, and the tree balances those gated
# branches against the registers that send the address and capture the read data (-balance_levels).
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -balance_levels \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter)
repair_clock_nets
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_max_transition $cts(max_transition) -clock_path [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_clock_skew > $report_dir/5_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.rpt
write_metrics 5_cts

write_db $build_dir/5_cts.odb
