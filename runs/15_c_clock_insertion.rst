Run 15: the C stepping's clock insertion and macro skew, within their bounds
============================================================================

The C layout of runs 13 and 14 met every sign-off check and both power goals,
but missed two of C's own clock bounds: the latest ``clk`` sink at 3.741 ns at
ss against 3.5, and bank b3's read clock pin 0.603 ns after its capture
registers against 0.5. This run read the clock paths of that layout, tried
changes to the tree in separate trial folders, built two layouts and signed
them off.

Where the time went
-------------------

The timer's expanded clock paths at ss on run 13's extracted layout (read with
``report_checks -format full_clock_expanded`` to a capture register and to a
macro) gave these causes:

- Between the centre and the gates the trunk cells were buffers. The old rule
  inverted only the centre and an odd number of the levels above every gate,
  and one gate stood three levels up, so only one level under the centre
  inverted. Each ``clkbuf_16`` there took 0.55 to 0.65 ns at ss into 0.25 to
  0.30 pF of 1.5 to 2.0 mm of met3 and met4 wire, where the ``clkinv_16``
  cells above took 0.35 to 0.39 ns.
- The latest sinks were gated capture registers of the read fabric: port
  cell, centre, three trunk levels, the gate (0.44 ns even into 10 fF), the
  buffer beside it (0.35 ns) and a leaf. A gated branch carries its gate, and
  a large gate also its buffer, on top of the cells that an ungated branch of
  the same height has, and no size brought it down to its level's median.
- The clock wires were not the cause: the trunk nets lay on met3 and met4
  (one ``clk_level2`` net: 2.03 mm, 5 um of it on met2), and only the short leaf nets
  used met1 and met2.

Trials
------

Each trial ran the C stepping's tree stage and routing (``flow/cts_c.tcl``,
``flow/route.tcl``) on A's placement in a folder of its own, from a copy of the
repository with the trial's change, as in run 13. Power figures are estimates
by ``scripts/power_estimate.tcl`` at the route stage (the flow's slow-corner
SPEF, typical Liberty and run 11's workload activity; on run 11's layout it
read the clock group 5.4% and logic 5.5% above sign-off). The clock figures
are the own clock report at ss on the route-stage database; setup and hold
are the flow's own after routing, and the hold buffers are those that the
flow's repairs inserted (tree stage and routing), which is what the own check
counts.

.. table:: C trials of run 15: power estimate (mW), clock report at ss, hold buffers, flow's slack after routing

   =====  =========================================  =====  =====  =====  =====  =====  =====  =====  =====  ===========
   trial  change                                     clock  regs   logic  max    mean   port   macro  hold   setup / hold
                                                                          ins.   ins.   from   skew   bufs.  (ns)
                                                                          (ns)   (ns)   mean
   =====  =========================================  =====  =====  =====  =====  =====  =====  =====  =====  ===========
   t20    run 13's layout (runs 13, 14)              11.11  26.38  17.02  3.741  3.236  0.351  0.604  1,077  0.336 / 0.101
   t26    inversion planned by cell                  10.91  26.33  16.84  3.829  3.170  0.636  0.768    668  0.320 / 0.086
   t27    t26, upper levels grouped to 0.18 pF       11.11  26.32  16.94  3.538  3.040  0.381  0.466  2,227  0.314 / 0.081
   t28    t27, the buffer beside a gate counted as   11.79  26.42  17.29  3.882  3.138  0.128  0.504    769  0.813 / 0.092
          a level, port cell kept a buffer
   t29    t28 with 0.25 pF upper levels              11.14  26.43  17.69  4.162  3.052  0.439  1.418  1,308  0.598 / 0.076
   t30    t27, inversions weighted by the clock      12.17  26.38  17.28  3.482  2.969  0.299  0.318    647  0.793 / 0.073
          pins below each cell
   t31    t27, port cell kept a buffer               11.00  26.39  17.43  3.714  3.033  0.511  0.638  2,894  0.315 / 0.084
   t32    t28 and t30, a buffer beside every gate    12.75  26.40  17.28  3.598  3.105  0.252  0.670    536  0.818 / 0.095
   t33    t30 and t31                                11.17  26.40  17.26  3.785  3.052  0.461  0.778  1,338  0.469 / 0.085
   t34    t27, tail trim to 3.50 ns                  11.14  26.32  16.93  3.388  2.975  0.330  0.297  2,315  0.318 / 0.070
   t35    t27, tail trim to 3.40 ns                  11.19  26.40  17.53  3.515  2.980  0.335  0.297  2,490  0.781 / 0.080
   t36    t30, tail trim to 3.45 ns                  12.22  26.44  17.70  3.476  2.959  0.298  0.317    890  0.809 / 0.082
   t37    t34, staged configuration groups aligned   11.05  26.39  17.16  3.498  3.000  0.383  0.310    441  0.450 / 0.085
          to the active ones as a whole
   t40    t34, staged words aligned gate by gate,    11.12  26.32  16.84  3.393  2.990  0.343  0.305  1,158  0.319 / 0.079
          within the trim limit
   =====  =========================================  =====  =====  =====  =====  =====  =====  =====  =====  ===========

