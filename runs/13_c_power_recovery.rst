Run 13: the C stepping's power, recovered
=========================================

The C layout of run 11 missed both power goals: clock power 12.75 mW against
11.0 and total power 101.88 mW against 100.0 on the workload. This run read
where that layout still spent power, tried fixes one or two at a time in
separate trial folders, took the best layout and signed it off.

Where run 11 spent it
---------------------

Three findings came from run 11's sign-off reports (``power/instances.tsv``
and ``power/clocks.log``) and from the flow's logs:

- The leaves under ``clk`` itself had been grouped on 3 fF a register clock pin
  and an estimated 0.18 pF. The Liberty gives 1.78 fF, and on sign-off's
  extraction the leaf wire came to 0.05 fF for each um of the star from the
  leaf's centre, against the 0.067 fF that the estimate assumed. The leaves
  therefore served 20 registers in the median and drove 57 fF each, and most
  took ``clkinv_8``: their input pins were 5.5 pF, more than half of the
  registers' clock pins (8.7 pF), and the wire of the leaves 7.3 pF.
- The repair after the tree ran on every net with a 30% slew margin, under the
  0.2 ns clock-path transition that the ``ring_clk`` tree had set. It put a
  ``clkbuf_16`` (``wire*``) behind 186 of the 204 clock gates, after the
  balancing, which never saw them: a gated capture register's clock went
  through the gate (0.44 ns at ss), that buffer (0.35 ns) and its leaf. The
  same repair added 928 buffers on ordinary nets. A clock gate drives about
  as much as a two-fold buffer (``sdlclkp_4``: a 0.41 ns edge into 0.087 pF at
  ss), while the tree built each gate's subtree for 0.25 pF.
- The setup repair on the built tree sized all cells together for slack and
  upsized 5,514 cells on paths that met.

Trials
------

Each trial ran the C stepping's tree stage and routing (``flow/cts_c.tcl``,
``flow/route.tcl``) on A's placement in a folder of its own, from a copy of
the repository with the trial's change. Power figures are estimates by
``scripts/power_estimate.tcl`` at the route stage: the flow's slow-corner SPEF,
typical Liberty and run 11's workload activity (``activity/activity.tcl`` of its
sign-off run, turned into lines by ``scripts/activity_lines.py``). On run 11's
route-stage database this estimate reads the clock group 5.4% and logic 5.5%
above sign-off, and registers 1.5% above. Clock figures are the own clock
report (``scripts/clock_report.tcl``) at ss on the route-stage database; setup
and hold are the flow's own after routing.

