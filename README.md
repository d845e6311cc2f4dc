# Neckar-CIU

Neckar-CIU is the coherent integrator of a marine small-boat radar processor. It takes range
windows of 32 pulses by 64 range cells from the pulse compressor, resamples each window along up to
32 velocity hypotheses (range walk and slow-time scaling), removes each hypothesis' carrier phase
from a sine and cosine table, windows the pulses and runs a streaming 32-point Doppler FFT for every
output cell. The bin magnitudes go to the CFAR detector, three to a 64-bit word with a tag. The block
is one flat level, `neckar_ciu`, in sky130hd at 90 MHz with nine SRAM macros: two ping-pong sets of
four 512x32 banks and a 256x32 table. One lane processes one hypothesis of a plane in 2,048 cycles.
A 100 MHz speed grade of the block, `neckar_ciu_100mhz`, has the same function and footprint.

![neckar_ciu layout](runs/neckar_ciu.png)

## Targets and results

| target | specification | A stepping (runs 08, 16, 18, 25) | B stepping (runs 08, 16, 18, 25) | C stepping (runs 15, 16, 18, 25) | C1 stepping (runs 17, 18, 25) | 100 MHz grade (runs 22, 23, 25) |
|---|---|---|---|---|---|---|
| core clock at ss, 1.60 V, 100 C, 5% OCV, 0.33 ns setup uncertainty | 90 MHz (11.111 ns) | setup slack +0.643 ns | setup slack +0.643 ns, no new miss | setup slack +0.435 ns (det_ready input) | setup slack +0.434 ns, no new miss | 100 MHz (10.0 ns): setup slack +0.050 ns (det_ready input) |
| hold at ff, uncertainty 40 ps (A), 60 ps (B) | no violation | +0.147 ns | +0.118 ns at 60 ps | +0.060 ns at 60 ps | +0.060 ns at 60 ps | +0.070 ns at 60 ps |
| ring clock, asynchronous | 20 MHz | met (crossings bounded, synchronizers checked) | met | met | met | met |
| scan shift, mode `shift` | 25 MHz | setup +10.85 ns, hold +0.147 ns | setup +10.85 ns, hold +0.118 ns at 60 ps | setup +9.75 ns, hold +0.060 ns at 60 ps | met (sign-off slack) | setup +10.37 ns, hold +0.070 ns at 60 ps |
| pulse-compressor ports, west | 5.0 ns in and out | met (sign-off sdc and slack) | met | met | met | met |
| detector ports, east | 7.2 ns out, 7.2 ns in on `det_ready` | met | met | met | met | met (our share 2.47 ns on each side) |
| ring ports, north | 25 ns in and out | met | met | met | met | met |
| maximum transition | 1.5 ns (A), 1.0 ns (B) | worst 0.960 ns | worst 0.960 ns | met at 1.0 ns (sign-off electrical) | met at 1.0 ns (sign-off electrical) | met at 1.0 ns (sign-off electrical) |
| hold buffers | under 8% of cell area | 2.71% | 2.71% | 0.85% | 0.85% | 2.86% |
| ECO size | at most 3% of instances | | 24 added, 12 resized, 0 removed: 0.075% of 48,216 |  | metal only: 14 spares wired, 24 ties cut, 0 cells added, moved or resized | last repair: 3 buffers added, 0.01% of 52,158 |
| outline | 1.4:1 at 45% starting utilization | 3,076.48 x 2,197.76 um (1.3998:1, 44.99%), frozen | same outline (frozen) | same outline, pins, pin order (frozen) and macros and grid (abstract check) | C's outline, pins, pin order and base layers, met5 and via4 (frozen) | A's outline, pins, pin order (frozen) and macros, grid and supply pins (abstract check); 45.05% starting utilization |
| routing layers | signals met1 to met4, grid met4 and met5 | met, 0 DRC markers, LVS clean | met, 0 DRC markers, LVS clean; ports, pins, pin order, outline and clock tree unchanged | met, 0 DRC markers, LVS clean | met, 0 DRC markers, LVS clean; 49 nets rerouted | met, 0 DRC markers, LVS clean |
| static IR drop per rail | 3% | 0.38% (6.9 mV) at 104 mW | 0.38% (6.9 mV) at 104 mW | 0.35% (6.4 mV) at 99 mW | met (sign-off ir) | 0.42% (7.6 mV), macros at 5.56 and 2.22 mW |
| throughput | 2,048 cycles per hypothesis | 2,048 (bench run workload) | same RTL | same RTL | 2,048 (patched RTL, bench run workload) | 2,048 at 10.0 ns (20.48 us) |
| cells | about 36,000 | 36,468 synthesized, `LANES = 1` | |  | 36,835 synthesized from the patched RTL (sign-off's reference) | 37,298 synthesized at 10.0 ns |
| C: clock power, workload | at most 11.0 mW | | 15.49 mW | 10.52 mW | 10.53 mW | 16.03 mW (no bound; B and C scaled by 100/90: 17.2 and 11.7 mW) |
| C: total power, workload | at most 100.0 mW | | 104.20 mW | 98.86 mW | 98.88 mW | 115.15 mW (no bound; B and C scaled: 115.8 and 109.8 mW) |
| C: clk insertion at ss, every sink | at most 3.5 ns | 5.108 ns | 5.108 ns | 3.393 ns (mean 2.991) | 3.396 ns | 5.354 ns (mean 5.148), A's kind of tree |
| C: cells from the clk pin to a sink | at most 10 | 16 | 16 | 8 | 8 | 15 to 17 |
| C: hold buffers | at most 2,000 | 3,929 | 3,929 | 1,158 | 1,158 | 3,508 |
| C: macro read clock pin against its capture registers, ss (own bound) | within 0.5 ns | 0.253 ns | 0.253 ns | 0.304 ns | 0.305 ns | not a target of the grade |

## Release 1.3

This is release 1.3 of the block: the A, B, C and C1 steppings and the 100 MHz grade of commit
`277793d` (RTL frozen at `6e01ed5`; C1's changes are the patches in `eco/c1/`, and the grade needs
none). `make signoff` from a clean checkout of that commit, with an empty build folder and the
locked limits beside it, built the five layouts, signed off A with B and C with C1 side by side and
the grade alone, ran the own checks of all five, wrote their hand-off views and the path report.
All five sign-off runs used the release bars (`--release`, nothing open) and ended in SIGNOFF PASS
with the lock and record checks passing, and every own check and view check passed; the command
ended with exit 0 after 2 h 32 min, with the machine's used memory at 43.6 GB at most. That is run
25 in `runs/`, and the figures in the table above come from it. All five DEFs are the same, byte
for byte, as those of runs 18 (A, B, C, C1) and 23 (the grade), so every figure equals those runs.
Slacks through the SRAMs rest on their typical-only views, so those figures and the power and IR
figures are estimates. Later commits change documents and run records only.

Releases 1.2 (A, B, C and C1, commit `556226a`, run 18), 1.1 (A, B and C, run 16) and 1.0 (A and
B, run 08) stand: their layouts are unchanged. Only the hand-off SPEF files are now written by
OpenROAD's extractor (commit `570b34b`), so the views since release 1.2 differ from release 1.1's
there and in the timing models.

The C stepping is a new clock tree and routing of the same netlist in A's abstract (same outline,
pins, macros and power grid), built by `make layout-c`. It meets both power goals (10.52 mW of
clock power against 11.0, 98.86 mW in all against 100.0) and every own bound of C: the latest
`clk` sink at 3.393 ns at ss against 3.5, macro clock pins within 0.304 ns of their capture
registers against 0.5, 1,158 hold buffers against 2,000, eight cells from the pin to any sink
against ten, scan shift through all eight chains, and equivalence with the RTL. The picture of the
C layout, with its spare cells, is `runs/neckar_ciu_c.png`.


