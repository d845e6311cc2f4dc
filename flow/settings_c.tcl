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
# The levels above the leaves are grouped to 0.18 pF. At 0.25 bank b3's read clock pin came
# 0.603 ns after its capture registers at ss (run 13); at 0.18, 0.346 ns (trial t25 of run 14).
set tree(load) 0.18
# The tree below a gate is built as below a tree buffer. Lower bounds here added a level below
# many gates, which the balancing could not match (trial tree c4: 3,804 hold buffers against
# 1,957).
set tree(gate_load) 0.25
# A gate drives about as much as a two-fold buffer: sdlclkp_4 gives a 0.41 ns edge into 0.087 pF
# at ss. Where a gate's items, their wire taken as a whole star, load it with more than 0.08 pF, a
# buffer of the tree stands beside it. Without one, the repair after the tree put a clkbuf_16
# behind 186 of the 204 gates, unseen by the balancing (run 11).
set tree(gate_drive_load) 0.08
# Counting that buffer as a level of its own, so that the gate stands one level higher, or
# lifting the gates of macros by one level, left macro clock pins 0.5 to 1.0 ns from their
# capture registers (trials t19 and t21 of run 13).
# Inverter pairs under clk itself. On the workload 15.1 of the tree's 16.2 mW were in its ungated
# part, where 4,990 registers and the 204 gates' clock pins switch every cycle, and 9 mW of that in
# clkbuf_16 leaves (run 10's sign-off). Its leaves and the level above them are inverters, which
# drive a pF for 1.0 to 1.2 pJ a cycle against 1.5 to 2.0 for clock buffers (tt Liberty, 120 ps
# edge). The gated branches, which read 0.5 mW, keep buffers and the smaller leaves above.
set tree(paired) {clk}
set tree(leaf_inverter) sky130_fd_sc_hd__clkinv_8
# Inversion: "cells" lets every cell of the tree invert where the count of inversions to each
# clock pin stays even (see tree_parity); "levels" inverts the centre, an odd number of the levels
# above every gate and the pairs at the leaves (runs 11 to 14). By level, the trunk cells between
# the top and the gates stayed buffers, 0.55 to 0.65 ns each at ss; by cell, 1,160 of the 1,223
# cells invert and clk's latest pin came 0.2 ns earlier (trial t27 of run 15, 3.538 ns at ss).
set tree(parity) cells
# A paired leaf is grouped on its registers' clock pins (1.78 fF in the Liberty) and takes up to
# 64 registers and an estimated 0.22 pF before they are drawn in (below). In run 11 the leaves,
# grouped on 3 fF a pin and 0.18 pF, served 20 registers in the median and drove 57 fF each.
set tree(pair_leaf_size) 64
set tree(pair_leaf_load) 0.22
set tree(pair_fanout) 8
set tree(pair_pin_cap) 0.02
set tree(pair_top_pin_cap) 0.038
set tree(pair_sink_pin_cap) 0.0018
# Each paired leaf takes the smallest inverter whose edge at ss is 0.20 ns at most, and the levels
# above are sized to match. In run 11 the paired leaves read 0.088 ns at tt in the median and
# 0.122 ns at most, the worst clock pin (134 ps) being a gated one.
set tree(pair_leaf_slew) 0.20
set tree(pair_leaf_sizing) smallest
# The registers of each paired leaf are drawn half their way towards its centre before they are
# legalized. The leaf wire switches every cycle and a register's data wires a small share of the
# cycles: in the trials of run 13 a pull of 0.5 took 1.1 mW off the clock tree for 0.6 mW more in
# registers and logic, and 0.65 gained no more.
set tree(pair_pull) 0.5
# Edge limits at the slow corner, on placement estimates. Sign-off's bar is 150 ps at tt; leaves
# limited to 0.14 ns here read 0.065 ns at tt in the median and 0.112 ns at most (run 10), and
# most of them had to be clkbuf_16. At 0.20 the worst clock pin read 0.150 ns at tt (trial c11,
# run 11), at 0.18 0.130 ns (trial c16).
set tree(leaf_slew) 0.18
set tree(slew) 0.4
set tree(balance_corner) fast
# Latest clock arrival left by the tail trim, at the slow corner on placement estimates with the
# late derate (0 turns it off). In trial t34 of run 15 it upsized 137 cells and the latest pin
# read 3.388 ns at ss on extracted wires, against 3.538 without it (t27). At 3.40 it upsized 229
# cells and the pin read 3.515 ns (t35): routing moves the tail by about 0.1 ns either way.
set tree(trim_limit) 3.50
# Hold alignment (see tree_hold_align): launch group, capture group and margin in ns at the fast
# corner. Each staged configuration word loads its active copy through one multiplexer. In run 15's
# first layout the active groups came about 0.1 ns after the staged ones at ff and took 1,477 of its
# 2,315 hold buffers; aligned gate by gate, 1,158 hold buffers in all (trial t40).
set tree(hold_align) {{u_config.g_staged_group u_config.g_active_group 0.0}}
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
source [file join [file dirname [info script]] settings_spares.tcl]

# hold margins
# A margin of zero or more also pads ends that meet hold narrowly: at zero the repair on global
# routes added 1,872 buffers for 36 failing ends. Just under zero it pads none, and the repair on
# extracted wires, with its own small margin, has the last word.
set cts(hold_margin) -0.01
set route(hold_margin) -0.01
set route(extracted_hold_margin) 0.02

# setup repair on the built tree
# Sizing every cell for slack, the repair upsized 5,514 cells on paths that met (run 11). The
# layout tool's step changes the cells of failing paths alone, with 0.1 ns in hand for the
# estimates of global routing.
set cts(setup_margin) 0.1

# repair
# The first C sign-off read nine scan enable pins at 1.003 ns against the 1.0 ns limit, so the
# repair of the test enable nets on the built tree keeps a wider slew margin. The other nets keep
# the A stepping's margin: with 30 everywhere, the repairs added 928 buffers at the tree stage.
set cts(enable_slew_margin) 30