.. table:: C trials: power estimate (mW), clock report at ss, flow's slack after routing

   =====  ===========================================  =====  =====  =====  ======  =====  =====  =====  ===========
   trial  change                                       clock  regs   logic  sum     max    port   macro  setup / hold
                                                                                    ins.   from   skew   (ns)
                                                                                    (ns)   mean
   =====  ===========================================  =====  =====  =====  ======  =====  =====  =====  ===========
   r11    run 11's layout                              13.48  26.21  17.63  57.32   3.588  0.483  0.310  0.183 / 0.031
   t1     ungated leaves grouped on 1.8 fF pins, up    12.95  26.16  17.46  56.57                        0.524 / 0.091
          to 48 and 0.15 pF; smallest inverter with
          a 0.18 ns edge at ss
   t2     t1 with a 0.20 ns edge                       12.73  26.18  17.45  56.36                        0.529 / 0.025
   t3     t1 and power recovery (all paths) after      12.93  26.20  17.76  56.89                        0.801 / 0.091
          the setup repair
   t4     t2, setup repair on failing paths alone      12.65  26.07  17.11  55.83   3.615  0.426  0.559  0.581 / 0.033
   t5     t4 with 0.1 ns in hand                       12.65  26.07  17.10  55.82                        0.749 / 0.030
   t6     t5, A's 20% slew margin outside the tree     12.67  26.12  16.98  55.77                        0.735 / 0.025
          stage's repair
   t7     t6, gates' subtrees built for 0.085 pF of    12.80  26.05  16.90  55.75   4.128  0.420  1.289  0.319 / 0.093
          a whole star
   t8     t7, the tree stage repairs only the test     12.90  26.17  16.78  55.85   4.160  0.438  1.271  0.472 / 0.025
          enable nets
   t9     t6, the tree stage repairs only the test     12.59  26.11  16.53  55.23   3.926  0.528  0.485  0.328 / 0.056
          enable nets
   t10    t9, registers drawn half their way to the    11.50  26.32  16.93  54.75   3.933  0.537  0.520  0.325 / 0.082
          leaf
   t11    t9, registers drawn 0.3 of their way         11.91  26.19  16.67  54.77                        0.332 / 0.089
   t12    t9, that repair ahead of the balancing and   12.58  26.20  16.95  55.73   3.888  0.536  0.487  0.682 / 0.091
          on the gates' outputs too
   t14    t6, registers drawn half their way           11.71  26.32  17.25  55.28   3.696  0.431  0.568  0.462 / 0.021
   t15    t6, registers drawn 0.65 of their way        11.63  26.44  17.69  55.76   3.698  0.432  0.580  0.493 / 0.096
   t16    t12, a tree buffer beside each gate over     11.59  26.39  17.13  55.11   3.712  0.470  0.458  0.633 / 0.022
          0.08 pF, registers drawn half their way
   t17    t16 with 0.25 ns in hand at the tree stage   11.59  26.53  17.93  56.05                        0.783 / 0.030
   t18    t16, no setup margin on global routes        11.59  26.39  17.13  55.11                        0.633 / 0.022
   t19    t16, the gate's buffer counted as a level    11.84  26.31  16.78  54.93   4.006  0.418  1.027  0.328 / 0.089
   t20    t16 with ungated leaves of up to 64          11.11  26.38  17.02  54.51   3.741  0.351  0.604  0.336 / 0.101
          registers and 0.22 pF
   t21    t20, the macros' gates one level higher      11.10  26.40  17.26  54.76   3.835  0.361  0.695  0.766 / 0.080
   t22    t20, balanced on the mean of ss and ff       11.10  26.39  17.08  54.57   3.748  0.342  0.622  0.346 / 0.085
   =====  ===========================================  =====  =====  =====  ======  =====  =====  =====  ===========

Blank cells were not measured. Trial t13 repeated t12 with a looser clock-path
transition for its repair and gave the same route-stage database. t20 is the
layout that was taken: ``make layout-c`` at commit
``1c16ea1`` gave a DEF and netlist identical to the ones signed off below.

What the trials showed:

- Grouping the ungated leaves on the real pin load and sizing them for power
  alone (t1, t2) took about 0.7 mW off the tree, and moved the ports'
  registers later, which gave setup margin back (flow: +0.52 ns against
  +0.18 ns).
- Power recovery after the setup repair (t3) resized no cell and swapped
  buffers; it cost 0.3 mW of logic. Not taken.
- Keeping the tree stage's setup repair to failing paths (t4) saved 0.35 mW
  of logic. The repair on global routes, shared with A, still sizes all cells
  for slack, whatever margin it is given: t18 gave the same figures as t16.
- Repairing only the test enable nets at the wider margin (t8, t9) saved
  another 0.45 mW of logic, but the gates' outputs were then buffered on global
  routes, after the balancing, and the port registers came 0.53 ns from the
  mean. Building the gates' subtrees for a smaller load (t7, t8) or counting
  a gate's buffer as a level (t19) lifted the gated branches and left macro
  clock pins 1.0 to 1.3 ns behind their capture registers.
- Drawing the registers to their leaf cut the tree by 1.1 mW at half their way
  (t10, t14) for 0.6 mW more in registers and logic, whose data wires grew;
  at 0.65 (t15) the logic lost more than the tree gained.
- A tree buffer beside each gate that would drive more than 0.08 pF, as a cell
  of the tree (t16), put the port registers back within the bound with the
  enable-only repair.
