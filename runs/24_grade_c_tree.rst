Run 24: the grade on the C stepping's clock tree (not taken)
============================================================

Run 23 traced the grade's narrowest margin, ``det_ready`` into the read
pointer at +0.050 ns, to on-chip variation on the 5.1 ns deep tree. Run 21 had
set the C stepping's tree aside for the grade on a misreading of the same
figure, and because C's repair on the tree, which changes only the cells of
failing paths, left the port buffer of ``det_ready`` at ``buf_1``. This run
built C's tree, spare cells and margins on the grade's own placement, with the
repair on the built tree sizing every path as the A flow does
(``cts(setup_repair_all)``), then routed, finished and ran the grade's last
repair. The scripts of this variant were not committed; the work tree went
back to the A tree afterwards.

.. table:: The grade on the two trees, flow figures on extracted wires unless named

   ==================================  ===================  ===================
   figure                              A tree (run 23)      C tree (this run)
   ==================================  ===================  ===================
   setup, ss (flow)                    +0.038               +0.112
   hold, ff (flow)                     +0.065               +0.085
   ``det_ready`` class (flow)          +0.050 (sign-off)    +0.113
   ring to core crossing (flow)        +0.758 (on sign-off  +0.298
                                       SPEF)
   interpolator, FFT, rotator (flow)   +0.333, +0.227,      +0.304, +0.305,
                                       +0.472 (on sign-off  +0.300
                                       SPEF)
   last repair                         3 buffers            nothing to do
   standard-cell area                  628,687 um2          602,399 um2
   hold buffers                        3,508 (2.86%)        477 (0.33%)
   ``clk`` insertion at ss, mean/max   5.148 / 5.354 ns     3.020 / 3.364 ns
   port registers from the mean, ss    0.090 ns             0.200 ns
   own checks                          all pass             all pass
   sign-off                            SIGNOFF PASS         FAIL: clocks
   ==================================  ===================  ===================

The sign-off run (with ``--record``) failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 787 s
         fail slew/func/tt_025C_1v80: 179.38 ps (at most 150), u_address.read_address_b[4]$_DFFE_PP_/CLK;
              3 of 12385 pins over

Every other check that ran passed, LVS among them. The run was stopped by hand
during DRC, after 45 min, since the clocks check had already failed and the
build folder was needed for the A tree again, so it wrote no figures. Its power
check's instance table sums to 70.7 mW, which with the 40.1 mW of macro
estimates of the configuration makes about 110.8 mW on the workload, against
115.15 mW on the A tree (a sum of ours, not a sign-off figure).

The three pins (``read_address_b[3]``, ``[4]`` and ``[7]``) hang on one paired
leaf, ``clk_leaf_898``, a ``clkinv_16`` driving 17 pins, so the driver is at its
largest size and the edge is the leaf's wire. On the grade's placement the
address registers of port B sit far apart, and C's leaf grouping (64
registers and 0.22 pF at most) has no bound on a leaf's span. A span bound or a
smaller load bound for the grade's leaves is the next step. It was not tried in
this session, because each layout takes a 50 min sign-off run and the A tree
was already signed off.

One more layout was built from the same placement with smaller paired leaves
(48 registers and 0.16 pF at most), judged by the flow and by our clock report
only. Its registers' worst clock edge at tt read 0.141 ns in the clock report,
which had read run 24's failing leaf at 0.155 ns where sign-off read 0.179 ns,
so it would likely still fail. Setup fell to +0.028 ns in the flow and the cell
area rose to 638,300 um2, so it is not the fix either. Note that our clock
report reads clock-pin edges about 15% faster than sign-off on that leaf.

What was decided. The grade keeps A's tree (run 23). C's tree would give the
``det_ready`` path about 0.06 ns more in the flow's reading, take about a third
of the clock tree's power (C's tree draws 10.5 against 15.5 mW at 90 MHz), cut
the hold buffers from 3,508 to 477 and shorten the insertion delay by 2.1 ns,
so it stays the candidate for the grade once its leaves meet 150 ps at tt.
