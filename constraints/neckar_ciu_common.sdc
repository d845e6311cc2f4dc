# Clocks, limits and crossings of neckar_ciu, sourced by each mode after it sets the periods

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so their own delays get 10% each way in
# place of the 5% that the cells get at their real corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# transition limits
# The SRAM views give the address and write-mask pins (addr0, addr1 and wmask0 of every
# u_bank_*.u_macro and of u_table.u_macro) a 0.04 ns limit that no cell can drive. OpenSTA
# takes no limit on a pin, so sign-off lists these pins as macro pins and holds them to the
# limit below.
set_max_transition 1.5 [current_design]

# ring to core crossing
# The request, the held address, write flag and write data cross from ring_clk into clk. The
# request passes a two-flop synchronizer, and the held words are read only after the
# synchronized request has been seen, two core cycles later at the earliest. One core period
# keeps every bit well inside that window.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are unrelated, so hold has no meaning on these paths.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# core to ring crossing
# The core reset state, busy and acknowledge cross into ring_clk through two-flop
# synchronizers, and the held read data and code are taken only after the synchronized
# acknowledge. One ring period bounds them for the same reason.
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so hold has no meaning on these paths.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
