Run 26: register access time in the 100 MHz grade
=================================================

The interface specification gave a register access as 9 to 11 ``ring_clk``
cycles at the nominal clocks, from the idle cycle after the request to the
reply header, and a table access as 9 to 12. That lower figure was derived at
90 MHz and does not hold in the 100 MHz grade. There the core raises
acknowledge for a register access five ``clk`` edges after the first edge that
sees the request, and five periods of 10.0 ns equal one period of a 20 MHz
``ring_clk``. With ``ring_clk`` a little slower, the acknowledge can be high
already at the ring edge that ends cycle I + 2 (I being the idle cycle after
the request), and the reply header leaves in cycle I + 8. Nothing in the design
changes: a reply one cycle sooner breaks no rule of the ring.

Derivation
----------

We read the ring node (parser, requester, reply sequencer), the core-side
responder and the register sequencer. The request rises at the end of cycle
I + 1. The first ``clk`` edge after it (t0) loads the first synchronizer flop,
the core takes the request at t0 + 2T (T the ``clk`` period) and raises
acknowledge at t0 + 5T for a register, an unmapped address or a refused table
access, and at t0 + 8T for a table access that is performed (three more cycles
for the table macro). The ring side takes the acknowledge through two flops,
lowers the request, waits for acknowledge and busy to be seen low and for its
two settle cycles, and the reply header goes out six cycles after the ring
edge that first samples the acknowledge. The lowest count is 8 when 5T is
shorter than one ``ring_clk`` period (the acknowledge beats the edge that ends
cycle I + 2), and for a performed table access when 8T is. Each synchronizer
that takes its third edge adds at most one cycle, which gives the upper
figures.

.. table:: Reply header after the idle cycle, derived

   =====================  =====================  ==========  ================
   ``clk``                ``ring_clk``           register    table performed
   =====================  =====================  ==========  ================
   90 MHz                 18 to 20 MHz           9 to 11     9 to 12
   100 MHz                12.5 to 20 MHz         8 to 11     9 to 12
   =====================  =====================  ==========  ================

A refused table access is timed as a register access, so in the grade it can
also take 8 cycles, which the old wording ("a table access 9 to 12") did not
allow. A write transaction (three request words, two reply words) spans the
reply header figure plus 5 cycles, so 14 to 17 at 90 MHz and 13 to 17 in the
grade. The table load estimate in the specification counts performed table
writes, 14 to 17 cycles in both, and stays.

Simulation
----------

The bench ``runs/26_ring_access_time.sv`` (kept beside this record, not part of
the test suite) drives the RTL through its ring ports only. It sends 2,000
rounds of each kind of access with a random gap of 30 to 46 ring cycles, so
that the phase between the clocks moves, and counts the cycles from the idle
cycle to the reply header and from the request header to the last reply word.
It was run on the RTL with the simulator, one thread, 1 ps resolution.

.. code-block:: text

   clk 10.000 ns ring 50.403 ns register read, header 8:86 9:1914 span 13:86 14:1914
   clk 10.000 ns ring 50.403 ns refused read, header 8:77 9:1923 span 13:77 14:1923
   clk 10.000 ns ring 50.403 ns table read, header 9:2000 span 14:2000
   clk 10.000 ns ring 50.000 ns register read, header 9:2000 span 14:2000
   clk 10.000 ns ring 80.000 ns table read, header 9:2000 span 14:2000
   clk 10.000 ns ring 81.000 ns table read, header 8:211 9:1789 span 13:211 14:1789
   clk 11.111 ns ring 50.000 ns table read, header 9:1996 10:4 span 14:1996 15:4
   clk 11.111 ns ring 55.500 ns register read, header 9:2000 span 14:2000
   clk 11.111 ns ring 56.000 ns register read, header 8:93 9:1907 span 13:93 14:1907

.. table:: Lowest reply header count, simulated (2,000 accesses of each kind)

   =======  ============  ===========================  =================
   ``clk``  ``ring_clk``  register, unmapped, refused  table performed
   =======  ============  ===========================  =================
   100 MHz  20.0 MHz      9                            9
   100 MHz  19.84 MHz     8 (3.0 to 4.3%)              9
   100 MHz  15.0 MHz      8 (all)                      9
   100 MHz  12.5 MHz      8 (all)                      9
   100 MHz  12.35 MHz     8 (all)                      8 (10.6 to 10.7%)
   90 MHz   20.0 MHz      9                            9
   90 MHz   19.0 MHz      9                            9
   90 MHz   18.02 MHz     9                            9
   90 MHz   17.86 MHz     8 (3.4 to 4.7%)              9
   =======  ============  ===========================  =================

Reads, writes and unmapped addresses give the same counts in each row. The
share of 8s follows the width of the phase window, (P - 5T)/T with P the ``ring_clk`` period: 0.403 ns of
10 ns is 4.0%. The simulation has no flop delays, so a ``ring_clk`` of
19.96 MHz (50.1 ns) still gave only 9s, the window lying on a tie of the two
clock edges. In silicon the window is smaller by the clock-to-output and setup
times, so the 8 needs ``ring_clk`` somewhat further under 20 MHz.

.. table:: Documents, before and after

   ============================================  ==================  =================================
   figure (interface specification)              before              after
   ============================================  ==================  =================================
   register access, ``clk`` 90 MHz               9 to 11             9 to 11 (``ring_clk`` 18-20 MHz)
   register access, 100 MHz grade                9 to 11             8 to 11 (``ring_clk`` 12.5-20 MHz)
   table access performed                        9 to 12             9 to 12
   table access refused                          9 to 12             as a register access
   write transaction, ``clk`` 90 MHz             14 to 17            14 to 17
   write transaction, 100 MHz grade              14 to 17            13 to 17
   ============================================  ==================  =================================

Not checked: the upper figures rest on the derivation alone, since an RTL
simulation never lets a synchronizer take its third edge. The routed netlists
were not simulated for this. Counts at other clock frequencies inside the
specified ranges (``clk`` down to three times ``ring_clk``) are not given; the
interface specification says that they differ.
