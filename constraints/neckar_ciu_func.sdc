# Functional mode of neckar_ciu

# A faster grade names its own period before it reads this file.
if {[info exists grade_core_period]} {
  set core_period $grade_core_period
} else {
  set core_period 11.111
}
set ring_period 50.0
source [file join [file dirname [info script]] neckar_ciu_common.sdc]

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# reset inputs
# rst_n is asynchronous to clk and reaches only the first flop of the core reset synchronizer.
# The zero input delay only gives the path a start for the bound.
set_input_delay 0.0 -clock clk [get_ports rst_n]
# One core period lets an assertion reach the synchronizer within a cycle, so the minimum
# reset length counts from the port.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset.stage1*/D]
# Hold has no meaning on an asynchronous input.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset.stage1*/D]

# ring_rst_n is asynchronous to ring_clk and reaches only the first flop of the ring reset
# synchronizer.
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
# One ring period bounds it for the same reason as rst_n.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring.u_ring_reset_sync.stage1*/D]
# Hold has no meaning on an asynchronous input.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring.u_ring_reset_sync.stage1*/D]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# pulse compressor, west edge
set pc_inputs [get_ports {pc_valid pc_last pc_data[*]}]
set_input_delay {*}$core_reference -max 5.0 $pc_inputs
set_input_delay {*}$core_reference -min 0.0 $pc_inputs
set_output_delay {*}$core_reference -max 5.0 [get_ports pc_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports pc_ready]

# detector, east edge
set det_outputs [get_ports {det_valid det_data[*]}]
set_input_delay {*}$core_reference -max 7.2 [get_ports det_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports det_ready]
set_output_delay {*}$core_reference -max 7.2 $det_outputs
set_output_delay {*}$core_reference -min 0.0 $det_outputs

# register ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_reference -max 25.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 25.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# test ports, south edge
# The test ports are held or ignored in this mode, but every port needs a budget. They get
# 40% of the core period (4.4 ns at 90 MHz, 4.0 ns at 100 MHz), which leaves room for a
# repeated route to a chain end anywhere in the core and for the scan enable tree where the
# layout leaves scan_en free. Chain 7 shifts on ring_clk and the others on clk.
set scan_budget [format %.1f [expr {0.4 * $core_period}]]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_reference -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {scan_out[7]}]
