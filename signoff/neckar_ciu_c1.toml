include = "signoff/neckar_ciu.limits.toml"
design = "build/c1/source/design.json"
patience = 4

[files]
synth = "build/c1/synth/neckar_ciu.v"
def = "build/c1/neckar_ciu_c1.def"
gds = "build/c1/neckar_ciu_c1.gds"

# the C layout, whose base layers the C1 stepping keeps
[frozen]
start = "build/flow_c/neckar_ciu.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["met5", "via4"]
reason = "The C1 stepping is a functional change in the metal and via layers alone. It wires 14 of C's spare cells, two of them flops, into the OUTPUT_STALL logic and cuts their ties, and routes only the nets that this touches below met5. Cells, fill, taps, macros, pins, outline and the met5 grid stay as in C."

# modes
[[mode]]
name = "func"
sdc = ["constraints/neckar_ciu_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/neckar_ciu_b_shift.sdc"]

# clocks
# Hold uncertainty of the B stepping, at both corners, which the C stepping keeps
[[timing.clock]]
name = ["clk", "ring_clk"]
uncertainty_ns = [0.06, 0.33]

# memories
# The run-time LEF copies add the antenna gate area that the kit's views lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["u_bank_*.u_macro/addr0", "u_bank_*.u_macro/addr1", "u_bank_*.u_macro/wmask0",
        "u_table.u_macro/addr0", "u_table.u_macro/addr1", "u_table.u_macro/wmask0"]
reason = "The SRAM views limit address and mask pins to 0.04 ns, which no cell meets; the SDC holds them to the block's own limit."

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops and stitched into chains after placement."

# test ports, and the functional ports in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "pc_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_requester.request", "u_ring.u_responder.acknowledge", "u_ring.u_responder.core_busy"]
reason = "Request and acknowledge of the four-phase register handshake, and the core's busy state, each through two flops."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
to = ["u_ring.u_requester.u_core_reset_sync.stage1"]
reason = "The ring side sees the core reset state through two flops and answers requests with an error while it is set."

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_requester.cross_address", "u_ring.u_requester.cross_data", "u_ring.u_requester.cross_write"]
reason = "Held by the ring side from before the request rises until the acknowledge falls; the core uses them only after the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_responder.read_data", "u_ring.u_responder.code"]
reason = "Held by the core from before the acknowledge rises until the request falls; the ring side takes them only after the synchronized acknowledge."

# reset inputs
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "The core reset is synchronized on assertion and release by two flops."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset_sync.stage1"]
reason = "The ring reset is synchronized on assertion and release by two flops."

# power for IR analysis
# Each bank is analysed at 5 mW and the table at 2 mW. The Liberty views already charge
# 0.63 to 0.65 mW per bank and 0.82 mW for the table on the workload (sign-off run of the A
# layout, power/instances.tsv), so only the difference is added here.
[power]
workload = "test=workload"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 4.36, "sky130_sram_1kbyte_1rw1r_32x256_8" = 1.18 }

# power targets of the C stepping, on the workload
[[goal]]
figure = "clock_power_mw"
max = 11.0

[[goal]]
figure = "power_mw"
max = 100.0
