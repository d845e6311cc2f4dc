Run 06: B stepping ECO
======================

This run takes the routed A database to the B stepping with ``make eco`` (``eco/eco_b.tcl``): 60
ps of hold uncertainty at both corners and 1.0 ns of maximum transition. The A database had
48,201 instances without taps and fillers. Under the B constraints the router's timer found 111
pins over 1.0 ns and no hold miss, since hold at ff keeps 0.133 ns of slack against the larger
uncertainty. The ECO touched 36 instances, 0.07% against the cap of 3%.

::

   round 1: 54 nets of new and resized cells to route again
   round 2: 0 nets of new and resized cells to route again
   slew round 1: 4 nets over the limit
   slew round 2: 0 nets over the limit
   antenna round 1: 0 pins over the limit
   touched        36, 0.07 % (cap 3 %, 1446 instances)

Slew as sign-off reads it
-------------------------

The first version of the stage ended with its two repair rounds. On the A database of an earlier
run, its own timing of the extracted B layout showed no slew over 1.0 ns, but sign-off failed
electrical on three pins:

::

   fail slew/func/ss_100C_1v60: 3 pins over; worst _26461_/B 1.042 ns (at most 1), _26460_/B 1.036 ns (at most 1)

These are loads of one net, on which a buf_8 drives six nand2 gates spread over 1.9 mm (0.25 pF).
The router's timer reads 0.65 ns at ``_26461_/B``, and OpenROAD reads 1.08 ns from the very same
SPEF. The two extractions agree on the net's capacitance within 5% (0.242 pF against 0.254 pF), so
the difference lies in how the timers turn a long RC wire into a far-end slew. A slew margin wide
enough to cover that would have touched far more nets than the few that fail.

The stage now checks slew with OpenROAD (``eco/slew_check.tcl``) in both modes on its extracted
layout, and every net that it names gets a buf_8 halfway between its driver and the failing
loads. On this database the check named four nets in its first round, all of them branches of
the ``scan_en`` tree. The worst pins were the scan enables of the output queue's registers at
1.14 ns. The second round found none. On the database before, the same check had named two
``scan_en`` branches and one of ``test_mode``, with a buffer output at 1.21 ns.

The same stage also ran on an earlier A database that still had 15 antenna faults by sign-off's
LEFs. Its antenna rounds protected them with 39 cells (diodes, and buffers at two table pins),
and the second round found none. On the present A database the first round finds nothing.

Sign-off
--------

Sign-off ran frozen, equiv, structure, crossings, placement, routing, antenna, slack,
electrical, clocks, sdc, constrained, exceptions and goals on the B layout, and all but goals
passed. Goals could not find the bench's cycles per hypothesis, which only a run with the bench
measures. The ECO's own goal was met.

::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   slew/func/ss_100C_1v60: 0 pins over; worst u_bank_a3.u_macro/addr1[2] 0.9602 ns (at most 1)
   figures: setup_slack_ns=0.64253 hold_slack_ns=0.11808 eco_cell_share=0.00074701
   cells_added 24, cells_resized 12, cells_moved 2, cells_removed 0, nets_rerouted 72

The two moved cells are resized ones. ``make eco-hold-buffers`` and ``make eco-clock-report``
pass on the B database (2.71% of the cell area, and 0.253 ns of worst skew between a macro clock
pin and its capture registers, against 0.5 ns). The equivalence rule of synthesis proved the B
netlist equal to the RTL register by register, with ``scan_en`` held low (EQUIVALENT, exit 0). The
stage took about four minutes on four threads, half of it in the two OpenROAD slew checks.

Figures
-------

Figures of the stage on its own extraction, in mode func unless named. The OpenROAD count in
brackets is that before the slew round.

================================= ================== =========== =====
Figure                            A layout, B limits B layout    Limit
================================= ================== =========== =====
Setup slack, ss                   +0.637 ns          +0.636 ns   0
Setup slack, ff                   +2.623 ns          +2.623 ns   0
Hold slack, ff                    +0.133 ns          +0.125 ns   0
Hold slack, ss                    +0.482 ns          +0.482 ns   0
Hold slack, shift, ff             +0.133 ns          +0.125 ns   0
Pins over 1.0 ns, router's timer  111                0           0
Nets over 1.0 ns, OpenROAD                           0 (4)       0
Endpoints newly missing setup                        0           0
Cells added                                          24 (2 hold)
Cells resized                                        12
Cells moved or removed, same size                    0
Share of instances touched                           0.07%       3%
Hold buffers, share of cell area  2.71%              2.71%       8%
================================= ================== =========== =====

Not checked
-----------

Sign-off's bench, gatesim, rtl, macros, grid, drc, lvs, power and ir checks were not run on the
B layout. The A database is not frozen yet, so these figures must be made again on the frozen
one.

Whole sign-off run
------------------

After the stage ran on the signed-off A database of run 05, ``signoff run
signoff/neckar_ciu_b.toml --record`` gave SIGNOFF PASS with 30 checks passed, among them frozen,
equiv, rtl, gatesim, drc, lvs, power and ir::

   PASS  frozen       6 of 6 items passed (ports, logic, clock_tree, pins, pin_order, outline: 0 changes)
   PASS  electrical   19 of 19 items passed
           slew/func/ss_100C_1v60: 0 pins over; worst u_bank_a3.u_macro/addr1[2] 0.9602 ns (at most 1)
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS neckar_ciu_b: 30 passed; not applicable: rebuilt, levels, faults, record

=================================== ============== ==============
Figure                              A, run 05      B, run 06
=================================== ============== ==============
Setup slack, func, ss               +0.643 ns      +0.643 ns
Hold slack, func, ff                +0.147 ns      +0.118 ns
Hold uncertainty                    0.04 ns        0.06 ns
Worst slew, ss                      0.960 ns       0.960 ns
Cells added, resized, removed                      24, 12, 0
Cells moved, nets rerouted                         2, 72
ECO share of instances                             0.075%
Hold buffers, share of cell area    2.71%          2.71%
Static IR drop                      0.38%          0.38%
Cell area                           606,828 um2    606,961 um2
=================================== ============== ==============

The hold-buffer share comes from the project's own check (``make eco-hold-buffers``), since
sign-off measures no such figure. Figures through the SRAMs are estimates, as in run 05.
