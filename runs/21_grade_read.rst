Run 21: the 90 MHz netlist placed at 10.0 ns
============================================

Before any change for the 100 MHz grade, the frozen netlist (``build/synth``,
synthesized for 11.111 ns) was placed under the grade's constraints
(``constraints/neckar_ciu_100mhz_func.sdc``) with the A stepping's flow and with
the C stepping's, and the failing paths were read by class with
``scripts/path_classes.tcl`` (slow corner, placement estimates, the worst path
to each endpoint). The A flow ran to its tree stage, whose repair works on the
built tree. The C flow took the same floorplan, with A's pins copied from A's
DEF, and the same placement (the two placed DEFs are the same), then C's spare
cells, clock tree and repair. The grade's own netlist, synthesized at 10.0 ns,
then went through the A flow with C's spare cells (run 22).

.. table:: Worst setup slack at ss by class, ns (failing endpoints)

   =====================================  =============  =============  =============  =============
   class                                  A flow,        A flow,        C flow,        grade netlist,
                                          placed, ideal  tree           tree           A flow, tree
   =====================================  =============  =============  =============  =============
   ``det_ready`` to the output register   -0.309 (33)    +0.035         -0.866 (98)    +0.089
   interpolator                           -0.406 (12)    +0.155         -0.722 (38)    +0.212
   rotator                                +0.023         +0.108         -0.168 (7)     +0.199
   FFT                                    -0.037 (1)     +0.187         -0.020 (1)     +0.194
   ``pc_*`` ports                         +0.335         +0.355         -0.180 (1)     +0.172
   ring to core crossing                  above +0.5     +0.355         +0.423         +0.314
   accumulator loops                      above +0.5     +0.389         +0.425         above +0.4
   output register to ``det_*``           above +0.5     +0.442         above +0.5     +0.497
   bank read, ``dout1`` to capture        above +0.5     above +0.5     above +0.5     above +0.5
   WNS / TNS                              -0.406/-10.48  +0.035/0       -0.866/-51.40  +0.089/0
   slew violations (1.0 ns)               0              0              115            0
   =====================================  =============  =============  =============  =============

``det_ready``. Placed with ideal clocks, the path ran through the port buffer
(``buf_1``, 0.25 ns), four gates of the ``pop`` and ``load_output`` logic, two
fanout buffers of 19 and 22 loads (0.38 and 0.57 ns) and an ``o22ai`` hold
multiplexer into ``read_row[22]``, a scan flop with reset whose setup is
0.707 ns at ss:

.. code-block:: text

     1    0.010    0.201    0.249    7.481 ^ input7911/X (sky130_fd_sc_hd__buf_1)
    19    0.102    0.324    0.377    8.450 ^ rebuffer5590/X (sky130_fd_sc_hd__buf_6)
    22    0.079    0.350    0.571    9.020 ^ fanout8253/X (sky130_fd_sc_hd__buf_4)
     1    0.002    0.142    0.252    9.273 v _29187_/Y (sky130_fd_sc_hd__o22ai_1)
                           -0.707    8.963   library setup time
                                    -0.309   slack (VIOLATED)

The A flow's repair on the built tree resized the whole path (port buffer
``buf_6``, the enable driven by an ``inv_16``) and closed it. C's repair changes
only the cells of failing paths and left the ``buf_1`` in place. The capturing
registers' clock read 0.566 ns before the register that the port budgets count
from in C's tree (2.696 against 3.262 ns) and 0.49 ns in A's (4.954 against
5.440 ns). This run took both as skew. Run 23 shows that A's figure is on-chip
variation: the reference is taken with the late derate and the capturing
register with the early one, with no reconvergence credit between them, on a
tree 5.1 ns deep. C's figure holds about 0.31 ns of the same on its 3.1 ns
tree and about 0.26 ns of real skew.

Interpolator. The worst path runs from ``range_fraction[3]`` through a fanout
of 17 on a ``buf_2`` (0.70 ns) into a chain of four full adders (0.97, 0.78,
1.11, 1.11 ns at ss) and a carry-propagate adder into ``far_row[0][15]``. C's
tree puts 0.49 ns between launch and capture, on-chip variation included
(3.209 against 2.722 ns). The
grade's synthesis at 10.0 ns maps the adders for the new clock (37,307 cells
against 36,477, estimate met with 0.09 ns to spare), and placed with ideal
clocks the grade's netlist meets everywhere (+0.118 ns).

What was decided. No class needs an RTL change: synthesis at the new clock and
the A flow's repair on its tree close every class, with ``det_ready`` the
narrowest. The grade takes the A flow, with A's pins and C's spare cells. C's
tree was not taken, because its repair leaves 115 transition violations and the
port buffer to the routing stage, and its tree put the ``det_ready`` registers
about 0.26 ns before the others. (This run read C's whole 0.57 ns as skew,
against a sign-off bound on port registers of 0.5 ns with macros. Run 23 corrects
that reading, and a shorter tree would in fact lose less to on-chip variation.) Its lower clock power (10.5 against 15.5 mW at
90 MHz) is given up, since the grade has no power bound.

Not checked here: hold at ff (the class report is setup at ss only), and the
C flow was not routed.