## 100 MHz grade

The 100 MHz grade, level `neckar_ciu_100mhz`, is the same RTL closed at a 10.0 ns clock in the A
stepping's footprint (outline, pins, pin order, macros and power grid), so it drops into the same
chip floorplan. It is synthesized at the new clock and laid out with the A stepping's scripts, with
C's spare cells, and ends with the B stepping's ECO script as its last repair (`make layout-grade`;
specification, section 100 MHz grade). It needs no RTL change. Its first layout (run 22) passed
every sign-off check but the transition of the scan enable nets; with the last repair in place, the
recorded sign-off run of commit `813dcb4` (run 23) ended in SIGNOFF PASS, 30 checks passed, and
every own check of the grade passes, its hand-off views included (34 of 34). Release 1.3 signed it
off at the release bars from a clean checkout (run 25) with the same figures. Its narrowest
path is `det_ready` into the read pointer, +0.050 ns at ss, where on-chip variation on the 5.1 ns
clock tree takes 0.56 ns of the 2.47 ns budget (run 23).

## C1 stepping

C1 is C with one new sticky status bit, `STATUS.OUTPUT_STALL`, which tells system software that
detector back-pressure has held a cell start. It is made in the metal and via layers alone, on 14
of C's spare cells, by `make eco-c1` on C's routed database (`eco/eco_c1.tcl`); the RTL and
testbench changes are patches in `eco/c1/` on copies of the frozen sources. Cells, fill, macros,
pins, outline and met5 are C's, and the masks to make anew are li1, mcon, met1 to met4 and the
vias up to via3. Its recorded sign-off run (run 17, on commit `31529d3`) passed every check that it
ran, 28 of them, with the record written to `runs/signoff.csv`, and run 18 signed it off in full
at the release bars. The routed C1 netlist is proved equal to the patched RTL, every own check of
C1 passes, and C1 meets C's power goals and own bounds (column C1 in the table above). The picture of C1 with the used spares ringed is `runs/neckar_ciu_c1.png`.

