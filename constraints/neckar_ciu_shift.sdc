# Scan shift mode of neckar_ciu, both clocks from the tester at 25 MHz

set core_period 40.0
set ring_period 40.0
source [file join [file dirname [info script]] neckar_ciu_common.sdc]

# Shift with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester holds both resets inactive while the chains shift. With test_mode high they
# reach the flops without a synchronizer, so a constant here is what the flops see.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# The functional ports keep their functional budgets in nanoseconds. A budget stands for the
# neighbour's clock to output and wire delay, which do not scale with the tester's period.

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
# The scan ports are wired to the chip's test pins through pads and the chip's own routing,
# which get 40% of the shift period (16 ns) on each side. The block keeps 24 ns, far more
# than a chain end anywhere in the core needs. Chain 7 shifts on ring_clk and the others on
# clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 16.0 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 16.0 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_reference -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {scan_out[7]}]
