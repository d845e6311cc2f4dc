Run 05: sign-off of the A stepping
==================================

This is the whole sign-off run of the A stepping on the frozen RTL and outline: ``make layout``
from a clean build folder at commit ``0c6cb9a`` (RTL freeze ``6e01ed5``), then
``signoff run signoff/neckar_ciu.toml --record``. It ended in SIGNOFF PASS, with 29 checks
passed and frozen, rebuilt, levels, faults and record not applicable (the run wrote
``runs/signoff.csv``). The layout, the clock tree and the repairs are those of run 03; the
differences are the decision-cycle fix in the configuration RTL, the frozen outline, the grid fed
only at its strap ends on the west and east edges, and the power workload with the macros'
allowance.

Report lines
------------

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
           slew/func/ss_100C_1v60: 0 pins over; worst u_bank_a3.u_macro/addr1[2] 0.9602 ns (at most 1.5)
           capacitance/func/ss_100C_1v60: 0 pins over; worst u_table.u_macro/dout0[24] 22.18 fF (at most 27.56)
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
           static, with ideal supplies: VGND over its 80 pin shapes on met5; VPWR over its 80 pin shapes on met5
   PASS  drc          3 of 3 items passed, 1985 s
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
           survivor 9 (all): u_lane0.u_fft.u_twiddle_eighth.first_delay is never reset
           survivor 96 (control): u_address.copy_valid is never reset
           survivor 102 (control): u_address.point_last is never reset
   PASS  rtl          7 of 7 items passed
           not a full proof: 455 of 37785 compare points rest on 20000 random cycles
   SIGNOFF PASS neckar_ciu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

=============================== ============== ==========================================
Figure                          Run 05         Target
=============================== ============== ==========================================
Setup slack, func, ss           +0.643 ns      0 (0.33 ns uncertainty, 5% OCV)
Hold slack, func, ff            +0.147 ns      0 (0.04 ns uncertainty)
Setup slack, shift, ss          +10.854 ns     0
Clock-pin slew, tt              119.3 ps       150 ps
Clock skew, clk                 0.496 ns
Port register skew              0.253 ns       0.5 ns (3% with macros)
Worst slew, ss                  0.960 ns       1.5 ns
Static IR drop                  0.38% (6.9 mV) 3%
Power on the workload, tt       104.2 mW       estimate: macros per the specification
Cell area                       606,828 um2
Utilization                     47.2%          45% at the start
Wire length                     2.85 m         met1 to met4
DRC markers, router violations  0, 0           0
Cycles per hypothesis           2,048          2,048
=============================== ============== ==========================================

The macro paths rest on typical-only SRAM views with 10% derate, so their slacks, and the power
and drop figures that include the macros, are estimates. The power adds 4.36 mW to each bank and
1.18 mW to the table, the difference between the specification's 5 mW and 2 mW and what the
Liberty views charge on the workload (0.63 to 0.65 mW a bank, 0.82 mW for the table). Density
was not checked by the DRC deck.

Not checked by sign-off, and run beside it: the floorplan and scan check, the four-state reset
check, the scan shift through every chain, the clock report and the hold-buffer share (see the
runs table).
