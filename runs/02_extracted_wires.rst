Run 02: estimates and repair on extracted wires
===============================================

This run carries the fixes of run 01: the open flow's layer values for the estimates, extraction
with the kit's rules for each corner, the SDC read again on extracted wires, a repair round after
detailed routing, a clock tree built to 0.2 ns at its leaves, the OpenROAD antenna check with
diodes and pin buffers, and no and2_0 from the repairs. Sign-off ran placement, macros, grid,
routing, antenna, electrical, clocks, slack, drc, lvs, power and ir on it. Every check passed but
antenna.

Failing lines
-------------

::

   nets: 15 nets break an antenna rule: _00799_ on met3 at u_table.u_macro/web0 (ratio 10684.80,
     at most 2773.88), net2047 on met4 at u_fabric.g_capture[3].word_b[21]$_DFF_P_/D
     (ratio 3086.49, at most 2952.08) ...

Diagnosis
---------

The flow's own OpenROAD check had passed the same layout. It read the kit's cell LEF, where
diode_2 has a gate area of 0.43 um2 besides its diffusion. Sign-off reads the open flow's
platform LEFs, where the diode has diffusion only. A net that carries a diode therefore looked
safer to the flow than to sign-off, by enough to hide all 15 pins. The technology LEFs agree on
every antenna rule.

Fix
---

The antenna check in the route step now reads the platform's technology and cell LEFs, as
sign-off does. On the same route it then found the 15 pins in its first round, protected them
(buffers at the table's web0 and at one of its address pins, diodes at the others) and found none
in the second. Run 03 is that layout.

Two further changes came from reading this run. The flow's IR step placed a source at the middle
of each met5 pin shape, and one shape of each pin runs the whole length of its strap, so the rails
were also fed in the middle of the die. It now feeds them only at the strap ends on the west and
east edges, as the chip will. Sign-off also feeds the straps over their whole length (0.03% of drop), so the flow's
own figure is the one that shows the edge feed. It reads 0.48% at a uniform activity of 0.1,
which charges about 150 mW against the 52.5 mW of the workload. The second change removed the
via resistances that the flow set before extraction, because the kit's technology LEF already
holds the same values.

Figures
-------

Sign-off figures, func mode, with run 01 for comparison.

=============================== ============== ==============
Figure                          Run 01         Run 02
=============================== ============== ==============
Setup slack, ss                 -2.087 ns      +0.478 ns
Setup TNS, ss                   -21.26 ns      0
Hold slack, ff                  +0.075 ns      +0.146 ns
Worst slew, ss                  2.412 ns       0.963 ns
Slew over limit, ss             166 pins       0
Capacitance over limit          19 pins        0
Clock-pin slew, tt              274.6 ps       112.8 ps
Clock latency, ss (mean)        3.63 ns        5.00 ns
Port register skew, ss          0.226 ns       0.177 ns
Antenna nets                    13             15
DRC markers                     10 (npc.2)     0
Router violations               0              0
IR drop (sign-off)              not run        0.027%
Power, workload, tt             not run        52.5 mW
Cell area                       563,913 um2    600,302 um2
Utilization                     46.6%          47.1%
=============================== ============== ==============

The cell area grew by 6%, mostly in clock buffers (2,612 against 1,832) and hold buffers.
