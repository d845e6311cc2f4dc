Run 10: sign-off of the C stepping
==================================

Run 11 replaces this layout by a new tree.

The C layout that was handed over here: the flow of commit ``9c6f08c``, built with
``make layout-c`` in the work tree, signed off with ``signoff run
signoff/neckar_ciu_c.toml --record`` from 20:41 to 21:18 UTC on 2026-12-23
(37 minutes). It is run 09's trial c10 with a tie cell for each spare input.

Verdict
-------

::

   PASS  frozen       6 of 6 items passed          (ports, logic except the spares, pins, pin order, outline)
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed        slew/func/tt_025C_1v80: 137.5 ps (at most 150)
                                                   port_skew/func/ss_100C_1v60/clk: 0.40148 ns (at most 0.5)
   PASS  routing      6 of 6 items passed
   FAIL  goals        3 of 5 items passed
           fail clock_power_mw: 16.342 (at most 11)
           fail power_mw: 105.23 (at most 100)
   figures: cell_area_um2=6.2148e+05 wire_length_um=2.9077e+06 power_mw=105.23 setup_slack_ns=0.692 hold_slack_ns=0.067277
   SIGNOFF FAIL neckar_ciu_c (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

Every check but the goals passed, DRC and LVS among them. The run wrote C's
rows in ``runs/signoff.csv``. Both goal misses and the own insertion bound are
listed in ``signoff/pending``, so the next run reads SIGNOFF OPEN at the working
bars and fails at ``--release``.

Own checks
----------

``make -k own-checks-c`` on the same database:

.. table:: Own checks of the C layout

   ==========================  =========================================================  =======
   check                       result                                                     verdict
   ==========================  =========================================================  =======
   abstract against A          macros 9/9, pins 159/159, grid 70,241 and 72,782 shapes,   PASS
                               all the same
   clock report, ss            ``clk`` 2.912 / 3.290 / 3.647 ns, 7 to 8 cells, bound 3.5  FAIL
   clock report, tt and ff     edges 132 ps at tt, macros within 0.198 / 0.125 ns         PASS
   hold buffers                1,271 cells, 0.82% of the cell area, bound 2,000           PASS
   scan shift                  8 chains (7 of 1,746 flops, one of 163), no mismatch       PASS
   equivalence with the RTL    EQUIVALENT (exit 0), 72 spare flops unpaired               PASS
   hand-off views              ``make handoff-c``: 34 passed, 0 failed                    PASS
   ==========================  =========================================================  =======

The equivalence run lets off 157 candidate cells that only load a net. They are
the 157 antenna diodes (``diode_2``, one input pin and no output) of the C
layout. The 170 cells let off in the runs of A and B are their 170 antenna
diodes, counted the same way in their routed netlists. The 494,209 instances
dropped from the candidate are its 54,437 taps and 439,772 fillers.

New checks on bad inputs
------------------------

The abstract check (``scripts/abstract_check.py``) passed A's DEF against
itself and against B's, and failed each of five copies of A's DEF with one
planted change, on the line of the group that changed::

   macro moved one site     macros: 9 in reference, 9 in layout, 1 difference
                              u_bank_b1.u_macro: FIXED (825240 67260) N -> FIXED (825700 67260) N
   macro flipped            u_table.u_macro: (81880 569300) N -> (81880 569300) FN
   strap shifted            grid VPWR: ... 2 differences (missing / extra ROUTED met4 1600 ... STRIPE)
   strap removed            grid VPWR: 70241 in reference, 70240 in layout, 1 difference
   pin moved                det_valid: at (3076080 1186940) N -> at (3076080 1187620) N

A truncated DEF, one without special nets, a missing file and an empty file
failed as unreadable. The clock report's insertion bound failed on the C layout
itself (above), and the hold-buffer count bound on trials c2, c4, c5, c6 and c8 (run 09).
The count of spare flops with their clock tied low was not given a bad input.

Against the B stepping
----------------------

.. table:: B (run 08) against C (run 10), sign-off figures unless named

   ===============================================  ======================  ======================
   figure                                           B stepping              C stepping
   ===============================================  ======================  ======================
   total power, workload, tt (mW)                   104.20                  105.23
   clock power (mW)                                 15.49                   16.34
   registers (mW)                                   25.88                   25.82
   logic (mW)                                       16.19                   16.43
   macros (mW)                                      46.64                   46.64
   clock buffers (cells of these masters outside    clkbuf_4 1,849,         clkbuf_4 120,
   the repairs' names)                              clkbuf_8 828,           clkbuf_8 487,
                                                    clkbuf_16 334           clkbuf_16 1,088,
                                                                            clkinv_4 to 16 36
   clock gates                                      204, 139 ``sdlclkp_1``  204, 163 ``sdlclkp_4``
   ``clk`` insertion at ss, min / mean / max (ns)   4.593 / 4.898 / 5.108   2.912 / 3.290 / 3.647
   ``clk`` insertion at tt (ns)                     2.507 / 2.679 / 2.794   1.626 / 1.824 / 2.036
   ``clk`` insertion at ff (ns)                     1.656 / 1.780 / 1.858   1.090 / 1.217 / 1.355
   cells from the pin to a sink                     15 to 16                7 to 8
   spread of all ``clk`` sinks, ss / ff (ns)        0.515 / 0.202           0.735 / 0.265
   port registers from the mean, ss (ns)            0.253                   0.401
   clock edge at tt (ps)                            119                     138
   hold buffers (own check)                         3,929 (2.71%)           1,271 (0.82%)
   setup slack, ss (ns)                             +0.643                  +0.692
   hold slack, ff, 60 ps (ns)                       +0.118                  +0.067
   shift setup, ss (ns)                             +10.848                 +10.979
   cell area (um2)                                  606,961                 621,480
   wire length (um)                                 2,851,267               2,907,693
   IR drop                                          0.38%                   0.39%
   ===============================================  ======================  ======================

The B figures of the clock report are those of run 08's release build. C's cell
area holds the 468 spares and their 1,008 tie cells.

What it means
-------------

The tree of our own meets the depth target by far and brings the hold buffers
under a third of B's, with more setup slack. It misses both power targets and
the insertion target. Its clock power is higher than B's: 1,088 ``clkbuf_16``
cells take 13.7 mW, most of them leaves that hold the 150 ps edge bar at tt on
groups of about ten registers spread over a gated group's area. The insertion
delay comes within 0.15 ns of the bound at ss. Run 09 gives the trials and
their figures.

Not run: a whole ``make signoff`` with the three revisions from a clean
checkout. It would end at C's sign-off, which fails at ``--release`` while the
power targets are missed. The C layout was not checked for power on a workload
other than the bench's.