The t20 row is run 13's (its hold count is the own check's). Trials t38 and
t39 added a slow-corner limit to t37's alignment, with margins of 0 and
-0.03 ns; it made no cell smaller, since registers of the staged groups were
already over the limit, and the trials were not measured further. t40 is the
layout that was taken (below); t34 is the first layout of this run.

What the trials showed:

- Planning inversion cell by cell (t26) turned 1,134 of the 1,193 cells below
  the centre into inverters but moved the macros and port registers off their
  bounds; with the upper levels grouped to 0.18 pF as well (t27, after
  run 14's t25) the latest sink came 0.2 ns earlier and the macro skew within
  0.5 ns.
- Counting the gate's buffer as a level (t28, t29, t32) made the latest sink
  later, not earlier, and broke the macro skew, as in run 13.
- Weighting the inversions by the clock pins below each cell (t30, t32, t33,
  t36) leaves more buffers at the leaves: 839 inverters against 1,160, and
  about 1 mW more clock power, which would break the 11.0 mW goal.
- Keeping the port cell a buffer (t31, t33) gained nothing at the pin and
  made the tail worse.
- The tail trim (t34) took the latest sink to 3.388 ns with 137 cells made
  larger, at the same power. A tighter limit (t35) upsized more cells and
  read worse after routing: routing moves the tail by about 0.1 ns.
- From t27 on, the hold buffers at the route stage went up to about 2,000: the
  four active configuration groups came about 0.1 ns after the staged words
  that load them through one multiplexer, at ff. Aligning the staged groups
  as a whole (t37) cut the hold buffers to 441 but pushed the latest staged
  register to 3.498 ns at ss; gate by gate and within the trim's limit (t40)
  left 1,158 hold buffers and the latest sink at 3.393 ns.

First layout: the flow of commit ``cdc9dcc``
--------------------------------------------

``make layout-c`` at ``cdc9dcc`` gave a route-stage database identical to
t34's. ``make clock-report-c`` passed at ss, tt and ff (latest sink 3.388 ns,
macro skew 0.295 ns at ss), and the two rows of ``signoff/pending`` were taken
out (commit ``2d27d33``). ``signoff run signoff/neckar_ciu_c.toml --record``
from 08:58 UTC (61 minutes, with trials running beside it) gave:

::

   PASS  clocks       16 of 16 items passed        slew/func/tt_025C_1v80: 132.77 ps (at most 150)
                                                   port_skew/func/ss_100C_1v60/clk: 0.34071 ns (at most 0.5)
   PASS  slack        42 of 42 items passed        setup/func/ss_100C_1v60: 0.41389 ns, det_ready to u_queue.det_data[22]/D
                                                   hold/func/ff_n40C_1v95: 0.050239 ns,
                                                   u_config.g_staged_group[1].g_staged_word[21].word[1]/Q to
                                                   u_config.g_active_group[1].g_active_word[21].word[1]/D
   PASS  goals        5 of 5 items passed          clock_power_mw 10.525, power_mw 98.862
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=5.9611e+05 wire_length_um=2.9243e+06 power_mw=98.862 setup_slack_ns=0.41389 hold_slack_ns=0.050239
   SIGNOFF PASS neckar_ciu_c: 30 passed; not applicable: rebuilt, levels, faults, record

