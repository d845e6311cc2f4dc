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
