Run 14: the C stepping at the release bars
==========================================

Run 13 met both power goals and failed only because ``signoff/pending`` still
named them. With those two rows taken out (commit ``3c51695``), this run signed
off the same C layout again, at the release bars, so that nothing may be open.

``signoff run signoff/neckar_ciu_c.toml --release`` on the layout built by
``make layout-c`` at commit ``1c16ea1`` (the files of run 13, settled), from
06:01 UTC on 2026-12-24:

::

   PASS  lock, design, size, structure, bench, coverage, crossings, equiv, grid, parasitics,
         macros, electrical, slack, corners, antenna, mutants, placement, exceptions,
         constrained, clocks, sdc, frozen, routing, gatesim, power, ir, rtl, lvs, drc
   PASS  clocks       16 of 16 items passed        slew/func/tt_025C_1v80: 138.56 ps (at most 150)
                                                   port_skew/func/ss_100C_1v60/clk: 0.35827 ns (at most 0.5)
   PASS  slack        42 of 42 items passed        setup/func/ss_100C_1v60: 0.43821 ns, det_ready to u_queue.det_data[22]/D
                                                   hold/func/ff_n40C_1v95: 0.075745 ns
   PASS  goals        5 of 5 items passed          clock_power_mw 10.537 (at most 11), power_mw 99.108 (at most 100)
   PASS  record       18 of 18 items passed        the figures of run 13 in runs/signoff.csv
   figures: cell_area_um2=5.9904e+05 wire_length_um=2.9106e+06 power_mw=99.108 setup_slack_ns=0.43821 hold_slack_ns=0.075745
   SIGNOFF PASS neckar_ciu_c: 31 passed; not applicable: rebuilt, levels, faults

The run took 62 minutes, 61.5 of them in the DRC deck; nothing else ran beside
it. The C stepping's layout is signed off at the release bars. Its figures are
run 13's (that run's record gives them against B), since the layout is the
same. Two own bounds are still missed (``make own-checks-c``, run 13): the
latest ``clk`` sink at 3.741 ns at ss against 3.5, and bank b3's read clock pin
0.603 ns after its capture registers against 0.5. Both stand in
``signoff/pending``, so release 1.1, which needs the own checks to pass, is not
declared, and ``make signoff`` from a clean checkout was not run.

After the run, ``make layout-c`` streamed the GDS again, since the DEF had been
written again in run 13 (the same content, a newer date), and ``make
handoff-c`` built C's hand-off views from it: the view check passed 34 items
and failed none. The new GDS differs from a second stream of the same DEF only
in the date fields of its library and structure headers (the BGNLIB record and
517 BGNSTR records), as the signed-off stream would.

Trials after the sign-off
-------------------------

Two more trials, run as in run 13 (tree stage and routing in a folder of their
own, power by ``scripts/power_estimate.tcl`` at the route stage, clock report
at ss), looked at the two missed own bounds. Neither was signed off.

.. table:: Trials on the layout of run 14, with run 13's t20 (the signed-off layout)

   =====  ======================================  =====  =====  =====  ======  =====  =====  =====  ===========
   trial  change                                  clock  regs   logic  sum     max    port   macro  setup / hold
                                                                               ins.   from   skew   (ns)
                                                                               (ns)   mean
   =====  ======================================  =====  =====  =====  ======  =====  =====  =====  ===========
   t20    the signed-off layout                   11.11  26.38  17.02  54.51   3.741  0.351  0.604  0.336 / 0.101
   t24    edges of the upper levels at 0.3 ns     11.16  26.40  17.10  54.66   3.745  0.382  0.695  0.326 / 0.090
          at ss, not 0.4
   t25    upper levels grouped to 0.18 pF, not    11.26  26.34  16.80  54.40   3.727  0.445  0.346  0.320 / 0.100
          0.25
   =====  ======================================  =====  =====  =====  ======  =====  =====  =====  ===========

Faster upper levels did not move the latest sink. Lighter upper levels (t25)
brought every macro within 0.346 ns of its capture registers at the same total
power, but left the latest sink at 3.727 ns; it is the first candidate for the
next C layout, once the insertion bound has a fix of its own.

A sign-off of t25's layout at the release bars was started and stopped after a
minute: at those bars the record check compares the run's figures with
``runs/signoff.csv``, which holds the figures of the signed-off layout, and the
sign-off command does not write the record in a release run. A new C layout
therefore needs a run with ``--record`` and then one at the release bars, about
two hours on this machine. The build folder was then built again from the
committed flow, and its DEF is the signed-off one.