No sign-off item is pending (`signoff/pending` is absent). The weaknesses that remain are listed
below.

## Hand-off views

Four revisions and the 100 MHz grade are handed over, all five in release 1.3. The integration notes describe the views, the clock insertion delay, C's spare cells and
the pins.

| revision | built by | views by | folder |
|---|---|---|---|
| A stepping | `make layout` | `make handoff-a` | `build/handoff/A/` |
| B stepping | `make eco` | `make handoff-b` | `build/handoff/B/` |
| C stepping | `make layout-c` | `make handoff-c` | `build/handoff/C/` |
| C1 stepping | `make eco-c1` | `make handoff-c1` | `build/handoff/C1/` |
| 100 MHz grade | `make layout-grade` | `make handoff-grade` | `build/handoff/GRADE/` |

Each folder holds the GDS, the LEF abstract, Liberty and SPEF for ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, the netlist with and without supply pins, the SDC of each mode and the detector pin
order, and `check.txt`, the result of the view check. `make handoff` builds all five. Each SPEF now
comes from OpenROAD's extractor, as sign-off's does (commit `570b34b`).

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `neckar_ciu` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (12 runs) and simulation models of the SRAM macros |
| `constraints/` | SDC by mode: `func`, `shift`, the B stepping's `b_func`, `b_shift`, and the 100 MHz grade's `100mhz_func`, `100mhz_shift` |
| `flow/` | one layout script per stage: floorplan, scan, grid, placement, clock tree, routing, finish; the C stepping's own clock tree, spare cells and settings (`stepping_c.mk` drives them) |
| `eco/` | the B stepping's timing ECO on the routed A database (also the 100 MHz grade's last repair), and the C1 stepping's patches (`eco/c1/`) and metal-only ECO on the routed C database |
| `grade/` | RTL patches of the 100 MHz grade (none needed), applied to a copy by `grade_100mhz.mk` |
| `scripts/` | own checks (floorplan and scan targets, reset X check, scan shift, clock tree, hold buffers, hand-off views), the path report and the pictures |
| `signoff/` | sign-off configurations of the four revisions and the 100 MHz grade, the locked limits, and the pending list while something is open |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, a record of each run that decided something, pictures and report excerpts |
| `tools/` | tool-specific make includes and scripts, with versions and which tool runs each step |

## Building and checking

The tools named in `tools/README.rst` must be installed, with the sky130 PDK in `$PDK_ROOT` and the
sign-off command `signoff`, which is the project's sign-off and is needed for `make ci` and
`make signoff`.

`make ci` is the test command (`.ci/run` calls it). It took 9 min 54 s from a clean clone of
commit `2ad2990` with an empty HOME, 10 steps passed, alone on the machine. It leaves out what takes a
whole layout or sign-off run: routing and the later stages of every level, the B, C and C1
steppings, the grade's coverage and its equivalence check, and the sign-off checks after
placement (timing on extracted wires, power, IR, DRC, LVS). Those run in `make signoff`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check, equivalence of the placed netlist, the early sign-off run; for the 100 MHz grade its lock, design, bench and mutant checks, its flow through placement and its early sign-off run |
| `make layout` | synthesis to GDS of the A stepping in `build/flow/` |
| `make eco` | the B stepping from the routed A database in `build/eco/` |
| `make signoff` | the release run: the four revisions and the grade from a clean checkout, their sign-off runs at the release bars (A with B and C with C1 two at a time where memory allows, the grade alone), the own checks, the hand-off views and the path report |
| `make layout-c` | the C stepping on A's placement in `build/flow_c/` |
| `make own-checks-c` | C's abstract check against A, clock report with C's bounds, hold buffers, scan shift, equivalence |
| `make eco-c1` | the C1 stepping on the routed C database in `build/c1/` (`make c1-source` writes the patched sources, `make synth-c1` synthesizes them) |
| `make own-checks-c1` | C1's abstract check, clock report with C's bounds, hold buffers, scan shift, equivalence with the patched RTL, reset X check, mask list against C |
| `make layout-grade` | the 100 MHz grade: synthesis of its source copy at 10.0 ns, layout with A's scripts, A's pins and C's spare cells, and the last repair, in `build/grade/` |
| `make own-checks-grade` | the grade's floorplan and scan check, abstract check against A, clock report, hold buffers, scan shift, equivalence with its RTL, reset X check |
| `make signoff-grade` | the grade's sign-off run (`signoff/neckar_ciu_100mhz.toml`) |
| `make check-released` | rebuilds A, B, C and C1 and compares their DEFs and the constraints that their layouts read with release 1.2's, byte for byte |
| `make handoff` | the hand-off views of the four revisions and the grade |
| `make paths` | worst paths of each revision, mode and corner, the bank read and accumulator paths, and the endpoints under exceptions |

