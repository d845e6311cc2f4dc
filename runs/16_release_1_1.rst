Run 16: release 1.1, one make signoff of A, B and C from a clean checkout
=========================================================================

This run is release 1.1 of the block. Commit ``47e5041`` (the C flow of
commit ``6218281`` and its records) was cloned into an empty folder beside the
locked limits, with the build folder a link to an empty folder, and ``make
signoff`` ran as one command from 14:56 UTC on 2026-12-24. It rebuilt the A
layout, signed it off, made the B stepping by the ECO and signed it off, built
the C layout on A's placement and signed it off, all three with the release
bars (``signoff run ... --release``), then ran the own checks of the three
revisions, wrote the hand-off views of all three and the path report.

::

   PASS  lock         3 of 3 items passed, 3 s
   PASS  drc          3 of 3 items passed, 3676 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS neckar_ciu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   PASS  lock         2 of 2 items passed, 3 s
   PASS  drc          3 of 3 items passed, 3853 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS neckar_ciu_b: 31 passed; not applicable: rebuilt, levels, faults
   ...
   PASS  lock         2 of 2 items passed, 3 s
   PASS  frozen       6 of 6 items passed, 617 s
   PASS  drc          3 of 3 items passed, 3908 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS neckar_ciu_c: 31 passed; not applicable: rebuilt, levels, faults
   ...
   make signoff exit 0 after 13,996 s (18:49:44 UTC)

.. table:: Steps of the run (UTC), from the build folder's file times and the log

   ======================================================  ========  ========
   step                                                    start     minutes
   ======================================================  ========  ========
   synthesis, A layout to GDS and IR (``make layout``)     14:56     5
   sign-off of the A stepping, ``--release``               15:01     61
   ECO and its GDS (``make eco``)                          16:02     9
   sign-off of the B stepping, ``--release``               16:11     64
   C layout on A's placement (``make layout-c``)           17:15     9
   sign-off of the C stepping, ``--release``               17:24     65
   own checks of A, B and C                                18:29     9
   hand-off views of the three revisions                   18:38     6
   path report of A and B                                  18:44     6
   ======================================================  ========  ========

Each sign-off run spent about an hour, most of it in DRC (3,676, 3,853 and
3,908 s). Unlike run 12, the clone stood beside the locked limits, so the lock
check ran in all three sign-off runs and passed (0 of 66 locked files missing
or changed in C's run).

The same layouts
----------------

The layouts repeat exactly at the fixed thread counts. The A DEF of this run
is the same, byte for byte, as the work tree's and run 12's (MD5
``c6d43f6b...``), so the hook file that the C stepping added to the inputs of
A's routing stage changed nothing in A. The B DEF is the same as run 12's
(``36097d02...``). The C DEF is the same as the DEF of
run 15's second layout (MD5 ``236d5b40...``), which the README and the
integration notes describe.

Sign-off figures
----------------

The record check compared 18 figures of A, 19 of B and 18 of C with
``runs/signoff.csv`` and passed: the A and B figures are release 1.0's (run
08), the C figures run 15's. C's goals passed: clock power 10.518 mW (at most
11), power 98.855 mW (at most 100), die area inside the locked bounds and 2,048
cycles per hypothesis.

.. table:: Sign-off figures of run 16, with the runs that recorded them

   ==========================  ============  ============  ============
   figure                      A (run 08)    B (run 08)    C (run 15)
   ==========================  ============  ============  ============
   setup slack, ss (ns)        +0.643        +0.643        +0.435
   hold slack, ff (ns)         +0.147        +0.118        +0.060
   hold uncertainty (ps)       40            60            60
   cell area (um2)             606,828       606,961       591,120
   wire length (um)            2,850,827     2,851,267     2,917,542
   power, workload, tt (mW)    104.19        104.20        98.85
   clock power (mW)                                        10.52
   IR drop                     0.38%         0.38%         0.35%
   clock slew, tt (ps)         119           119           138
   ``clk`` port skew, ss (ns)  0.253         0.253         0.352
   DRC markers                 0             0             0
   verdict                     PASS          PASS          PASS
   ==========================  ============  ============  ============

Every figure of each column equals the run that the column names.

Own checks
----------

Every own check passed on the three revisions:

