Run 01: first layout through sign-off
=====================================

The committed flow ran from the synthesized netlist to GDS in under two minutes, and its own
final reports showed positive setup and hold slack with no slew or capacitance violation. The
full sign-off run on that layout failed slack, electrical, clocks, antenna and drc. LVS,
routing, placement, grid and macros passed. Power and IR did not run, because the workload test
fails on the RTL as well, and that is outside the layout.

The project's clock report also put the table's port-0 clock pin 0.52 ns after its capture
registers at ss, against its bound of 0.5 ns.

Failing lines
-------------

::

   setup/func/ss_100C_1v60 fail -2.087 ns (at least 0), u_ring.u_requester.cross_address[4]$_DFFE_PP_/Q
     to u_config.reg_read_data[15]$_DFFE_PP_/D; 25 of 25449 endpoints miss, by 21.26 ns in all
   slew/func/ss_100C_1v60 fail 166 pins over; worst u_bank_a3.u_macro/din0[7] 2.412 ns (at most 1.5)
   capacitance/func/ss_100C_1v60 fail 19 pins over; worst u_address.next_range_step[6]$_DFFE_PP_/Q 117.1 fF (at most 102.5)
   capacitance/func/tt_025C_1v80 fail 3 pins over; worst u_table.u_macro/dout0[27] 32.77 fF (at most 27.56)
   slew/func/tt_025C_1v80 fail 274.64 ps (at most 150), u_config.g_staged_group[0].g_staged_word[2].word[2]$_DFF_PP0_/CLK;
     5781 of 12389 pins over
   nets fail 13 nets break an antenna rule: ring_in_data[2] on met4 at rebuffer720/A (ratio 3165.35, at most 2773.88)
   rule/npc.2 fail 10 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'

Diagnosis
---------

The flow's final timing saw no wires at all. The router's extraction hands its result to the timer
only through a SPEF file, and the finishing step never read one back, so the 1.35 ns of slack in
its report was the slack of an unloaded netlist. Timing the same database with a SPEF that we
extracted with the kit's slow-corner rules gave -2.27 ns, close to sign-off's -2.09 ns.

The estimates before routing were optimistic as well. Signal wires were estimated on met2 and
met3 and clock wires on met3 and met4, with the technology LEF's values. Against the SPEF of
sign-off, a placement estimate with the open flow's per-layer values for sky130hd came within
3% on the worst slack (-2.02 ns against -2.09 ns) and within 5% on clock-pin slew (432 ps against
456 ps at ss), where the old values read 0.97 ns and 325 ps. Repairs and the clock tree were
therefore sized for lighter wires than the router laid. The din0 nets are an example. One bufinv_8 drives 2.3 mm of write strip to four banks, which the estimate put at
0.78 ns of slew and sign-off at 2.41 ns.

The clock tree was built to the 1.0 ns transition of the B stepping, from which the tree builder
took a leaf target of 326 ps at ss. That gives 275 ps at the typical corner with real wires,
against sign-off's 150 ps. Its gated branches were buffered, like the rest.

The router's own antenna check passed all 13 nets. On those nets it read ratios 2.8 to 8 times
lower than OpenROAD's checker, which sign-off runs and which counts all the metal that lower
layers join to the gate.

Every npc.2 marker lies between an and2_0 and an o21ai or clkbuf_1 neighbour. The nitride cut of
and2_0 has a notch 0.16 um from the cell edge. Only two and2_0 cells came from synthesis, and the
rest were chosen by the repairs.

Fix
---

Run 02 takes the open flow's layer values for the estimates, extracts the routed layout with the
kit's rules for each corner (max at ss, min at ff), and reads the SDC again on the extracted
wires, since the port budgets count from a register picked at the mean clock arrival. After
detailed routing, the design is repaired on extracted wires with the placement's slew and load
margins, 0.3 ns of setup margin and 0.1 ns of hold margin. The tree is built to a leaf transition
of 0.2 ns at ss. The routed layout is checked with OpenROAD, and each gate that it names gets
diodes, or a buffer with a larger gate at a macro pin or where the ratio is more than 1.5 times
the limit. Repairs may no longer choose and2_0, and the two from synthesis keep a free site on
each side, as conb_1 already did.

Figures
-------

Sign-off figures of this run. Run 02 gives the figures after the fix.

=============================== ==============
Figure                          Run 01
=============================== ==============
Setup slack, func, ss           -2.087 ns
Setup TNS, func, ss             -21.26 ns
Hold slack, func, ff            +0.075 ns
Slew over limit, ss             166 pins
Clock-pin slew, tt              274.6 ps
Table clk0 to capture, ss       0.52 ns
Antenna nets                    13
DRC markers                     10 (npc.2)
Router violations               0
Cell area                       563,913 um2
Utilization                     46.6%
=============================== ==============
