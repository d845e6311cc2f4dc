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
set tree(leaf_slew) 0.14
set tree(slew) 0.4
set tree(balance_corner) fast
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
