Run 03: antenna check on sign-off's views
=========================================

This run differs from run 02 only in the LEFs of the route step's antenna check. The check found
15 pins in its first round and none in its second. Sign-off then passed all twelve layout checks
that it ran: placement, macros, grid, routing, antenna, electrical, clocks, slack, drc, lvs, power
and ir. The run was built twice, in two build folders, and gave the same DEF both times.

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  antenna      1 of 1 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PARTIAL neckar_ciu (not signed off): 12 passed; not run: lock, design, bench, ...

The first antenna round put a buf_8 at two table pins, web0 (3.85 times the limit on met3) and
addr0[1] (1.25 times on met4). The other 13 pins were data inputs of capture registers, at most
7% over on met4, and got two or three diodes each, 37 in all.

Figures
-------

================================== ================= ================
Figure                             Run 03            Limit
================================== ================= ================
Setup slack, func, ss              +0.478 ns         0
Hold slack, func, ff               +0.146 ns         0
Worst slew, ss                     0.963 ns          1.5 ns
Worst clock network slew, ss       0.216 ns          1.0 ns
Clock-pin slew, tt                 112.8 ps          150 ps
Port register skew, ss             0.177 ns          0.5 ns
Macro clock pin to capture, ss     0.213 ns          0.5 ns
Table clk0 to capture, ss          0.118 ns          0.5 ns
Antenna nets                       0                 0
DRC markers                        0                 0
IR drop (sign-off, straps fed)     0.027%            3%
IR drop (flow, edges fed)          0.48%             3%
Hold buffers                       3.09% of cells    8%
Cell area                          600,428 um2
Utilization                        47.1%
================================== ================= ================

The two project checks pass on this database (``make clock-report``, ``make hold-buffers``). The
clock report reads the slow corner's SPEF for both of its corners.

B stepping
----------

``make eco-estimate`` repairs a copy of the routed database at the B stepping's limits (hold
uncertainty 0.06 ns, maximum transition 1.0 ns) and counts the instances that it adds, resizes or
moves, against the 47,957 instances without taps and fillers. On sign-off's SPEF files it found 4
pins over 1.0 ns and no hold violation (0.126 ns of slack at 0.06 ns). The repair resized 2
cells and added 120 buffers, all of them padding that the repair puts on ends that meet hold
narrowly, so 122 instances (0.25%) are touched against the cap of 1,438 (3%). On the flow's own
SPEF files the count is 5. The clock network stays under 0.22 ns at every corner, so the tree
needs no change for the 1.0 ns limit.

Not checked
-----------

Sign-off's other checks (bench, gate-level simulation, equivalence, crossings, SDC) were not
part of this run. The IR figures rest on the typical-only SRAM views and the estimated macro
power, so they are estimates.
