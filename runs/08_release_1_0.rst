Run 08: release 1.0, one make signoff from a clean checkout
===========================================================

This run is release 1.0 of the block. We cloned commit ``4a967ef`` into an empty folder, with
the build folder a link to an empty folder, and ran ``make signoff`` as one command. It rebuilt
and signed off both revisions at the release bars (``signoff run ... --release``, under which
nothing may be open), then ran the own checks, wrote the hand-off views and the path report. The
command ended with exit 0 after 3,413 s (57 minutes), from 12:38 to 13:35 UTC on 2026-12-23.

::

   PASS  drc          3 of 3 items passed, 1404 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS neckar_ciu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS neckar_ciu_b: 31 passed; not applicable: rebuilt, levels, faults
   ...
   make signoff exit 0 after 3413 s

.. table:: Steps of the run (UTC)

   ======================================================  ========  ========
   step                                                    start     minutes
   ======================================================  ========  ========
   synthesis, layout to GDS and IR (``make layout``)       12:38:13  2
   sign-off of the A stepping, ``--release``               12:40:05  23
   ECO and its GDS (``make eco``)                          13:03:35  3
   sign-off of the B stepping, ``--release``               13:06:15  23
   own checks                                              13:29:34  2
   hand-off views of both revisions                        13:31:22  2
   path report                                             13:33:03  2
   ======================================================  ========  ========

Against runs 05 and 06
----------------------

Runs 05 and 06 signed off the two revisions at the working bars, the steps run one by one in the
work tree. This run rebuilt the same design from the committed files. The layout and the ECO
repeat exactly at the fixed thread counts, so every figure is the same.

.. table:: Sign-off figures, runs 05 and 06 against run 08

   ==========================  ============  ============  ============  ============
   figure                      A, run 05     A, run 08     B, run 06     B, run 08
   ==========================  ============  ============  ============  ============
   setup slack, ss (ns)        +0.643        +0.643        +0.643        +0.643
   hold slack, ff (ns)         +0.147        +0.147        +0.118        +0.118
   shift setup, ss (ns)        +10.854       +10.854       +10.848       +10.848
   cell area (um2)             606,828       606,828       606,961       606,961
   wire length (um)            2,850,827     2,850,827     2,851,267     2,851,267
   power (mW)                  104.19        104.19        104.20        104.20
   IR drop                     0.38%         0.38%         0.38%         0.38%
   clock slew, tt (ps)         119           119           119           119
   ECO share of instances                                  0.075%        0.075%
   DRC markers                 0             0             0             0
   ==========================  ============  ============  ============  ============

The record check compared 18 figures of the A stepping and 19 of the B stepping with
``runs/signoff.csv`` and passed. The only new bars of this run are those of ``--release`` and the
outline goal of the locked limits (die area 6,761,365 um2, within 6,761,000 to 6,761,800).

Own checks
----------

Every own check passed on both revisions: the floorplan and scan targets, the four-state reset
check on the RTL and the synthesized netlist, the scan shift through all eight chains of each
revision, the clock report at each corner, the hold-buffer share, the equivalence of the routed A
and the B netlists with the RTL, and the view check (34 of 34 on each revision).

::

   0 misses
   xcheck: PASS
   xcheck: PASS
   scan flops 12385, on chains 12385
   scan: PASS                      (A, chains 0 to 6 of 1,746 flops, chain 7 of 163)
   scan: PASS                      (B)
   clock-report: PASS              (A, ss, tt and ff)
   hold-buffers: PASS              (A, 2.71 %, limit 8.0 %)
   clock-report: PASS              (B, ss, tt and ff)
   hold-buffers: PASS              (B, 2.71 %)
   Verdict: EQUIVALENT (exit 0)    (routed A netlist)
   Verdict: EQUIVALENT (exit 0)    (B netlist)
   34 passed, 0 failed             (views of A)
   34 passed, 0 failed             (views of B)

Each own check given a bad input
--------------------------------

Each own check was given a faulty input once, in copies of its inputs, to see that it fails on the
fault put in (commit ``426a091``, same design). Exit 2 is that of make where the script or
simulation inside it exited 1.

