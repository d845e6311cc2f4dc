Run 23: the 100 MHz grade signed off
====================================

The layout of run 22 with the last repair (``make layout-grade`` at commit
``813dcb4``): the B stepping's ECO script on the routed database, its slew
check held to 0.92 ns and its hold margin just under zero. The ECO buffered the
three scan enable nets that its check read over 0.92 ns and changed nothing
else (3 of 52,158 instances, no hold buffer, no resized cell, setup +0.037 ns
in the flow against +0.038 before). Everything before the ECO was rebuilt from
the committed scripts and came out the same, DEF for DEF, as run 22's. The
sign-off run, with ``--record``, ran alone on the machine:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 439 s
   PASS  slack        42 of 42 items passed, 460 s
   PASS  clocks       16 of 16 items passed, 658 s
   PASS  lvs          11 of 11 items passed, 1698 s
   PASS  drc          3 of 3 items passed, 2938 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_hypothesis=2048 synth_cells=37298 cell_area_um2=6.2869e+05 power_mw=115.15
            period_ns=10 setup_slack_ns=0.050195 hold_slack_ns=0.07032
   SIGNOFF PASS neckar_ciu_100mhz: 30 passed; not applicable: rebuilt, levels, faults, record

It took 49 min. The machine's used memory, sampled every 10 s, peaked at
20.8 GB of 47 GB (0.8 GB before the run). Two 90 MHz sign-off runs side by side
peaked at 42.6 GB (run 18), about 21.3 GB each, so a pair with the grade would
come to about 42 GB, the same 10% reserve as run 18's pairs. ``make signoff``
keeps signing the grade off alone.

Own checks, all passing (``make own-checks-grade``): floorplan and scan targets
(45.05% starting utilization, eight chains, 12,385 of 12,385 scan flops),
abstract against A (pins, macros and both supplies' grid the same), clock report
at ss, tt and ff, hold buffers 2.86% (3,508 cells, 1,843 of them on scan links),
scan shift through all eight chains, equivalence of the routed netlist with the
grade's RTL (EQUIVALENT, 118 cells that only load a net let off), and the reset
X check on the grade's RTL and routed netlist.

.. table:: Clock insertion delay of the grade, ns (``make clock-report-grade``)

   ============  ==============  ======  ========  =====  =====  =====
   clock         corner          sinks   levels    min    mean   max
   ============  ==============  ======  ========  =====  =====  =====
   ``clk``       ss_100C_1v60    12,240  15 to 17  4.859  5.148  5.354
   ``clk``       tt_025C_1v80    12,240  15 to 17  2.650  2.816  2.909
   ``clk``       ff_n40C_1v95    12,240  15 to 17  1.757  1.874  1.929
   ``ring_clk``  ss_100C_1v60    163     5         1.535  1.579  1.596
   ``ring_clk``  tt_025C_1v80    163     5         0.851  0.880  0.893
   ``ring_clk``  ff_n40C_1v95    163     5         0.573  0.596  0.606
   ============  ==============  ======  ========  =====  =====  =====

The port registers sit 0.090 ns from the mean arrival of all registers at ss
(sign-off's port skew figure is 0.266 ns). The worst setup path still runs from
``det_ready`` into the read pointer, and sign-off's own report of it shows
where the budget goes:

.. code-block:: text

   5.4185 ^ u_queue.read_row[42]$_DFFE_PP0P_/CLK        (reference, late derate)
   12.6185 v input external delay
   13.8212 v u_queue.read_row[1]$_DFFE_PP0P_/D
   14.8550 ^ u_queue.read_row[1]$_DFFE_PP0P_/CLK        (capture, early derate)
   -0.3300   clock uncertainty
    0.0000   clock reconvergence pessimism
   -0.6536   library setup time
    0.0502   slack (MET)

The two registers hang on the same leaf. The 0.564 ns between their arrivals
is the 5% derate taken each way on a 5.1 ns tree, with no reconvergence credit
between a port's reference and a register. Run 21 read it as the tree clocking
the registers early, which it does not. A tree of C's depth would lose about
0.3 ns here instead, so a shorter tree is the lever that is left for this path.

Bank read with the duty-cycle allowance: +2.416 ns with sign-off's wires at a
50% waveform, +1.916 ns with the low phase shortened to 4.5 ns, checked by hand
as the specification says.

.. table:: The grade against the 90 MHz part

   ========================  ============  ============  ============  ============
   figure                    B (run 18)    C (run 18)    grade run 22  grade run 23
   ========================  ============  ============  ============  ============
   setup slack, ss           +0.643        +0.435        +0.050        +0.050
   hold slack, ff, 60 ps     +0.118        +0.060        +0.070        +0.070
   worst transition, ss      met at 1.0    met at 1.0    1.158 ns      met at 1.0
   power, workload           104.20 mW     98.86 mW      115.15 mW     115.15 mW
   same, scaled by 100/90    115.8 mW      109.8 mW
   clock power               15.49 mW      10.52 mW      16.03 mW      16.03 mW
   hold buffers              2.71%         0.85%         not read      2.86%
   IR drop                   0.38%         0.35%         0.42%         0.42%
   standard-cell area        606,961 um2   591,120 um2   628,640 um2   628,687 um2
   sign-off verdict          PASS          PASS          FAIL          PASS
   ========================  ============  ============  ============  ============

Not run here: the grade at the release bars (``--release``) and from a clean
checkout, which the release run does, and the hand-off views, which run 23's
layout got afterwards (``make handoff-grade``).
