kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# the reliability rule of the B stepping holds for every later part
[timing]
max_slew_ns = 1.0

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# clocks by mode
# hold uncertainty of the B stepping at both corners
[[timing.clock]]
name = "*"
uncertainty_ns = [0.06, 0.33]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0

# interfaces
# The neighbours' budgets are theirs and stay in ns at the faster clock.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "pc_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# one lane, one hypothesis of a plane
[[goal]]
figure = "bench_cycles_per_hypothesis"
max = 2048

# the outline of the 90 MHz part: 3,076.48 by 2,197.76 um
[[goal]]
figure = "die_area_um2"
min = 6761000
max = 6761800
