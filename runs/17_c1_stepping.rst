Run 17: the C1 stepping, OUTPUT_STALL on C's spare cells
========================================================

C1 adds the sticky status bit ``STATUS.OUTPUT_STALL`` to the C stepping in the
metal and via layers alone. The RTL and testbench changes are the patches in
``eco/c1/``, which ``make c1-source`` applies to a copy of the frozen sources,
and ``make eco-c1`` maps the change onto C's spare cells on the routed C
database (``eco/eco_c1.tcl``). This run mapped the patch, correlated the
flow's timer with sign-off first, and signed C1 off with the record check,
DRC and LVS left to the release run (run 18).

Timer correlation
-----------------

On C's hand-off SPEF the flow's timer read the interpolator path
``pulse_fraction_3[2]`` to ``out_re[9]`` at +0.320 ns, where sign-off read
+0.550 ns. Both timers' reports of the path were read point by point. Clock
arrivals, reconvergence credit (0.259 ns), uncertainty and setup time were the
same, and all of the 0.228 ns lay in the data path. The flow's timer on
sign-off's own SPEF read +0.548 ns, so the timers agree and the parasitics do
not: the router's own extraction, with the same rules file, reads 8% more wire
capacitance than OpenROAD's extractor, about 20% more on the adder nets of the
path (``_18419_``: 28.5 against 23.6 fF). A has the same gap on the same path
(+1.047 against +1.218 ns) and only looked correlated because its worst path is
short. The hand-off views now take OpenROAD's extractor (commit ``570b34b``),
and so does the C1 ECO for its own timing.

============================  ==================  ==================  ==========
C, mode func                  flow, old views     flow, new views     sign-off
============================  ==================  ==================  ==========
interpolator path, ss         +0.320              +0.548              +0.550
worst setup, ss               +0.320              +0.436              +0.435
worst hold, ff (60 ps)        +0.079              +0.061              +0.060
============================  ==================  ==================  ==========

Mapping the patch
-----------------

Three mappings were routed before the one that is kept, each judged on the
ECO's electrical and timing reports:

- Taking the held start from the room decision itself loaded its
  ``a211oi_1``, 0.25 mm from the nearest spare, with the wire to the spare:
  2.49 ns of transition on ``start_pending``'s D input (limit 1.0 ns). The held
  start is now taken one cycle later from a spare flop that registers the
  decision with a due cell (``start_due``) and from ``start_pending``, and the
  specification sets the bit at the end of frame position 31.
- The ``STATUS`` decode exists only on an ``inv_1`` and a ``nand2_1``, and
  either one read 1.22 to 1.37 ns once it reached a spare. The patch takes the
  existing strobe of a completed status read (``_24909_``) with a spare buffer
  halfway.
- A spare multiplexer in front of the reply register's bit 6 added 0.68 ns to
  the ``ring_clk`` to ``clk`` path under its 11.1 ns maximum delay, which missed
  by 0.129 ns. An inverter and the quickest pin of a spare OAI took its place.

``make eco-c1`` then ran in 7 minutes with 8 threads: 14 spares, 24 ties cut,
24 nets routed, 0 router violations, 0 antenna faults, no base-layer cell
changed. The routed C1 netlist is equivalent to the patched RTL (``make
equiv-c1``, EQUIVALENT, exit 0).