.. table:: Own checks on bad inputs

   ===============  =====================================================  ===========================================================  ====
   check            bad input                                              failing line                                                 exit
   ===============  =====================================================  ===========================================================  ====
   floorplan        det_data[5] moved to the west edge in a DEF copy       ``MISS pin_sides {det_data[5]:west}``                        1
   floorplan        SCD nets of two flops of chain 0 swapped               ``MISS chain_cover 12375 of 12385 scan flops in chains``     1
   reset check      det_valid's reset branch emptied (RTL copy)            ``xcheck: 211.1 ns: det_valid is x``                         2
   reset check      RESET_B of ``u_plane.full[0]`` tied high (netlist)     ``xcheck: 1407.0 ns: ring_out_data is 00X1``                 2
   scan shift       SCD nets of two flops of chain 0 swapped (odb copy)    ``10 scan flops are on no chain``                            2
   scan shift       SCD nets swapped between chains 0 and 1                ``chain 0: ends at scan_out[1]``                             2
   scan shift       one flop's SCE moved to a tie-low net                  ``scan: chain 0 length 1746: 256 mismatches``                2
   clock report     one register's CLK moved to a tie-low net, rerouted    ``1 register clock pins hang on neither tree``               2
   clock report     macro to capture skew bound set to 0.1 ns              ``worst skew ... 0.253 ns (bound 0.10)``                     2
   hold buffers     share bar set to 2.0%                                  ``hold-buffers: FAIL, 2.71 % over 2.0 %``                    2
   view check       det_valid removed from the tt Liberty                  ``FAIL lib tt_025C_1v80 ports: 156 of 157``                  1
   view check       LEF pin det_data[5] moved to the west edge             ``FAIL lef signal pins on their edge and layer``             1
   view check       ff Liberty replaced by the ss one                      ``FAIL lib ff_n40C_1v95 conditions: 1.6 V, 100.0 C``         1
   view check       ss Liberty relabelled as ff                            ``FAIL lib clock-to-output falls from ss to tt to ff``       1
   ===============  =====================================================  ===========================================================  ====

The reset check at first accepted a real fault. With det_valid's register moved to a process
without any reset, it still passed, because the testbench held ``det_ready`` high from time zero
and the first clock edge inside the reset loaded a known 0. The same held for ``pc_ready`` with
its reset removed. The testbench now holds ``det_ready`` low through the resets and for 100 core
cycles after them, and checks from the third edge inside each reset that ``pc_ready``,
``det_valid`` and ``ring_out_valid`` are 0 (commit ``35000e3``). Both faults now fail::

   xcheck: 33.3 ns: det_valid in reset is x
   xcheck: 33.3 ns: pc_ready in reset is x

