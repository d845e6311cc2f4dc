Run 09: the C stepping's clock tree
===================================

The C stepping is a new clock tree and routing on the A stepping's placement,
inside A's abstract, to recover the power and the margin that the ``clk`` tree
of A and B costs (specification, Clock distribution). This record covers the
trials that decided the tree, judged at the tree stage and after routing, and
the first two sign-off runs of C, which failed. The final layout and its
sign-off are run 10.

The tool's own tree
-------------------

The first trials rebuilt the tree on A's placement with the tool's tree
builder and read it on placement estimates (session scripts outside the
repository, not kept). Latencies are at ss, clock power at tt with the timer's
default activity. On A's tree this estimate read 16.4 mW, where sign-off reads
15.49 mW on the workload.

.. table:: Trees at the tree stage, placement estimates

   ====  ================================================  ========  ====================  ========
   tree  change                                            cells to  latency at ss, ns     clock
                                                           a sink    min / mean / max      mW
   ====  ================================================  ========  ====================  ========
   e0    A's settings                                      15-16     4.79 / 4.95 / 5.03    16.4
   e1    gates moved to their registers, ``sdlclkp_4``     15-17     4.95 / 5.06 / 5.17    16.5
   e2    e1 and 500 um between tree cells                  15-16     4.91 / 5.01 / 5.10    16.1
   e3    e1 and leaves of 40 sinks within 150 um           15-17     4.91 / 5.04 / 5.12    15.7
   e4    e1 and insertion delays left out of balancing     14-19     4.34 / 5.13 / 6.01    15.9
   e5    own trunk to 12 taps, the tool's tree below       5-14      3.86 / 5.22 / 6.30    15.7
   e6    own trunk to 24 taps, the tool's tree below       4-13      4.22 / 5.89 / 6.95    16.3
   o10   own tree, inverters at the top                    6         2.85 / 3.32 / 4.06    14.8
   ====  ================================================  ========  ====================  ========

Whatever its settings, the tool's builder made a tree of 13 or more levels,
branching in twos (its trunk buffers are named down to level 13), and no
setting brought a sink under 14 cells. Below taps of our own it balanced each
tap alone, so taps with few sinks came out 3 cells deep and the others 8.
The tree of our own (``flow/clock_tree.tcl``) puts every sink at the same
depth and was taken on.

Routed trials
-------------

Each trial ran the C flow to the finished database (``make finish-c`` or
``make layout-c``, about 3 minutes) and the own checks on it. Latencies are
from the clock report on extracted wires.

.. table:: Routed C trials, clock report at ss and hold-buffer count

   =====  ==========================================  =======  ====================  =======  ======
   trial  change                                      cells    register latency at   hold     edge
                                                      to a     ss, ns                buffers  at tt,
                                                      sink     min / mean / max               ns
   =====  ==========================================  =======  ====================  =======  ======
   c1     first own tree                              6-7      2.53 / 3.14 / 3.67    not run  not run
   c2     macro gates moved and sized, sink pins at   7-8      2.74 / 3.33 / 3.82    4,360    not
          their pin shapes                                                                     read
   c3     cells sized towards each level's median     7-8      2.96 / 3.43 / 3.91    1,957    0.188
   c4     gates limited to 0.08 pF                    7        2.85 / 3.44 / 4.06    3,804    0.206
   c5     leaf edge 0.14 ns as a hard limit           7-8      2.96 / 3.43 / 3.88    2,523    0.133
   c6     one tie cell for each spare                 7-8      2.98 / 3.43 / 3.87    2,673    0.137
   c8     sizing against the fast corner              7-8      not run               2,408    not run
   c9     hold margin just under zero before routing  7-9      2.91 / 3.40 / 3.81    1,946    0.132
   c10    test enables repaired without the case      7-8      2.90 / 3.29 / 3.66    1,330    0.128
          analysis
   =====  ==========================================  =======  ====================  =======  ======

The macro port gates of c1 stayed where A's placement had put them, an
``sdlclkp_1`` driving a long wire to the macro's clock pin at 1.9 ns, so from
c2 on every gate moves to its pins. The sizing of c3 brought the hold buffers
from 4,360 to 1,957, but it let leaves shrink until a register clock pin read
188 ps at tt, over the bar of 150 ps. c5 makes the edge a hard limit (the
review's finding C-R5). A lower load bound under the gates (c4) put a level
below many of them that the rest of the tree did not have, and skew grew.

The hold repair of the flow pads ends that meet hold narrowly whenever its
margin is zero or more. In c8 the repair on global routes added 1,872 buffers
for 36 failing ends. A margin just under zero stops that (c9), and the repair
on extracted wires keeps its 0.02 ns margin and has the last word. Sizing
against the fast corner, where hold is repaired, took the count from 2,673 to
2,408 (c8).

First sign-off runs
-------------------

Sign-off of c5 (``signoff run signoff/neckar_ciu_c.toml``, about 30 minutes) passed
26 checks, among them slack, clocks, frozen, equivalence, LVS and IR, and
failed five::

   FAIL  routing      fail rules/Cut_Spacing/mcon: 3 ... spare_12_low at 1080.770 1502.800 um, spare_3_low ...
   FAIL  drc          fail rule/ct.2: 3 of 'ct.2 : min. mcon spacing : 0.19um' at (1080.77, 1502.80) ...
   FAIL  electrical   fail slew/func/ss_100C_1v60: 9 pins over; worst u_address.read_address_b[16]$_DFFE_PP_/SCE 1.003 ns (at most 1)
   FAIL  goals        fail clock_power_mw: 15.907 (at most 11)
                      fail power_mw: 104.64 (at most 100)
   ERROR record       runs/signoff.csv has no row for neckar_ciu_c
   figures: setup_slack_ns=0.4629 hold_slack_ns=0.069151 cell_area_um2=6.1632e+05 wire_length_um=2.8766e+06

One tie cell held the inputs of a whole group of 14 spares, and its contacts
crowded. Each spare now has its own tie cell (c6). The scan enable pins were
3 ps over the limit, so the repairs on routed wires of C keep a 30% slew margin
(c7). The second sign-off, of c7, read 31 pins over the limit, up to 1.182 ns,
all on the test enable (``SCE``) pins of clock gates and their buffers::

   FAIL  electrical   fail slew/func/ss_100C_1v60: 31 pins over; worst u_bank_a0.u_write_gate.u_cell/SCE 1.182 ns (at most 1), rebuffer39/A 1.159 ns

The constraints hold ``scan_en`` and ``test_mode`` constant in both modes, so
the flow's timer sees no edge on those nets and its repair leaves them, and the
gates' moves had stretched them. The tree stage now repairs them without the
case analysis (c10). A partial sign-off of c10 (``--only
electrical,slack,clocks``) then passed all three groups, with setup +0.764 ns
and hold +0.062 ns.

Power
-----

The clock power of c5 on the workload, 15.91 mW, is no better than B's
15.49 mW. Sign-off's instance list puts 12.3 mW of it in 1,080 ``clkbuf_16``
cells, 730 of them leaves. The leaf edge must stay under 150 ps at tt, and on
the scattered registers of the gated groups a ``clkbuf_8`` leaf meets that only
for a few sinks, so the leaves are strong and many. The same list puts 9.1 mW
of B's clock power in its 837 ``clkbuf_8`` cells. The tree of our own saves
cells (1,657 tree cells in c6 against B's 3,137) but not power.

What was not run: the trials' power was read only on placement estimates,
except c5 and c7, and no trial changed the number of sinks that a leaf drives
against the edge bar.
