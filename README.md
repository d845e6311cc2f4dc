# Neckar-CIU

Neckar-CIU is the coherent integrator of a marine small-boat radar processor. It takes range
windows of 32 pulses by 64 range cells from the pulse compressor, resamples each window along up to
32 velocity hypotheses (range walk and slow-time scaling), removes each hypothesis' carrier phase
from a sine and cosine table, windows the pulses and runs a streaming 32-point Doppler FFT for every
output cell. The bin magnitudes go to the CFAR detector, three to a 64-bit word with a tag. The block
is one flat level, `neckar_ciu`, in sky130hd at 90 MHz with nine SRAM macros: two ping-pong sets of
four 512x32 banks and a 256x32 table. One lane processes one hypothesis of a plane in 2,048 cycles.

![neckar_ciu layout](runs/neckar_ciu.png)

## Targets and results

Both revisions are signed off. `signoff run signoff/neckar_ciu.toml` gave SIGNOFF PASS on the A
layout of commit `0c6cb9a` (RTL freeze `6e01ed5`), run 05 in `runs/`, and
`signoff run signoff/neckar_ciu_b.toml` gave SIGNOFF PASS on the B layout made from it by the ECO
at commit `05733fc`, run 06. The own checks (floorplan and scan targets, four-state reset check,
scan shift through every chain, clock report, hold-buffer share) pass on both. `make signoff-a`
from a clean checkout of commit `f5081ce` rebuilt the A layout and passed again, with every
recorded figure within 2% (run 07). `make signoff` has not been run as one command: its steps ran
one by one on the commits named here. Slacks through the SRAMs rest on their typical-only views, so those figures
and the power and IR figures are estimates.

| target | specification | A stepping (run 05) | B stepping (run 06) |
|---|---|---|---|
| core clock at ss, 1.60 V, 100 C, 5% OCV, 0.33 ns setup uncertainty | 90 MHz (11.111 ns) | setup slack +0.643 ns | setup slack +0.643 ns, no new miss |
| hold at ff, uncertainty 40 ps (A), 60 ps (B) | no violation | +0.147 ns | +0.118 ns at 60 ps |
| ring clock, asynchronous | 20 MHz | met (crossings bounded, synchronizers checked) | met |
| scan shift, mode `shift` | 25 MHz | setup +10.85 ns, hold +0.147 ns | setup +10.85 ns, hold +0.118 ns at 60 ps |
| pulse-compressor ports, west | 5.0 ns in and out | met (sign-off sdc and slack) | met |
| detector ports, east | 7.2 ns out, 7.2 ns in on `det_ready` | met | met |
| ring ports, north | 25 ns in and out | met | met |
| maximum transition | 1.5 ns (A), 1.0 ns (B) | worst 0.960 ns | worst 0.960 ns |
| hold buffers | under 8% of cell area | 2.71% | 2.71% |
| ECO size | at most 3% of instances | | 24 added, 12 resized, 0 removed: 0.075% of 48,216 |
| outline | 1.4:1 at 45% starting utilization | 3,076.48 x 2,197.76 um (1.3998:1, 44.99%), frozen | same outline (frozen) |
| routing layers | signals met1 to met4, grid met4 and met5 | met, 0 DRC markers, LVS clean | met, 0 DRC markers, LVS clean; ports, pins, pin order, outline and clock tree unchanged |
| static IR drop per rail | 3% | 0.38% (6.9 mV) at 104 mW | 0.38% (6.9 mV) at 104 mW |
| throughput | 2,048 cycles per hypothesis | 2,048 (bench run workload) | same RTL |
| cells | about 36,000 | 36,468 synthesized, `LANES = 1` | |

What is open is listed in `signoff/pending` and in the status of the integration notes.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `neckar_ciu` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (12 runs) and simulation models of the SRAM macros |
| `constraints/` | SDC by mode: `func`, `shift`, and the B stepping's `b_func`, `b_shift` |
| `flow/` | one layout script per stage: floorplan, scan, grid, placement, clock tree, routing, finish |
| `eco/` | the B stepping's timing ECO on the routed A database |
| `scripts/` | own checks: floorplan and scan targets, reset X check, scan shift, clock tree, hold buffers |
| `signoff/` | sign-off configurations of both revisions; the locked limits; `pending` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, a record of each run that decided something, pictures and report excerpts |
| `tools/` | tool-specific make includes and scripts, with versions and which tool runs each step |

## Building and checking

The tools named in `tools/README.rst` must be installed, with the sky130 PDK in `$PDK_ROOT` and the
sign-off command `signoff`, which is the project's sign-off and is needed for `make ci` and
`make signoff`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check, equivalence of the placed netlist, the early sign-off run |
| `make layout` | synthesis to GDS of the A stepping in `build/flow/` |
| `make eco` | the B stepping from the routed A database in `build/eco/` |
| `make signoff` | both revisions from a clean checkout, both sign-off runs and the own checks |
| `make handoff` | the hand-off views of both revisions |

## Open items and known weaknesses

- Three mutants survive the bench (a flop in the FFT's second twiddle, and two in the address
  generator, each left without its reset). Each differs from the design only in the first cycles of
  a reset shorter than the specified minimum, so no specified input shows it; this rests on
  reasoning and on runs, not on a proof. The mutant check passes with 29 of 30 and 18 of 20.
- Sign-off's RTL comparison proves all but 455 of 37,785 compare points (in the FFT's first
  twiddle multiplier); those rest on 20,000 random cycles.
- The SRAM macros have typical-only timing and power views. Every path through them, and the power
  and IR figures, are estimates; the DRC deck treats the macros as black boxes and did not check
  density.
- The RTL's assertions are disabled only while the synchronized reset is low, so runs of our own
  from a random start state show assertion errors in the first cycles. Sign-off's bench starts from
  zeros.
- At one hypothesis per plane the input, not the lane, sets the pace: planes alternate 2,048 and
  2,080 cycles. The throughput figure is measured at four hypotheses (specification, sections
  Throughput and the output queue, and Refilling in time).
- A ring request launched on the very edge at which the ring reset asserts is made once or not at
  all, and no RTL simulation can place it there.

## Tools

Synthesis, place and route, simulation and equivalence use the tools listed in `tools/README.rst`,
which also says which tool runs each step. Open tools draw the pictures, merge the GDS and run
inside the sign-off command.