Its own checks: abstract against A, clock report (ss, tt, ff), scan shift
through all eight chains and equivalence with the RTL (EQUIVALENT, exit 0)
passed, but ``make hold-buffers-c`` failed: 2,315 hold buffers against the
bound of 2,000 (1.65% of the cell area), 1,477 of them on the copy paths into
the active configuration groups. The worst hold path in sign-off is one of
those copy paths. This layout is not handed over; the trial t40 followed, and
its flow is commit ``6218281``.

Second layout: the flow of commit ``6218281``
---------------------------------------------

``make layout-c`` at ``6218281`` gave a route-stage database identical to
t40's. ``signoff run signoff/neckar_ciu_c.toml --record`` from 10:55 UTC
(70 minutes; only the scan shift and equivalence checks ran beside it, in its first minutes) gave:

::

   PASS  clocks       16 of 16 items passed        slew/func/tt_025C_1v80: 137.69 ps (at most 150)
                                                   port_skew/func/ss_100C_1v60/clk: 0.35196 ns (at most 0.5)
   PASS  slack        42 of 42 items passed        setup/func/ss_100C_1v60: 0.43521 ns, det_ready to u_queue.det_data[22]/D
                                                   hold/func/ff_n40C_1v95: 0.060205 ns,
                                                   u_config.g_staged_group[3].g_staged_word[1].word[13]/Q to
                                                   u_config.g_active_group[3].g_active_word[1].word[13]/D
                                                   setup/shift/ss_100C_1v60: 9.7459 ns
   PASS  ir           drop/VGND 0.35394 %, drop/VPWR 0.35261 % (at most 3)
   PASS  goals        5 of 5 items passed          clock_power_mw 10.518 (at most 11), power_mw 98.855 (at most 100)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=5.9112e+05 wire_length_um=2.9175e+06 power_mw=98.855 setup_slack_ns=0.43521 hold_slack_ns=0.060205
   SIGNOFF PASS neckar_ciu_c: 30 passed; not applicable: rebuilt, levels, faults, record

The run wrote C's rows in ``runs/signoff.csv``. ``signoff run
signoff/neckar_ciu_c.toml --release`` on the same layout was started afterwards
and stopped by hand after six minutes, in its grid check, because the session
had run out of time; every check up to then (lock, design, size, bench,
structure, coverage, equiv, crossings, grid) had passed. This layout is
therefore signed off with the record check, not yet at the release bars.

Own checks of the second layout
-------------------------------

The own checks were run one by one on the same database, by ``make
clock-report-c``, ``make hold-buffers-c``, ``make scan-sim-c`` and ``make
equiv-c``. The abstract check was run as ``scripts/abstract_check.py`` directly
with the arguments of ``make abstract-check-c``, since that target depends on
A's DEF, whose routing stage would be rebuilt by make (the hook file of
``6665f7d`` is among its inputs) while the sign-off run was reading A's DEF for
its frozen check.

.. table:: Own checks of the C layout of run 15

   ==========================  =========================================================  =======
   check                       result                                                     verdict
   ==========================  =========================================================  =======
   abstract against A          macros, pins and grid the same as A's                      PASS
   clock report, ss            ``clk`` 2.551 / 2.991 / 3.393 ns, 7 to 8 cells, bound      PASS
                               3.5; macro clock pins within 0.304 ns of their capture
                               registers, bound 0.5; port registers 0.343 ns from the
                               mean
   clock report, tt and ff     macros within 0.177 / 0.122 ns; port registers 0.183 /     PASS
                               0.119 ns from the mean
   hold buffers                1,158 cells, 0.85% of the cell area, bound 2,000           PASS
   scan shift                  8 chains, no mismatch                                      PASS
   equivalence with the RTL    EQUIVALENT (exit 0)                                        PASS
   ==========================  =========================================================  =======

