============================
Neckar-CIU integration notes
============================

Neckar-CIU is a hard block, ``neckar_ciu``, with nine SRAM macros inside. It
takes pulse-compressed planes on its west edge, sends bin magnitudes to the
CFAR detector on its east edge and is configured over the register ring on its
north edge. These notes are for the chip team. The ports, protocols and
registers are in the interface specification, and the
design, floorplan and budgets in the specification.

Status
======

This is release 1.3 of the block: the A, B, C and C1 steppings and the 100 MHz
grade (section The 100 MHz grade). The RTL is frozen at commit ``6e01ed5`` and
the outline at 3,076.48 by 2,197.76 um. All five are signed off at the release
bars (SIGNOFF PASS) by one ``make signoff`` from a clean checkout of commit
``277793d`` (run 25), which also ran the own checks and wrote the hand-off
views of all five. C has A's abstract and can replace B
without a change to the chip floorplan; its timing views and clock insertion
delays differ (section Clock insertion delay). C1 is C with the
``OUTPUT_STALL`` status bit, made in the metal layers alone (section Spare
cells), and takes C's place unchanged. The README gives the commit and the run
that made each figure.

Clocks
======

.. table:: Clocks

   ==============  ===================  ========================================================
   port            period               source and requirements
   ==============  ===================  ========================================================
   ``clk``         11.111 ns (90 MHz)   the chip's core clock, at 90 MHz (100 MHz in the grade) or
                                        slower down to three times the ``ring_clk`` frequency,
                                        running while ``rst_n`` or ``ring_rst_n`` is low
   ``ring_clk``    50 ns (20 MHz)       the register ring's clock, asynchronous to ``clk``, any
                                        frequency up to 20 MHz, running while ``ring_rst_n`` or
                                        ``rst_n`` is low
   both            40 ns (25 MHz)       from the tester in scan shift
   ==============  ===================  ========================================================

Either clock may stop while both resets are high. Processing and a register
access in flight resume with nothing lost when it starts again. Timing is
closed only at the rated clocks (specification, section Clocks, modes and
resets).

The bank read data are captured half a period after the macros' falling clock
edge, so the duty-cycle error of ``clk`` at the block's pin comes straight off
a margin of about 4.2 ns (an estimate from typical-only SRAM models, see the
specification, section Budgets). The block's port budgets count from the mean
clock arrival at the block's registers, so the chip's timing of the ports must
add the block's clock insertion delay.

Clock insertion delay
---------------------

