Run 22: the grade's first layout and sign-off run
=================================================

The grade's netlist, synthesized at 10.0 ns, went through the A stepping's
scripts with A's pins and C's spare cells (``make layout-grade`` as it stood at
commit ``d3af62b``, before the last repair stage existed). The layout met
timing in the flow (setup +0.038 ns, hold +0.065 ns on extracted wires, no
routing violation), so it was signed off whole, alone on the machine apart
from rebuilds of the released revisions.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 581 s
         fail slew/func/ss_100C_1v60: 11 pins over; worst u_bank_b0.u_write_gate.u_cell/SCE 1.158 ns (at most 1),
              rebuffer24/Y 1.132 ns (at most 1)
   PASS  slack        42 of 42 items passed, 599 s
   PASS  clocks       16 of 16 items passed, 834 s
   PASS  lvs          11 of 11 items passed, 2343 s
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL neckar_ciu_100mhz (not signed off): 29 passed; failed: electrical, record

All other checks passed, the throughput among them (2,048 cycles per hypothesis
at 10.0 ns). The record check fails until a ``--record`` run has written the
grade's rows.

Transition. The eleven pins are the scan enable tree: the ``SCE`` pins of clock
gates and their drivers, 1.158 ns at worst and nine pins at 1.001 ns. The
constraints hold ``scan_en`` constant in both modes, so the flow's repairs
never see these nets, as in the A stepping, whose 1.5 ns limit they met, and as
the B ECO found at 1.0 ns. The grade now ends with the B stepping's ECO script
on its routed database (``make eco-grade``). Its first try, at the B margins,
added one buffer on ``rebuffer24``'s net and seven hold buffers, two of them on
the D inputs of ``det_valid`` and ``read_row[6]``: at a hold margin of 0.02 ns
the repair pads ends that meet hold narrowly, and those two sit on the
``det_ready`` paths, which then missed setup and were sized back to +0.009 ns.
With the grade's margin just under zero (``eco(hold_margin)``) the ECO added
the one buffer and nothing else. Its slew check reads the router's own
extraction, where ``SCE`` read 1.08 ns and the nine 1.001 ns pins under the
limit, so the grade holds that check to 0.92 ns (``eco(slew_check_limit)``). The
ECO then buffered three nets, and a sign-off run of the electrical check alone
on that layout passed (19 of 19).

``det_ready``. Sign-off read the worst setup path from ``det_ready`` into
``read_row[1]`` at +0.050 ns. With sign-off's SPEF the four groups of
registers that ``det_ready`` enables read:

.. code-block:: text

   u_queue.read_row   worst 0.050 (44 endpoints)
   u_queue.det_data   worst 0.077 (64 endpoints)
   u_queue.read_lap   worst 0.123 (1 endpoint)
   u_queue.det_valid  worst 0.183 (1 endpoint)
   outputs det_*:     worst 0.231 of 65

Other classes with sign-off's wires (``scripts/path_classes.tcl``): the bank
read +2.416 ns, the capture registers to the lane's input registers +2.522 ns,
those to the interpolator +0.699 ns, the interpolator +0.333 ns, the FFT
+0.227 ns, the accumulator loops +0.813 ns, the ring to core crossing
+0.758 ns, ``pc_*`` +0.385 ns and the outputs to ``det_*`` +0.231 ns. These
come from the flow's timer on sign-off's SPEF. Internal paths agree with
sign-off to the picosecond, but port paths count from a reference register that
each session picks for itself: sign-off took ``u_queue.read_row[42]`` and read
the outputs to ``det_*`` at +0.634 ns, the flow's session took a register of
the interpolator and read +0.231 ns. The input side agrees (+0.050 ns).

Memory. The machine's used memory, sampled every 30 s, peaked at 29.1 GB, with
a rebuild of the released revisions and one of the grade running beside the
sign-off run, so the grade's own peak is taken from run 23.

.. table:: The grade against the 90 MHz part

   ========================  ============  ============  ============  ============
   figure                    A (run 18)    B (run 18)    C (run 18)    grade, run 22
   ========================  ============  ============  ============  ============
   clock period              11.111 ns     11.111 ns     11.111 ns     10.0 ns
   setup slack, ss           +0.643        +0.643        +0.435        +0.050
   hold slack, ff            +0.147 (40)   +0.118 (60)   +0.060 (60)   +0.070 (60)
   worst transition          1.5 ns limit  met at 1.0    met at 1.0    1.158 ns
   power, workload           104 mW        104.20 mW     98.86 mW      115.15 mW
   clock power               not read      15.49 mW      10.52 mW      16.03 mW
   port skew                 0.253 ns      not read      0.352 ns      0.266 ns
   standard-cell area        606,828 um2   606,961 um2   591,120 um2   628,640 um2
   synthesized cells         36,468        36,468        36,468        37,298
   IR drop                   0.38%         0.38%         0.35%         0.42%
   ========================  ============  ============  ============  ============

Power. Scaled by 100/90, B's tree and logic would draw 115.8 mW and C's
109.8 mW. The grade's 115.15 mW is in line with B's, whose clock tree it
shares, and 5.3 mW above C's, whose lower-power tree it does not take (run 21).
