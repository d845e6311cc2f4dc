# Layout settings of the C stepping, read after the A stepping's

# The C stepping starts from the A stepping's placement, with its floorplan, grid and scan chains.
set start_db $::env(FLOW_START)

# clock tree
set tree(buffer) sky130_fd_sc_hd__clkbuf_16
set tree(leaf_buffer) sky130_fd_sc_hd__clkbuf_8
set tree(inverter) sky130_fd_sc_hd__clkinv_16
set tree(gate) sky130_fd_sc_hd__sdlclkp_4
set tree(leaf_size) 30
set tree(leaf_load) 0.08
set tree(fanout) 10
set tree(load) 0.25
# A gate drives as much as a tree buffer. Lower bounds here added a level below many gates,
# which the balancing could not match (trial tree c4: 3,804 hold buffers against 1,957).
set tree(gate_load) 0.25
# Inverter pairs under clk itself. On the workload 15.1 of the tree's 16.2 mW were in its ungated
# part, where 4,990 registers and the 204 gates' clock pins switch every cycle, and 9 mW of that in
# clkbuf_16 leaves (run 10's sign-off). Its leaves and the level above them are inverters, which
# drive a pF for 1.0 to 1.2 pJ a cycle against 1.5 to 2.0 for clock buffers (tt Liberty, 120 ps
# edge), and its leaves serve up to 40 registers. The gated branches, which read 0.5 mW, keep
# buffers and the smaller leaves above.
set tree(paired) {clk}
set tree(leaf_inverter) sky130_fd_sc_hd__clkinv_8
set tree(pair_leaf_size) 40
set tree(pair_leaf_load) 0.18
set tree(pair_fanout) 8
set tree(pair_pin_cap) 0.02
set tree(pair_top_pin_cap) 0.038
# Edge limits at the slow corner, on placement estimates. Sign-off's bar is 150 ps at tt; leaves
# limited to 0.14 ns here read 0.065 ns at tt in the median and 0.112 ns at most (run 10), and
# most of them had to be clkbuf_16. At 0.20 the worst clock pin read 0.150 ns at tt (trial c11,
# run 11), at 0.18 0.130 ns (trial c16).
set tree(leaf_slew) 0.18
set tree(slew) 0.4
set tree(balance_corner) fast
# Of the sizes that come within 10 ps at the fast corner of a cell's best match to its level,
# cells under clk itself take the smallest, since they switch every cycle. Gated cells take the
# best match.
set tree(size_tolerance) 0.01
set tree(power_cells) clk_*
set tree(families) {
  clkbuf {2 4 8 16}
  clkinv {2 4 8 16}
  sdlclkp {1 2 4}
}
set tree(port_offset) 20.0
# Load estimate: 3 fF a pin, and 0.19 fF/um of wire over 35% of a star's length, which came close
# to the placement estimates of the leaf nets in a trial tree
set tree(pin_cap) 0.003
set tree(wire_cap) 0.00019
set tree(steiner_share) 0.35

# spare cells
set spare(columns) 10
set spare(rows) 8
set spare(macro_clearance) 20.0
set spare(mix) {
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__buf_4 1
  sky130_fd_sc_hd__nand2_2 2
  sky130_fd_sc_hd__nor2_2 2
  sky130_fd_sc_hd__a21oi_2 1
  sky130_fd_sc_hd__o21ai_2 1
  sky130_fd_sc_hd__mux2_2 1
  sky130_fd_sc_hd__xor2_2 1
  sky130_fd_sc_hd__dfrtp_2 2
}

# hold margins
# A margin of zero or more also pads ends that meet hold narrowly: at zero the repair on global
# routes added 1,872 buffers for 36 failing ends. Just under zero it pads none, and the repair on
# extracted wires, with its own small margin, has the last word.
set cts(hold_margin) -0.01
set route(hold_margin) -0.01
set route(extracted_hold_margin) 0.02

# repair
# The first C sign-off read nine scan enable pins at 1.003 ns against the 1.0 ns limit, so the
# repairs on routed wires keep a wider slew margin than the A stepping's.
set place(slew_margin) 30