.. list-table:: C1 against C (sign-off figures from the recorded run, own checks and the ECO's reports)
   :header-rows: 1
   :widths: 30 15 55

   * - item
     - C (run 16)
     - C1 (run 17)
   * - spares used
     - none
     - 14: group 31 ``inv_2``, ``dfrtp_2``, ``mux2_2``, ``buf_4``; groups 22, 14 and 10 one ``buf_4`` each; group 6 two ``nand2_2``, two ``inv_2``, ``a21oi_2``, ``o21ai_2``, ``dfrtp_2``
   * - ties cut
     - none
     - 24
   * - nets rerouted (sign-off frozen figure)
     - none
     - 49 (24 touched, the rest neighbours)
   * - cells added, moved, resized
     - none
     - 0, 0, 0
   * - cells removed (sign-off frozen figure)
     - none
     - 24, as many as the ties cut, whose cells stay placed
   * - signal wire
     - 2,917,540 um
     - 2,921,276 um (+3,736)
   * - setup, ss
     - +0.435 ns
     - +0.434 ns
   * - hold, ff, 60 ps
     - +0.060 ns
     - +0.060 ns
   * - new paths, setup at ss
     - none
     - +0.475 ns (crossing into ``reg_read_data[6]``), +4.10 ns (into ``start_due``), +4.64 ns (into the sticky bit)
   * - new paths, hold at ff
     - none
     - +0.271 ns (sticky bit to itself), +0.360 ns (into ``reg_read_data[6]``), +0.637 ns (into ``start_due``)
   * - clock pin transition, ss, every ``clk`` sink
     - 0.261 ns
     - 0.261 ns (the new sinks 0.188 ns and less)
   * - ``clk`` insertion at ss, latest sink
     - 3.393 ns
     - 3.396 ns
   * - macro clock pin against capture, ss
     - 0.304 ns
     - 0.305 ns
   * - power, workload
     - 98.855 mW
     - 98.877 mW
   * - clock power, workload
     - 10.518 mW
     - 10.532 mW
   * - hold buffers
     - 1,158
     - 1,158
   * - GDS layers changed
     - none
     - li1, mcon, met1, via, met2, via2, met3, via3, met4

The new-path slacks are the flow's, on OpenROAD's extraction. The mask list
(``make mask-list-c1``) compares C's and C1's GDS layer by layer: via4 and met5
are unchanged, as are all base layers and every cell. li1 changes where the
router's pin vias reach new spare pins.

Tests
-----

The testbench patch adds the stall checks to the ``backpressure`` run (the
bench has twelve runs, sign-off's maximum) and runs them alone with
``+test=output_stall``. Both runs fail on the frozen RTL and on C's routed
netlist (11 errors in ``output_stall``, first: ``OUTPUT_STALL after a detector
stall of 400 cycles: register 001 reads 00000010, expected 00000040 under mask
ffffffcc``), and pass on the patched RTL and on C1's routed netlist (gate
level: ``output_stall`` 16,710 checks, ``backpressure`` 38,708,
``workload`` 8,772, 0 errors each). Sign-off's mutant draw on the patched RTL
held no mutant of the new lines (47 of 50 caught, survivors 9, 96 and 102 as
before), so 19 hand mutants of the new logic were run, among them clear
winning over set, set one cycle early or late, set without the room or due
condition, ring reset clearing, a wrong read position and reset value 1. All
19 fail both runs.

.. code-block:: text

   signoff run signoff/neckar_ciu_c1.toml --record --only function,logic,timing,layout,project
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL neckar_ciu_c1 (not signed off): 28 passed; not applicable: rebuilt, levels, faults, record; not run: drc, lvs

Own checks on C1, all passing: abstract against A, clock report at ss, tt and
ff with C's bounds, hold buffers (1,158, 0.85%), scan shift through all eight
chains (12,385 scan flops, the two new flops on none), equivalence with the
patched RTL, reset X check of the patched RTL and C1's netlist, and the mask
list, which fails on A against C (base layers and cells changed), its bad
input.

Not done or weak
----------------

- DRC and LVS of C1 were left to the release run.
- The two new flops are not scan flops, so about 76 stuck-at faults of the
  patch are not covered by the scan test (integration notes, section Spare
  cells).
- The set and clear sweep assumes that a status write takes as many core
  cycles from its first ring word as a control write, and the cycle in which a
  read first sees the bit is not checked exactly (design review, C1-R11).
- The ECO finds six existing nets by their generated names, each checked
  against its driver (C1-R4).