.. table:: Own checks of run 16

   ================================  ==================================================  =======
   check                             result                                              verdict
   ================================  ==================================================  =======
   floorplan and scan targets        8 chains, 12,385 of 12,385 scan flops, core         PASS
                                     chains of 1,746, ring chain of 163
   reset X check, RTL and netlist    0 misses                                            PASS
   scan shift, A, B and C            every chain, 0 mismatches                           PASS
   clock report, A and B             ``clk`` 4.593 / 4.898 / 5.108 ns at ss, as in       PASS
                                     run 08
   hold buffers, A and B             2.71% of the cell area                              PASS
   equivalence, routed A and B       EQUIVALENT (exit 0), 170 cells let off each         PASS
   abstract of C against A           units, die area, 159 pins, 9 macros, grid the same  PASS
   clock report, C, ss / tt / ff     ``clk`` max 3.393 / 1.903 / 1.290 ns, bound 3.5   PASS
                                     at ss; 7 to 8 cells; macro clock pins within
                                     0.304 ns of their capture registers at ss
   hold buffers, C                   1,158 cells, 0.85% of the cell area, bound 2,000    PASS
   equivalence, routed C             EQUIVALENT (exit 0), 217 cells let off (the 217     PASS
                                     antenna diodes, as in run 15)
   hand-off views, A, B and C        view check 34 of 34 items on each revision          PASS
   ================================  ==================================================  =======

Path report of C, after the release run
---------------------------------------

``make paths`` at ``47e5041`` reported A and B only; C had no rule there. Commit
``c3d35e6`` adds ``paths-c`` (B's SDC, as C's layout uses it), and ``make
paths-c`` then ran in the same clone on the release build (2.5 minutes, exit
0). It reads the hand-off SPEF with the flow's timer, not sign-off's
extraction:

.. table:: Worst paths of C on its hand-off views (``make paths-c``)

   ==========================================  ==================================================  ========
   group                                       path                                                slack
   ==========================================  ==================================================  ========
   setup, func, ss, ``clk`` to ``clk``         ``u_lane0.u_interpolator.pulse_fraction_3[2]`` to   +0.320
                                               ``out_re[9]``
   setup, func, ss, ``ring_clk`` to ``clk``    ``u_ring.u_requester.cross_address[7]`` to          +0.603
                                               ``u_config.reg_read_data[7]``
   recovery, func, ss                          ``u_core_reset.stage2`` to a staged word            +2.113
   bank read, ``dout1`` to its capture         ``u_bank_a1`` to ``u_fabric.g_capture[1]``          +3.116
   accumulators, range / slow / phase          ``u_address``                                       +1.871 /
                                                                                                   +1.700 /
                                                                                                   +1.089
   hold, func and shift, ff, 60 ps             staged to active configuration word, group 3        +0.079
   setup, shift, ss                            ``ring_in_data[14]`` to the ring parser             +9.740
   ==========================================  ==================================================  ========

Sign-off reads the worst setup path of C as +0.435 ns (the ``det_ready``
input) and its worst hold as +0.060 ns; the flow's timer on the hand-off SPEF
reads a register path of the interpolator 0.115 ns lower and the worst hold
0.019 ns higher. Sign-off's own table of endpoint slacks (its timing folder)
gives that interpolator endpoint +0.550 ns, so on that one path the two timers
differ by 0.230 ns; in the flow's report the launch and capture clock arrivals
(2.679 and 2.426 ns with the 5% derates) cancel against 0.255 ns of
reconvergence credit, and about 10 ns of the path is data cells (four full
adders of 0.8 to 1.2 ns). The same endpoint reads +1.218 ns in A's sign-off,
so C's placement (its registers drawn towards their leaves) lengthened it. The route-stage figures of run 15's trials showed the same
setup gap (the flow about 0.1 ns under sign-off). So a timer reading C's
hand-off SPEF sees about 0.1 ns less setup margin than the sign-off run shows;
on A, the path report and sign-off gave the same +0.643 ns (run 08). The cause
was not looked into.

Sign-off's RTL comparison passed in all three runs and left, by its notes,
455 of 37,785 compare points to random cycles on A, 586 on B and 454 on C.

What it means
-------------

One ``make signoff`` from a clean checkout of ``47e5041`` signed off A, B and
C at the release bars, with the lock check applied, and every own check and
view check passed. This is release 1.1: A and B as in release 1.0, and C, the
new clock tree and routing of the same netlist in A's abstract, with the
figures of run 15's second layout. Paths through the SRAMs rest on their
typical-only views, so those slacks, the power and the IR figures are
estimates, as before.