The equivalence run lets off 217 candidate cells that only load a net: the 217
antenna diodes (``diode_2``) of this layout, 179 from the router's repair
(``ANTENNA_*``) and 38 from the flow's own rounds (``antenna_*``). The first
layout's run let off 220 (181 and 39). ``make handoff-c`` then wrote C's
hand-off views from this layout: the view check
passed 34 items and failed none.

Against B and run 13
--------------------

.. table:: B (run 08), C of run 13 and C of run 15, sign-off figures unless named

   ===============================================  ==============  ==============  ==============
   figure                                           B stepping      C, run 13       C, run 15
   ===============================================  ==============  ==============  ==============
   total power, workload, tt (mW)                   104.20          99.11           98.86
   clock power (mW)                                 15.49           10.54           10.52
   registers (mW)                                   25.88           25.96           25.91
   logic (mW)                                       16.19           15.97           15.79
   macros (mW)                                      46.64           46.64           46.64
   clock tree cells by size                         1,791           ``clkbuf_16``   ``clkbuf_16``
                                                    ``clkbuf_4``,   684, ``_8``     132, ``_8`` 52,
                                                    820 ``_8``,     320, ``_4``     ``_4`` 17,
                                                    322 ``_16``;    106, ``_2`` 14; ``_2`` 1;
                                                    204 gates       ``clkinv_16``   ``clkinv_16``
                                                                    34, ``_8`` 150, 153, ``_8``
                                                                    ``_4`` 22,      421, ``_4``
                                                                    ``_2`` 2; 204   443, ``_2``
                                                                    gates           143; 204 gates
                                                                                    (80 ``_4``, 95
                                                                                    ``_2``, 29
                                                                                    ``_1``)
   ``clk`` insertion at ss, min / mean / max (ns)   4.593 / 4.898   2.880 / 3.236   2.551 / 2.991
                                                    / 5.108         / 3.741         / 3.393
   ``clk`` insertion at tt (ns)                     2.507 / 2.679   1.602 / 1.796   1.448 / 1.677
                                                    / 2.794         / 2.062         / 1.903
   ``clk`` insertion at ff (ns)                     1.656 / 1.780   1.072 / 1.202   0.986 / 1.133
                                                    / 1.858         / 1.369         / 1.290
   ``clk`` spread over all sinks, ss (ns)           0.515           0.861           0.842
   cells from the pin to a sink                     15 to 16        7 to 8          7 to 8
   port registers from the mean, ss (ns, sign-off)  0.253           0.358           0.352
   macro clock pin against capture registers, ss    0.253           0.603           0.304
   clock edge at tt (ps)                            119             139             138
   hold buffers (own check)                         3,929 (2.71%)   1,077 (0.77%)   1,158 (0.85%)
   setup slack, ss (ns)                             +0.643          +0.438          +0.435
   hold slack, ff, 60 ps (ns)                       +0.118          +0.076          +0.060
   cell area (um2)                                  606,961         599,038         591,120
   ===============================================  ==============  ==============  ==============

Run 15's tree cells are the cells that drive a net of clock type in the
routed database, ``ring_clk``'s small tree included, and its gates are counted
in the DEF; run 13's column is as its record gives it. The insertion figures of
every column are the own clock report's, and the spread is their maximum less
their minimum.

What it means
-------------

Every target of the C stepping that sign-off measures is met, and so is every
own bound of C: the latest ``clk`` sink at 3.393 ns at ss against 3.5, the
macro clock pins within 0.304 ns of their capture registers against 0.5,
1,158 hold buffers against 2,000, and eight cells from the pin to any sink
against ten. Against run 13 the tree has 1,160 inverters where it had 208,
and the clock power is the same (10.52 mW). The worst hold path in sign-off is
a configuration copy path (+0.060 ns), where the staged words still come
somewhat earlier than the active groups at ff. The setup margin stayed where it
was (+0.435 ns against +0.438), from the same ``det_ready`` input path.
Still to do: the release run of this layout, and for release 1.1 one
``make signoff`` from a clean checkout of A, B and C at the release bars with
the own checks.