The table gives the delay from each clock pin to the clock pins of the
block's sinks (registers, clock gates' registers and the macros' clock pins),
from the clock report of the released layout (``make clock-report``, one
session for each corner with that corner's extraction). Both revisions have
the same tree, and their figures agree to the picosecond. The timing models
already contain these delays in their arcs from ``clk`` and ``ring_clk``. The
chip balances the pulse compressor's and the detector's clocks against the
mean, so that a register there sees the same edge as the block's registers.

.. table:: Clock insertion delay, ns

   ============  ==============  ======  =======  =====  =====  =======
   clock         corner          sinks   levels   min    mean   max
   ============  ==============  ======  =======  =====  =====  =======
   ``clk``       ss_100C_1v60    12,240  15, 16   4.593  4.898  5.108
   ``clk``       tt_025C_1v80    12,240  15, 16   2.507  2.679  2.794
   ``clk``       ff_n40C_1v95    12,240  15, 16   1.656  1.780  1.858
   ``ring_clk``  ss_100C_1v60    163     5        1.596  1.641  1.659
   ``ring_clk``  tt_025C_1v80    163     5        0.884  0.915  0.924
   ``ring_clk``  ff_n40C_1v95    163     5        0.594  0.618  0.623
   ============  ==============  ======  =======  =====  =====  =======

The ``clk`` tree is deep for its size, nearly half the period at ss. Every
sink sits 15 or 16 cells from the pin. Most trunk buffers drive only one or two
others, so much of the depth repeats the wire across the 3 mm die or balances
the ungated branches against the 204 clock gates and the subtrees behind them.
The gated configuration registers come last. A later revision could shorten
the tree, as the README says under weaknesses.

The C stepping has a clock tree of its own (specification, Clock
distribution). Its ``clk`` sinks arrive about 1.9 ns earlier at ss than in A
and B, so the chip's clock must be balanced again when C takes B's place, from
C's own timing models. The figures below are from the clock report of the C
layout of run 15 (``make clock-report-c``, flow of commit ``6218281``).

.. table:: Clock insertion delay of the C stepping, ns

   ============  ==============  ======  =======  =====  =====  =======
   clock         corner          sinks   levels   min    mean   max
   ============  ==============  ======  =======  =====  =====  =======
   ``clk``       ss_100C_1v60    12,240  7, 8     2.551  2.991  3.393
   ``clk``       tt_025C_1v80    12,240  7, 8     1.448  1.677  1.903
   ``clk``       ff_n40C_1v95    12,240  7, 8     0.986  1.133  1.290
   ``ring_clk``  ss_100C_1v60    163     5        1.570  1.623  1.633
   ``ring_clk``  tt_025C_1v80    163     5        0.876  0.907  0.916
   ``ring_clk``  ff_n40C_1v95    163     5        0.591  0.614  0.621
   ============  ==============  ======  =======  =====  =====  =======

The only paths between ``clk`` and ``ring_clk`` are inside the block, through
its two-flop synchronizers, and the chip needs no constraint for them.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins. Each is synchronized inside the block
on assertion and release, so it needs its clock running.

.. table:: Minimum reset lengths

   ===============  ================================================
   reset            minimum length
   ===============  ================================================
   ``rst_n``        4 ``ring_clk`` cycles and 8 ``clk`` cycles (200 ns)
   ``ring_rst_n``   4 ``ring_clk`` cycles (200 ns)
   ===============  ================================================

The specification derives these lengths (section Minimum reset lengths). The
resets may be asserted and released in any order, alone or together. At
power-up both should be held for at least 200 ns with both clocks running.
Until a reset has passed its synchronizer, two or three edges after the pin
falls, the outputs of its domain have no meaning.

Each reset alone leaves the other domain working. A core reset clears the
configuration and loses the planes and words in flight, and ``det_valid`` can
fall without a transfer. The ring keeps answering requests, with
``CORE_IN_RESET``. A ring reset keeps the configuration, and processing goes
on. After a core reset the input stage discards samples up to and including the
first ``pc_last``, so the first plane after the reset is lost even when the
pulse compressor starts it cleanly.

After power-up the software loads the table (``STOPPED`` is 1 after the core
reset), writes the configuration and writes ``CONTROL`` = 0x3 to commit and
run. The table is an SRAM and must be reloaded after power-up, but not after a
reset.

Register ring
=============

The block is node 3 of the register ring (parameter ``NODE_ID`` of
``ciu_ring_node``, set in ``neckar_ciu``). It can sit anywhere on the ring. Its
``ring_in_*`` pins take the previous node's output and its ``ring_out_*`` pins
feed the next node, and a packet that passes through costs one ``ring_clk``
cycle. The ring master must keep to one outstanding transaction on the whole
ring. The ring pins are on the north edge, over the gap between the first and
second bank columns from the west.

Pins
====

The pulse-compressor pins are on the west edge, the detector pins on the east
edge, the ring pins on the north edge, and the clocks, resets and test pins on
the south edge. The specification lists where each group sits along its edge
(section Floorplan), and the interface specification gives the order of the
detector pins (section Detector pin order), which the floorplan report also
lists as placed. The inputs are timed with a ``sky130_fd_sc_hd__buf_2`` driver
and the outputs with a 20 fF load, so the chip should keep its drivers and
loads at the pins within these.

Power
=====

The block has one supply pair, ``VPWR`` and ``VGND``, which also supplies the
macros. Its grid runs met4 vertically and met5 horizontally, and the met5
stripes end in supply pins on the west and east edges. The chip's core ring
must connect to the met5 pins on both edges. The block uses met1 to met4 for
signals and met4 and met5 for power over its whole area, so the chip cannot
route over it.

The static IR drop is shared out between the levels, because the drops add. The
block holds its drop within 3% of the supply on each rail, measured from its
met5 pins with the macros at 5 mW per bank and 2 mW for the table (estimates
from typical-only models). The chip's grid must therefore hold its drop from
the pads to the block's pins within the chip's total limit less those 3%.

Scan
====

.. table:: Scan

   =======================  ==================================================
   item                     value
   =======================  ==================================================
   chains                   8, ``scan_in[c]`` to ``scan_out[c]``
   clock of chains 0 to 6   ``clk``
   clock of chain 7         ``ring_clk``
   shift clock              25 MHz on both clocks
   shift mode               ``scan_en`` = 1 and ``test_mode`` = 1, resets held
                            at 1
   functional mode          ``scan_en`` = 0 and ``test_mode`` = 0
   =======================  ==================================================

All flops are scan flops (in C1 all but the two flops of the metal-only patch,
section Spare cells), and the chains are stitched by location after
placement, so their lengths come from the layout. In the released layout
chains 0 to 6 hold 1,746 flops each and chain 7 holds
163, so a full shift takes 1,746 cycles, about 70 us at 25 MHz. ``test_mode``
bypasses the reset synchronizers, so the tester drives the resets directly.
While ``scan_en`` is high the memory wrappers hold all chip selects inactive,
and shifting never writes a bank or the table. The macros themselves are not in
any chain.

Hand-off views
==============

Four revisions are handed over: the A stepping, the B stepping (see the
specification, section Revisions), the C stepping, a new clock tree and
routing of the same netlist, and the C1 stepping, C with a metal-only
functional change. ``make handoff`` writes the views of each revision
into ``build/handoff/A/``, ``build/handoff/B/``, ``build/handoff/C/`` and
``build/handoff/C1/`` and checks them. The cell is ``neckar_ciu`` in all four.

C has A's abstract: the same outline, pins, pin shapes and order, macro
placement and power grid, which sign-off's frozen check (outline, pins, pin
order) and the project's abstract check (``make abstract-check-c``: macros,
pins and every shape of the grid against A's layout) hold. Its LEF has A's size, pins and
pin shapes (only the pins' antenna figures and the obstructions differ), so it
takes B's place in the chip floorplan unchanged. Its timing models differ:
the clock arcs are about 1.9 ns shorter at ss, and the chip's clock balance and
timing must be redone with C's Liberty and SPEF views. C uses B's constraints
(1.0 ns transition, 60 ps hold uncertainty).

Each corner's SPEF is extracted with OpenROAD's extractor and the kit's rules,
the engine and rules that sign-off runs. The views of release 1.1 took the
router's own extraction instead, which with the same rules file reads 8% more
wire capacitance (ground capacitance 23% more, coupling 17% less), about 20%
more on the data nets of the interpolator's adders and a few per cent less on
the upper levels of the clock tree. On those adder paths this cost 0.23 ns in
C (+0.320 ns against sign-off's +0.550 ns, from ``pulse_fraction_3[2]`` to
``out_re[9]``) and 0.17 ns in A, and C's worst hold at ff read 19 ps high. A
had seemed to agree only because its worst path, the ``det_ready`` input, is
short. The clock arrivals, reconvergence credit, uncertainty and setup times
of both timers were the same, and the flow's timer on sign-off's own SPEF read
the path at +0.548 ns. On views written by OpenROAD's extractor, the flow's
timer and sign-off agree within 2 ps on that path and within 1 ps on the worst
setup and hold of A and C. Chip timing that read release 1.1's SPEF files
should take the new views.

Spare cells
-----------

C carries 468 spare cells for later metal-only fixes, in 36 groups on a grid of
10 columns by 8 rows over the core, where a point is at least 20 um clear of
the macros (``flow/spare_cells.tcl``). Each group holds 11 gates and 2 flops.
Every input pin of a spare has its own tie cell (``conb_1``, 1,008 in all) that
holds it low. The flops' clocks are tied low as well, so they are no clock
sinks and no part of the scan chains.

.. table:: Spare cells of each group

   ====================  =====  ===========
   cell                  count  tie cells
   ====================  =====  ===========
   ``inv_2``             2      2
   ``buf_4``             1      1
   ``nand2_2``           2      4
   ``nor2_2``            2      4
   ``a21oi_2``           1      3
   ``o21ai_2``           1      3
   ``mux2_2``            1      3
   ``xor2_2``            1      2
   ``dfrtp_2``           2      6
   ====================  =====  ===========

A metal-only fix finds the nearest group by the instance names
``spare_<group>_<index>`` (ties ``spare_<group>_<index>_tie_<pin>``), cuts the
ties of the pins that it uses, and wires the spare's inputs and output on the
metal layers.

The C1 stepping
---------------

C1 is C with the ``OUTPUT_STALL`` status bit (interface specification, section
Register map), made in the metal and via layers alone by ``make eco-c1``
(``eco/eco_c1.tcl``) on C's routed database. Its cells, their places, fill,
taps, macros, pins, outline and the met5 grid are C's, so the fab makes only
the masks that the mask list of the C1 record names. It has C's abstract and
constraints and takes C's place in the chip floorplan unchanged.

The patch uses 14 spares in five groups, cuts their 24 input ties, and routes
only the nets that it touches. Each existing net that it reads was taken from
C's netlist, and the equivalence of the routed C1 netlist with the patched RTL
proves what each one carries.

.. table:: Spare cells used by C1

   ======  =====================================  ================================================
   group   cells                                  use
   ======  =====================================  ================================================
   31      ``inv_2``, ``dfrtp_2``, ``mux2_2``,    the decision with a due cell, registered
           ``buf_4``                              (``u_address.start_due``), the held start
                                                  against ``start_pending``, and its driver
   22, 14  ``buf_4`` each                         repeaters on the 1.9 mm to the configuration
                                                  block
   10      ``buf_4``                              repeater of the status read strobe
   6       two ``nand2_2``, two ``inv_2``,        the sticky bit (``u_config.output_stall_seen``)
           ``a21oi_2``, ``o21ai_2``, ``dfrtp_2``   and its OR into bit 6 of the reply register
   ======  =====================================  ================================================

.. table:: Existing nets that the patch reads

   ==============  ===============================================================
   net             carries
   ==============  ===============================================================
   ``net3471``     inverted start decision with a due cell, the input of
                   ``start_pending``'s D gate
   ``net3850``     inverted ``u_address.start_pending``
   ``_26228_``     completed write to ``STATUS``, the clear strobe of the
                   other sticky bits
   ``net2038``     ``reg_write_data[6]``
   ``_24909_``     completed read of ``STATUS``
   ``_25365_``     the old D input of ``u_config.reg_read_data[6]``
   ==============  ===============================================================

The two new flops are plain ``dfrtp_2`` spares, not scan flops, so they are
on no chain and are the only flops of C1 outside the chains.
``u_address.start_due`` is clocked by ``clk_leaf_1118_net`` and
``u_config.output_stall_seen`` by ``clk_leaf_966_net``, the leaves of the
nearest ``clk`` sinks, and both take the core reset from the buffer tree of
their neighbours (``net5088`` and ``net3727``). In shift mode ``clk`` runs and
the resets are held off, so both flops load whatever the shifting chains
present to their logic, and ``OUTPUT_STALL`` may read 1 after a scan test until
the next core reset. The scan test cannot set or observe the new logic, so its
stuck-at faults (about 76, counted on the netlist) are covered by the
functional testbench only.

.. table:: Views of each revision

   ==============  ===================================  =================================================
   view            file                                 content
   ==============  ===================================  =================================================
   GDS             ``neckar_ciu.gds``                   the routed block with the cells and macros
   abstract        ``neckar_ciu.lef``                   size, pins on their edges, obstructions, met5
                                                        supply pins at the strap ends
   timing models   ``neckar_ciu_<corner>.lib``          ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95, each
                                                        written in a session with one corner
   netlists        ``neckar_ciu.v``,                    the routed netlist with the scan chains, without
                   ``neckar_ciu_power.v``               and with supply pins
   parasitics      ``neckar_ciu_<corner>.spef``         one per corner (maximum, nominal, minimum RC)
   constraints     ``neckar_ciu_func.sdc``,             each mode as applied to the routed block
                   ``neckar_ciu_shift.sdc``
   pin order       ``neckar_ciu_detector_pins.txt``     the detector pins, south to north on the east edge
   ==============  ===================================  =================================================

The timing models describe mode ``func`` only, and they leave out the
exceptions on ``rst_n`` and ``ring_rst_n``, which get ordinary setup and hold
arcs. The chip must treat both resets as asynchronous inputs, as the block
does. No chip-level test has used the LEF or Liberty views yet, and the SRAM
parts of every timing view rest on the macros' typical-only models.


The 100 MHz grade
=================

The 100 MHz grade (``neckar_ciu_100mhz``) is a faster speed grade of the same
block for chips that run the core clock at 10.0 ns. It drops into the same chip
floorplan: its outline, pins, pin order, macros, power grid and supply pins are
those of the A stepping, which the sign-off frozen check and the project's
abstract check hold it to, and its register map, protocols and reset rules are
unchanged. Its own synthesis and layout make it a different netlist, so it has
its own timing models and hand-off views (``make handoff-grade``, folder
``build/handoff/GRADE/``).

What the chip sees change:

.. table:: The grade against the 90 MHz part

   ==============================  ==========================  ==========================
   item                            90 MHz part                 100 MHz grade
   ==============================  ==========================  ==========================
   ``clk`` period                  11.111 ns                   10.0 ns
   ``clk`` low phase at the pin    no figure (4.2 ns margin)   at least 4.5 ns
   detector budget, each side      3.58 ns of ours             2.47 ns of ours, the
                                                               detector's 7.2 ns unchanged
   pulse-compressor budget         5.78 ns of ours             4.67 ns of ours
   scan ports, mode func           4.4 ns                      4.0 ns
   ``rst_n`` to its synchronizer   11.111 ns                   10.0 ns
   hold uncertainty                60 ps (B, C, C1)            60 ps
   maximum transition              1.0 ns (B, C, C1)           1.0 ns
   ==============================  ==========================  ==========================

The grade's clock tree is the A stepping's kind of tree, deeper than C's: the
mean ``clk`` arrival at the registers is 5.16 ns at ss, 2.86 ns at tt and
1.91 ns at ff (sign-off run 23), against C's 2.99, 1.68 and 1.13 ns. The chip's
clock must be balanced for the grade from its own timing models, as for C. The
macro power estimates of the specification scale with the clock to 5.56 mW per
bank and 2.22 mW for the table, and the grade holds its static IR drop within
3% per rail at those figures (0.42% in sign-off). Its power on the workload is
115 mW against 104 mW for B at 90 MHz, so the chip's grid and the package see
about 11% more current from the block.

The ring clock stays at 20 MHz, scan shift at 25 MHz, and the minimum reset
lengths stay 200 ns at the nominal clocks. The spare cells are those of the C
stepping, so later metal-only fixes work on the grade as they did on C.