- Leaves of up to 64 registers (t20) took another 0.5 mW off, since fewer and
  larger leaves mean fewer pair cells and less wire between them.
- The worst macro clock pin lies 0.46 to 0.70 ns after its capture registers
  at ss in every trial since t14 but t16. Lifting the macros' gates by one level
  (t21) turned it round, and balancing on both corners (t22) did not help. A
  trial t23 made the gates and buffers that clock the capture registers
  smaller, one size at a time within the 0.4 ns edge limit, where a macro came
  more than 0.05 ns after them at ff: bank b3 still read 0.550 ns at ss and
  the latest sink 3.802 ns. Not taken.

Sign-off
--------

``signoff run signoff/neckar_ciu_c.toml --record`` on the layout of commit
``1c16ea1``'s flow (``make layout-c``, DEF identical to trial t20), from 04:52
UTC on 2026-12-24 (69 minutes, with trials running beside it):

::

   PASS  clocks       16 of 16 items passed        slew/func/tt_025C_1v80: 138.56 ps (at most 150)
                                                   port_skew/func/ss_100C_1v60/clk: 0.35827 ns (at most 0.5)
   PASS  slack        42 of 42 items passed        setup/func/ss_100C_1v60: 0.43821 ns, det_ready to u_queue.det_data[22]/D
                                                   hold/func/ff_n40C_1v95: 0.075745 ns
   PASS  electrical   19 of 19 items passed        worst slew 0.9148 ns at ss (at most 1), u_bank_b1.u_macro/addr0[3]
   PASS  frozen, routing, drc, lvs, power, ir, equiv, rtl and the rest (29 passed)
   FAIL  goals        5 of 7 items passed
           clock_power_mw pass 10.537 (at most 11)
           power_mw pass 99.108 (at most 100)
           fail pending/clock_power_mw: nothing fails under the pending row neckar_ciu_c:goals:clock_power_mw: remove the row
           fail pending/power_mw: nothing fails under the pending row neckar_ciu_c:goals:power_mw: remove the row
   figures: cell_area_um2=5.9904e+05 wire_length_um=2.9106e+06 power_mw=99.108 setup_slack_ns=0.43821 hold_slack_ns=0.075745
   SIGNOFF FAIL neckar_ciu_c (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

While the run went on, ``make -k own-checks-c``, started a minute later in the
same build folder, rebuilt C's tree stage, routing and finish (04:55 to 05:02
UTC), since flow files had been edited for the hook commit ``6665f7d``. The
rebuilt tree-stage and route databases are byte-identical to trial t20's, so
the files that sign-off read kept their content, but the DEF was written again
at 05:02 while the run was reading the layout. Run 14 read the settled files.

Both power goals were met. The run failed only because ``signoff/pending``
still listed them as open; the two rows were taken out, and run 14 signs the
same layout off again at the release bars. The run wrote C's rows in
``runs/signoff.csv``.

Own checks
----------

``make -k own-checks-c`` on the same database:

.. table:: Own checks of the C layout of run 13

   ==========================  =========================================================  =======
   check                       result                                                     verdict
   ==========================  =========================================================  =======
   abstract against A          macros, pins and grid the same as A's                      PASS
   clock report, ss            ``clk`` 2.880 / 3.236 / 3.741 ns, 7 to 8 cells, bound      FAIL
                               3.5; bank b3's read port 0.603 ns and a3's 0.505 ns after
                               their capture registers, bound 0.5
   clock report, tt and ff     edges 143 ps at tt, macros within 0.319 / 0.192 ns         PASS
   hold buffers                1,077 cells, 0.77% of the cell area, bound 2,000           PASS
   scan shift                  8 chains, no mismatch                                      PASS
   equivalence with the RTL    EQUIVALENT (exit 0)                                        PASS
   ==========================  =========================================================  =======

The equivalence run lets off 218 candidate cells that only load a net: the 218
antenna diodes (``diode_2``) of this layout, 177 from the router's repair and
41 from the flow's own rounds. The hand-off views of this layout were not
built in this run.

