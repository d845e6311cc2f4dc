include = "signoff/neckar_ciu_100mhz.limits.toml"
design = "build/grade/source/design.json"
patience = 4

[files]
synth = "build/grade/synth/neckar_ciu.v"
def = "build/grade/eco/neckar_ciu.def"
gds = "build/grade/eco/neckar_ciu.gds"

# the 90 MHz part's A layout, whose footprint the grade keeps
# Macros, the power grid and its supply pins are held to A's by the project's abstract check.
[frozen]
start = "build/flow/neckar_ciu.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The 100 MHz grade is a new synthesis and layout of the same RTL at a 10.0 ns clock, inside the 90 MHz part's outline, with its ports, pins and pin order, so that it drops into the same chip floorplan."

# modes
[[mode]]
name = "func"
sdc = ["constraints/neckar_ciu_100mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/neckar_ciu_100mhz_shift.sdc"]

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
# 40% of the core period in mode func
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
# Each bank is analysed at 5.56 mW and the table at 2.22 mW, the specification's estimates scaled
# from 90 to 100 MHz. The Liberty views charged 0.63 to 0.65 mW per bank and 0.82 mW for the table
# on the 90 MHz workload (sign-off run of the A layout, power/instances.tsv), about 0.71 and
# 0.91 mW at 100 MHz, so only the difference is added here.
[power]
workload = "test=workload"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 4.85, "sky130_sram_1kbyte_1rw1r_32x256_8" = 1.31 }