Left without a bad input of its own: the hold-buffer count (it rests on the ``hold`` name prefix
of the repair's buffers), the clock report's transition and port-skew bounds, and the netlist,
SPEF and SDC parts of the view check. The floorplan check has no length of its own for each
chain, so a loop cut out of a chain shows only in the cover and balance lines.

Worst paths
-----------

The worst paths of sign-off, from its report of each revision:

.. table:: Worst setup path of each mode at ss and worst hold path at ff (sign-off)

   ====  =====  =========  ==============================  ========================================  ========
   rev.  mode   check      startpoint                      endpoint                                  slack
   ====  =====  =========  ==============================  ========================================  ========
   A     func   setup, ss  ``det_ready``                   ``u_queue.read_row[32]`` D                +0.643
   A     shift  setup, ss  ``ring_in_data[0]``             ``u_ring.u_reply.ring_out_data[0]`` D     +10.854
   A     func   hold, ff   ``u_queue.g_row[4].row_word``   ``u_queue.g_row[5].row_word[24]`` SCD     +0.147
                           ``[24]``
   A     shift  hold, ff   same as func                    same as func                              +0.147
   B     func   setup, ss  ``det_ready``                   ``u_queue.read_row[32]`` D                +0.643
   B     shift  setup, ss  ``ring_in_data[0]``             ``u_ring.u_reply.ring_out_data[0]`` D     +10.848
   B     func   hold, ff   ``pc_data[30]``                 ``u_input.transfer_data[30]`` D           +0.118
   B     shift  hold, ff   same as func                    same as func                              +0.118
   ====  =====  =========  ==============================  ========================================  ========

The worst setup path is the detector's ready, which gets 3.58 ns after its 7.2 ns of input delay
(specification, section Budgets). A few lines of sign-off's report, with the clock tree left out::

                              7.2000   12.3502 ^ input external delay
     1    5.9938    0.0673    0.0468   12.3970 ^ det_ready (in)
     1   14.2040    0.0663    0.1833   12.5802 ^ input4677/X (sky130_fd_sc_hd__buf_6)
    15  100.9062    0.3151    0.3204   13.3091 ^ _27289_/Y (sky130_fd_sc_hd__inv_6)
    10   89.4702    0.1747    0.3890   13.6981 ^ rebuffer3916/X (sky130_fd_sc_hd__buf_12)
     1    2.4843    0.1374    0.1965   13.8946 v _29198_/Y (sky130_fd_sc_hd__o22ai_1)
                    0.1374    0.0001   13.8947 v u_queue.read_row[32]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                       14.5372   data required time
                                        0.6425   slack (MET)

The B stepping's worst hold is a pulse-compressor input. Its input delay counts from the register
at the mean clock arrival (1.72 ns at ff), and one hold buffer stands before the capture flop::

                              0.0000    1.7196 ^ input external delay
     1   49.7371    0.1836    0.1603    1.8920 ^ input4701/X (sky130_fd_sc_hd__buf_2)
     1    2.1279    0.0220    0.0889    1.9809 ^ hold6721/X (sky130_fd_sc_hd__buf_2)
                              0.0600    1.9007   clock uncertainty
                                        1.8629   data required time
                                        0.1181   slack (MET)

The path report (``make paths``, rerun on this run's build folder at commit ``65dd7cc``, which
reads the constraints again on the extracted wires) times each revision, mode and corner in a
session of its own on the hand-off parasitics. Its worst slacks come within 8 ps of sign-off's
(setup +0.637 ns, hold +0.153 ns on A and +0.126 ns on B), though for A's hold it names another
endpoint of nearly the same slack. It also gives the paths that the specification budgets:

.. table:: Budgeted paths at ss, mode func (path report)

   =========================================================  ==========  ==========
   path                                                       A           B
   =========================================================  ==========  ==========
   bank read, ``u_bank_a0`` dout1 to ``u_fabric.g_capture``    +3.150      +3.149
   range accumulator ``u_address.range_position``             +1.766      +1.766
   slow-time accumulator ``u_address.slow_position``          +1.509      +1.509
   phase accumulator ``u_address.phase``                      +1.015      +1.025
   =========================================================  ==========  ==========

The bank read path has half a period. The specification (section Budgets) leaves 4.19 ns for the
wire to the capture flop and the clock skew, with 0.58 ns for the macro and 0.45 ns of setup. On
the worst path the macro clock arrives 0.413 ns after the capture flop's, less 0.212 ns of common
path pessimism given back, and the wire with its three cells takes 0.989 ns. That uses 1.19 ns of
the 4.19, a margin of 3.00 ns. The macro (0.478 ns) and the setup (0.409 ns) come in under their
budgets, which makes the slack 3.150 ns.

Excepted endpoints
------------------

Sign-off counts 9,482 excepted endpoints of 55,503 timed ones. The path report counts 29,992
timed endpoints in mode func and 25,511 in mode shift, 55,503 together, and under the exceptions
4,741 endpoints. Each of them is under two exceptions, a ``set_max_delay`` for setup and a
``set_false_path -hold``, which makes 9,482 pairs of endpoint and exception.

.. table:: Endpoints under exceptions

   ==============================================  ======  ======  ==========================================
   exception pair                                    func   shift  endpoints
   ==============================================  ======  ======  ==========================================
   ``ring_clk`` to ``clk``, one core period         2,333   2,333  2,201 D pins (2,176 of the staged
                                                                   configuration words, the rest the table's
                                                                   write address and data, the register read
                                                                   data, scale, hypotheses, the address
                                                                   generator's next steps and the control
                                                                   flags) and 132 clock gate enables
   ``clk`` to ``ring_clk``, one ring period            37      36  D pins of the ring's result data and code
                                                                   (34) and of the first synchronizer stages,
                                                                   the core reset's only in func
   ``rst_n`` and ``ring_rst_n``, one period             2       0  D pins of the first synchronizer flops
   ==============================================  ======  ======  ==========================================

Case analysis is not among them. In mode func, ``scan_en`` at 0 leaves the 12,589 scan enable
pins (SCE) without a timed path, and in mode shift the constants on ``scan_en``, ``test_mode`` and
both resets switch off 4,479 endpoints (4,454 RESET_B, 6 SET_B, 18 macro pins and one D pin).

Hold buffers
------------

The layout carries 3,929 hold buffers, 2.71% of the standard-cell area, 3,195 of them clkbuf_1.
By the pins that their chains end on, 1,873 delay scan shift links (SCD and SCE), 1,841
functional paths and 215 both. The timer keeps the hold checks of the scan data pins in mode func
(``scan_en`` at 0 does not switch them off), so the flow repairs the shift links between
neighbouring flops along with the functional paths.

.. table:: Hold at ff by stage (flow's timer, mode func, A stepping)

   ============================  ===========  ================  ==================================
   stage                         hold before  buffers inserted  hold after
   ============================  ===========  ================  ==================================
   clock tree, placement wires   -0.055 ns    1,300             0.150 ns (margin 0.15)
   global route, its estimates   0.073 ns     24 + 387          0.150 ns (margin 0.15)
   detailed route, extracted     0.040 ns     2,218             0.152 ns (margin 0.1)
   sign-off, its own extraction                                 0.147 ns
   ============================  ===========  ================  ==================================

So the margin of 0.15 ns on estimated wires covered the step from placement to global-route
estimates (0.077 ns on the worst endpoint) and from those to the extracted wires after detailed
routing (0.110 ns). The last repair, on extracted wires, added more than half of the buffers.
Sign-off then read 5 ps less than the flow's last figure, so the margin of 0.1 ns on extracted
wires is far more than the difference between the router's timer and sign-off at ff. It also
carried the B stepping's extra 20 ps of uncertainty without a hold repair of its own. The A layout
is not changed.

Clock insertion delay
---------------------

The clock report now runs one session for each corner, with that corner's Liberty and extraction
rules, and gives the insertion delay to every sink and the depth of the tree. Before, both corners
were loaded into one session on the slow extraction, which left the ff figures about 0.13 ns high.
The integration notes give the table. A first version that extracted in the session without
writing and reading back a SPEF read the arrivals a third low (3.31 against 4.90 ns mean at ss), so
the report now writes the SPEF and reads it back, as the flow does.

::

   clock     corner         sinks      min     mean      max  levels
   clk       ss_100C_1v60   12240    4.593    4.898    5.108  15 to 16
   clk       tt_025C_1v80   12240    2.507    2.679    2.794  15 to 16
   clk       ff_n40C_1v95   12240    1.656    1.780    1.858  15 to 16
   ring_clk  ss_100C_1v60     163    1.596    1.641    1.659   5 to  5
   ring_clk  tt_025C_1v80     163    0.884    0.915    0.924   5 to  5
   ring_clk  ff_n40C_1v95     163    0.594    0.618    0.623   5 to  5

The B stepping's report gives the same figures. The worst skew between a macro clock pin and its
capture registers is 0.253 ns at ss (bound 0.5).

Equivalence
-----------

Sign-off's RTL comparison again left 455 of 37,785 compare points to 20,000 random cycles. The
flow's own equivalence step proves the placed netlist (in CI), the routed A netlist and the B
netlist equal to the RTL, each with verdict EQUIVALENT, exit 0 and no open compare point, with
``scan_en`` held at 0, glitches on clocks and resets not looked for and the nine macros compared at
their pins.

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register
   by register, assuming inputs held at constants: scan_en=0; control_rule: off (glitches on
   clocks and resets are not looked for); boxes, compared at their pins alone: 9

What was not checked
--------------------

The SRAM paths, power and IR figures rest on typical-only views and stay estimates. The first
attempt at this run, at commit ``426a091``, was stopped by hand in the A stepping's DRC after
every other A check had passed at the release bars, so that the changed checks above could run in
the release itself.
