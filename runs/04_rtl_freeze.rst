Run 04: RTL freeze, outline and the B stepping count
====================================================

We froze the RTL at commit ``6e01ed5``, after the decision-cycle fix of design review row C2.
Synthesis of that RTL gives 36,477 cells, 9 of them the SRAM macros, with ``LANES = 1``. The cell
count per unit comes from a second synthesis that keeps the units as modules (35,743 cells in
all, so about 2% fewer than flat):

=============================== ======= =======
Unit                            Cells   Flops
=============================== ======= =======
Input stage                     296     147
Plane control                   27      7
Ring node                       494     203
Configuration                   7,956   4,234
Address generator               1,063   416
Read fabric                     1,059   623
Lane: interpolator              3,075   526
Lane: rotator and window        4,795   478
Lane: FFT                       9,279   2,125
Lane: reorder                   1,588   561
Lane: magnitude                 462     64
Output queue                    5,549   2,982
Top, wrappers, reset, macros    100     19
=============================== ======= =======

The lane is 19,236 cells, so two lanes would come to about 55,000 cells. One lane is nearest the
planned 36,000, and ``LANES = 1`` stays, which is also the only choice that the floorplan serves
(design review R8).

Outline
-------

The floorplan counts each flop at the area of its scan twin, which gives 525,197.5 um2 of
standard cells before taps, buffering and the clock tree. With 2,467,020.3 um2 of macros over
0.45 and a ratio of 1.4, the die is 3,076.48 by 2,197.76 um and the core 3,056.24 by 2,176.00 um
(1.3998:1 and 44.99% after rounding to sites and rows). ``flow/settings.tcl`` now holds that die
size, and the floorplan report says ``outline frozen``.

The core is 84 um wider than the 2,972 um that four banks, three 60 um gaps and two 30 um end
strips need (design review R10), so the gaps stay at 60 um and each end strip is 71.9 um.

B stepping count
----------------

``make eco-estimate`` repairs a copy of the routed A database of the frozen RTL at 60 ps of hold
uncertainty and 1.0 ns of maximum transition, on the kit's extraction, and counts what changes
(design review R7)::

   before       setup 0.637 ns, hold 0.133 ns, 111 slew violations
   after        setup 0.637 ns, hold 0.123 ns, 0 slew violations
   instances    48201 (taps and fillers left out)
   touched      25: 16 added, 9 resized, 0 moved
   share        0.05 % (cap 3 %, 1446 instances)

The clock tree already meets 1.0 ns at every corner, so none of the 25 is a clock cell. The
estimate rests on the layout tool's own repair and timer, not on sign-off's.