## Open items and known weaknesses

- The grade's narrowest path, `det_ready` into the read pointer, meets by +0.050 ns at ss. Its
  port reference register is taken with the late derate and the capturing register with the early
  one, on a clock tree 5.1 ns deep, so on-chip variation takes 0.56 ns of the 2.47 ns budget
  although both registers hang on the same leaf (run 23). A tree of C's depth would give back about
  0.2 ns; the grade keeps A's kind of tree, because C's tree and repair missed by 0.866 ns on this
  path at 10.0 ns (run 21). Built on C's tree with the A flow's repair (run 24), the grade read
  +0.113 ns there in the flow, with 477 hold buffers and 2.1 ns less insertion delay, but sign-off
  failed its clock-pin transition at tt (179 ps against 150) on one leaf whose driver is already
  the largest inverter; smaller leaves alone did not cure it in the flow's reading. A span bound on
  the grade's leaves is the next step. Our clock report read that leaf's edge at 155 ps, about 15%
  under sign-off's 179 ps.
- With A's kind of tree the grade draws 16.0 mW of clock power and 115 mW in all on the workload,
  in line with B scaled to 100 MHz and 5 mW above C scaled (run 22).
- The grade's last repair holds its slew check to 0.92 ns because sign-off's extraction read the
  scan enable nets 7% slower than the router's on one layout (run 22); the margin rests on that one
  comparison. Its hold margin is just under zero, so the repair leaves ends that the router's
  timer reads within 0.01 ns of a hold miss; sign-off reads +0.070 ns.
- The grade's constraints keep a 50% waveform, so sign-off times the half-period bank read with a
  5.0 ns low phase. The 0.5 ns allowance for a 4.5 ns low phase is checked by hand against the
  worst bank-read slack (+2.416 ns, run 23).
- Port paths in the flow's own reports count from a reference register that each session picks,
  which need not be sign-off's: on the grade the outputs to `det_*` read +0.231 ns in the flow's
  timer and +0.634 ns in sign-off on the same SPEF (run 22). Internal paths agree.

- C's latest `clk` sink is 3.393 ns at ss against its bound of 3.5 (run 15). Routing moves that
  figure by about 0.1 ns either way (run 15, trials t34 and t35), so a later change of C's tree or
  routing can put it over again; the trim works on placement estimates at 3.50 ns, not on extracted
  wires.
- C's tree is balanced for the staged and active configuration words by a rule that names them
  (`tree(hold_align)` in `flow/settings_c.tcl`); other register groups that load each other through
  short paths get no such alignment and rely on hold repair. The staged words' mean arrival at
  the fast corner rose from 1.263 to 1.303 ns on placement estimates, short of the active groups'
  1.337 ns, where the slow-corner limit stopped it, and 893 functional hold buffers remain (run 15).
- C draws the registers of each ungated leaf half their way towards the leaf before legalization,
  which took 1.1 mW off the clock tree for 0.6 mW more in registers and logic, and moved some cells
  far (195 um at most). Hold buffers rose from 449 to 1,077 (bound 2,000).
- The repair on global routes, which C shares with A, sizes all cells for slack (1,196 upsized in
  run 13); keeping it to failing paths would need a change to A's routing script, which stays as
  released. Power recovery of the logic after the tree stage (run 13, trial t3) resized nothing.
- The new hook of C's tree stage (`tools/hooks/cts_setup_repair.tcl`) is among the files that A's
  and C's routing stages hash, so a build folder from before it rebuilds A's routing. A's routing
  script does not call that hook, and the A DEF of run 16 is the same, byte for byte, as before.