Against B and run 11
--------------------

.. table:: B (run 08), run 11 and run 13, sign-off figures unless named

   ===============================================  ==============  ==============  ==============
   figure                                           B stepping      C, run 11       C, run 13
   ===============================================  ==============  ==============  ==============
   total power, workload, tt (mW)                   104.20          101.88          99.11
   clock power (mW)                                 15.49           12.75           10.54
   registers (mW)                                   25.88           25.83           25.96
   logic (mW)                                       16.19           16.66           15.97
   macros (mW)                                      46.64           46.64           46.64
   clock tree cells by size                         1,791           see run 11      ``clkbuf_16`` 684,
                                                    ``clkbuf_4``,                   ``_8`` 320, ``_4``
                                                    820 ``_8``,                     106, ``_2`` 14;
                                                    322 ``_16``;                    ``clkinv_16`` 34,
                                                    204 gates                       ``_8`` 150, ``_4``
                                                                                    22, ``_2`` 2; 204
                                                                                    gates
   ``clk`` insertion at ss, min / mean / max (ns)   4.593 / 4.898   2.694 / 3.177   2.880 / 3.236
                                                    / 5.108         / 3.588         / 3.741
   ``clk`` insertion at tt (ns)                     2.507 / 2.679   1.507 / 1.764   1.602 / 1.796
                                                    / 2.794         / 1.984         / 2.062
   ``clk`` insertion at ff (ns)                     1.656 / 1.780   1.009 / 1.183   1.072 / 1.202
                                                    / 1.858         / 1.317         / 1.369
   ``clk`` spread over all sinks, ss (ns)           0.515           0.894           0.861
   cells from the pin to a sink                     15 to 16        7 to 8          7 to 8
   port registers from the mean, ss (ns)            0.253           0.477           0.358
   clock edge at tt (ps)                            119             134             139
   hold buffers (own check)                         3,929 (2.71%)   449 (0.40%)     1,077 (0.77%)
   setup slack, ss (ns)                             +0.643          +0.230          +0.438
   hold slack, ff, 60 ps (ns)                       +0.118          +0.023          +0.076
   cell area (um2)                                  606,961         618,269         599,038
   ===============================================  ==============  ==============  ==============

The B column's tree cells are from run 08's sign-off (``power/instances.tsv``);
the insertion figures of every column are the own clock report's, and the
spread is their maximum less their minimum. Power of the ``clk`` tree
in run 13 by part, sign-off figures:

.. table:: Clock tree power of run 13's layout on the workload

   ========================================  =====  ===========  ============
   part                                      cells  internal mW  switching mW
   ========================================  =====  ===========  ============
   leaves under ``clk`` (inverters)          176    0.61         4.22
   pair cells above them (inverters)         29     0.17         1.74
   levels above those                        44     0.54         2.02
   the 204 clock gates                       204    0.54         0.04
   buffers beside 120 gates                  120    0.05         0.09
   below the gates, and the ``ring_clk``     963    0.29         0.22
   tree
   ========================================  =====  ===========  ============

What it means
-------------

Both power goals are met: 10.54 mW of clock power against 11.0 and 99.11 mW in
all against 100.0. Against run 11 the tree lost 89 leaves and 16 pair cells,
the registers under ``clk`` sit closer to their leaves, and the logic lost
0.7 mW of repair buffers and upsized cells; the registers gained 0.13 mW. Setup
margin came back (+0.438 ns against +0.230), since the ports' registers are no
longer the earliest (0.358 ns from the mean against 0.477), and hold at ff rose
to +0.076 ns.

Two own bounds are missed: the latest ``clk`` sink at 3.741 ns against 3.5
(3.588 in run 11), and bank b3's read clock pin 0.603 ns after its capture
registers against 0.5 (a3 0.505). Both are in ``signoff/pending``. The bank
read path is timed by sign-off with the built tree, and its setup passed.