- Release 1.1's hand-off SPEF files came from the router's own extraction, which reads 8% more
  wire capacitance than sign-off's, so the flow's timer read C's interpolator path 0.23 ns under
  sign-off and C's hold at ff 19 ps over it. The views now take OpenROAD's extractor and agree with
  sign-off within 2 ps (run 17); the views of release 1.1 keep the old figures.
- C1's two new flops are plain spare flops on no scan chain, so about 76 stuck-at faults of the
  patch are not covered by the scan test, and `OUTPUT_STALL` may read 1 after a scan test until the
  next core reset (integration notes, section Spare cells).
- The ECO of C1 finds six existing nets of C by their generated names. Each is checked against its
  driver, and the equivalence of C1 with the patched RTL proves what each carries.
- Sign-off's mutant draw on the patched RTL held no mutant of the new lines; 19 hand mutants of the
  new logic all fail the patched bench (run 17). The bench now checks the cycle in which a STATUS
  read first sees `OUTPUT_STALL` (run 19; signed off in run 25), but its set-wins trials still
  assume that a status write takes as many core cycles from its first ring word as a control
  write.
- The power figures of C's trials come from an estimate (`scripts/power_estimate.tcl`) that reads
  the workload activity of an earlier sign-off run; it read 5% above sign-off on run 11's layout.
- The hold repair of the flow pads ends that meet hold narrowly whenever its margin is zero or more
  (run 09). C repairs with a margin just under zero before routing and 0.02 ns on extracted wires;
  A and B keep their released margins.
- The A and B steppings keep the tool's tree: the `clk` tree's insertion delay is 4.59 to 5.11 ns at ss, nearly half the period (integration
  notes, section Clock insertion delay). Every sink sits 15 or 16 cells from the pin, each 0.25 to
  0.4 ns at ss. The tree builder's trunk uses clkbuf_4 to clkbuf_16, and on most of its levels a
  buffer drives one or two others (mean fanout 1.1 to 2.4), because it repeats the wire across the
  3 mm die and delays the ungated branches to match the 204 clock gates and the subtrees of up to
  three levels behind them. Below the trunk, 538 leaf buffers hold the leaf transition target of
  0.2 ns. A later revision could drive the trunk at a fanout of four or more on wider clock wires
  and place the clock gates at the leaf clusters so that no subtree hangs behind them. Sign-off's
  clock-slew bar of 150 ps at tt (119 ps now) leaves little room to relax the leaf target. These
  changes were not tried, and the A tree is released as it is.
- Hold repair inserted 3,929 buffers (2.71% of the cell area): 1,873 on scan shift links, 1,841 on
  functional paths and 215 on both. The repair kept 0.15 ns of margin on estimated wires, and after
  detailed routing the extracted worst hold at ff read 0.040 ns, so the repair on extracted wires
  added 2,218 of them. Sign-off then read +0.147 ns, within 6 ps of the flow's last figure, so a
  smaller margin on extracted wires would likely have needed fewer buffers. That was not tried.
- Three mutants survive the bench (a flop in the FFT's second twiddle, and two in the address
  generator, each left without its reset). Each differs from the design only in the first cycles of
  a reset shorter than the specified minimum, so no specified input shows it; this rests on
  reasoning and on runs, not on a proof. The mutant check passes with 29 of 30 and 18 of 20.
- Sign-off's RTL comparison leaves compare points to 20,000 random cycles: in run 25, 455 of
  37,785 on A, B and the grade, 454 on C and 454 of 37,791 on C1 (in run 18, 586 on A and B, 584 on
  C and 587 on C1; the draw is random). Our own equivalence step proves the placed and the routed A netlists, the B
  netlist and the routed C netlist equal to the RTL, the routed C1 netlist equal to the patched
  RTL and the routed grade netlist equal to the grade's RTL (run 23), with no open compare point, with `scan_en` held at 0, glitches on clocks and resets not
  looked for and the macros compared at their pins (runs 08, 16 and 18).
- The SRAM macros have typical-only timing and power views. Every path through them, and the power
  and IR figures, are estimates; the DRC deck treats the macros as black boxes and did not check
  density.
- Power (104 mW) is an estimate. Sign-off takes the activity of the workload run without cell
  delays, so glitch power is left out, and the macros' share is only what their views state.
- The floorplan check holds each scan chain to the cover of all scan flops and to balanced lengths,
  not to a length of its own, so a loop cut out of a chain is found only by those two lines. The
  hold-buffer count rests on the name prefix of the repair's buffers (run 08).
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
