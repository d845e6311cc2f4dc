========================
Neckar-CIU specification
========================

Neckar-CIU is the coherent integrator of the marine small-boat radar processor.
The tracker cues a range window, and the pulse compressor streams it to us as a
plane of 32 pulses by 64 range cells. A small boat walks across range cells
during the 32 pulses, so a plain Doppler FFT per cell smears its energy. We
therefore test up to 32 velocity hypotheses per plane. For each hypothesis we
resample the plane along the hypothesis' range walk, take out its carrier phase
with a per-pulse rotation, taper the pulses with a window and run a 32-point
Doppler FFT for each output cell. The bin magnitudes go to the CFAR detector.

The block is one flat level, ``neckar_ciu``, in sky130hd at 90 MHz with nine
SRAM macros. This document is its specification. The ports, the protocols and
the register map are in the interface specification,
and the chip-level view is in the integration notes.

Units
=====

.. table:: Units and their modules

   ====================  ===========================  =========================================================
   unit                  module                       function
   ====================  ===========================  =========================================================
   input stage           ``ciu_input_stage``          accepts ``pc_*`` samples, counts pulse and cell, writes the
                                                      writing set through port 0 of its four banks
   plane control         ``ciu_plane_control``        owns the two ping-pong sets and swaps them without an idle
                                                      cycle
   ring node             ``ciu_ring_node``            register ring on ``ring_clk`` and the handshake into the
                                                      core clock domain
   configuration         ``ciu_config``               staged and active copies of steps, window, scaling and
                                                      hypothesis count, control and status
   address generator     ``ciu_address_generator``    hypothesis, cell and pulse counters, the three
                                                      accumulators, bank addresses, weights, table address
   read fabric           ``ciu_read_fabric``          capture register at each bank read port, set select and
                                                      parity steering into the lane
   lane                  ``ciu_lane``                 interpolator, rotator and window, FFT, reorder, magnitude
   output queue          ``ciu_output_queue``         packs three magnitudes and a tag per word, credit
                                                      counting, output register at the east edge
   memory wrappers       ``ciu_bank``, ``ciu_table``  one SRAM macro each, chip selects forced off in scan shift
   test and clocking     ``ciu_clock_gate``,          clock gates, reset synchronizers, synchronizers
                         ``ciu_reset_sync``,
                         ``ciu_sync``
   ====================  ===========================  =========================================================

The lane count is the parameter ``LANES``. We estimated about 36,000 cells, and
synthesis of the frozen RTL gives 36,468 with one lane (sign-off's count, the
nine macros aside). The lane alone synthesizes to 19,236 cells, so two lanes
would come to about 56,000, and ``LANES = 1``. One
lane covers one hypothesis of a plane in 2,048 cycles, and the floorplan below
is drawn for it. Two lanes would need the second read port of each bank, whose
data pins lie on the outer edge of the bank, so a change to ``LANES = 2``
reopens the floorplan.

Number formats
==============

All shifts are arithmetic and round towards minus infinity, except in the
twiddle multiply, which rounds half up. Only the rotator and the magnitude
saturate. The other stages are sized so that they cannot overflow.

.. table:: Number formats

   ==========================  ==========================================================
   quantity                    format
   ==========================  ==========================================================
   sample I and Q              16-bit two's complement, I in bits 31:16, Q in bits 15:0
   range step ``DX``           16-bit signed, 10 fraction bits, in cells per pulse
   slow-time step ``DY``       16-bit signed, 10 fraction bits, in pulses per pulse
                               (0x0400 is the plain case)
   phase step ``DP``           16-bit unsigned, in turns times 2^16
   accumulators ``x``, ``y``   22-bit signed, 10 fraction bits
   phase accumulator ``phi``   16-bit, wraps modulo 2^16
   weights ``fx``, ``fy``      8-bit unsigned, value ``f / 256``
   table entry                 cosine in bits 31:16 and sine in bits 15:0, signed Q1.15
   window coefficient ``w``    16-bit unsigned, value ``w / 65536``
   twiddle                     signed Q2.14
   FFT data                    sized per stage, at most 22-bit signed components
   magnitude                   16-bit unsigned, saturates at 65,535
   ==========================  ==========================================================

The accumulators cannot wrap. The largest range position is
``63 * 1024 + 31 * 32767 = 1,080,289``, well inside the 22-bit range of plus or
minus 2,097,152, and the same bound holds for ``y``.

Plane storage and address mapping
=================================

The pulse compressor sends a plane pulse by pulse, with the cells of each pulse
in ascending order. Sample ``s`` (0 to 2,047) is pulse ``s >> 6`` and cell
``s & 63``, and ``pc_last`` marks sample 2,047.

A plane is held in one set of four 512x32 banks. The two sets are A (banks A0
to A3) and B (B0 to B3). Sample (pulse, cell) is stored as received in

* bank ``k = 2 * (cell & 1) + (pulse & 1)``,
* word ``(pulse >> 1) * 32 + (cell >> 1)``.

Any 2x2 neighbourhood of the plane therefore holds exactly one sample in each
bank, and one read of all four banks in one cycle gives the whole
neighbourhood.

For example, sample 329 is pulse 5, cell 9. It goes to bank ``2 * 1 + 1 = 3``
at word ``2 * 32 + 4 = 68``.

Processing order
================

A plane is processed for ``H`` hypotheses (1 to 32). The address generator
steps through hypothesis ``h`` from 0 to ``H - 1``, within it through the
output cells ``c`` from 0 to 63, and within each cell through the pulses ``p``
from 0 to 31. Each step is one output point, and the lane takes one point per
cycle, so one hypothesis takes 2,048 cycles.

Cells keep to a frame of 32 cycles. Pulse 0 of a cell always falls in the cycle
in which a free-running 5-bit frame counter is zero, and the counter is cleared
by the core reset. After a core reset the counter reads 1 in the cycle in which
``pc_ready`` rises. The decision to start a cell is taken two cycles earlier, at
frame position 30. Without a stall each cell starts 32 cycles after the
previous one, and the lane always sees 32 consecutive points per cell. A start
that has to wait (for room in the output queue, for a full plane or for
``RUN``) waits whole frames. We chose this rule because the streaming FFT can
then never be stalled in the middle of a transform.

Resampling and interpolation
============================

Each hypothesis ``h`` has a range step ``DX``, a slow-time step ``DY`` and a
phase step ``DP``. For point (c, p) the accumulators hold

* ``x = (c << 10) + p * DX``,
* ``y = p * DY``,
* ``phi = (p * DP) mod 2^16``.

Each accumulator is loaded at pulse 0 of a cell (``x = c << 10``, ``y = 0``,
``phi = 0``) and adds its step at each later pulse. From ``x`` and ``y`` we
take the integer parts ``xi = x >> 10`` and ``yi = y >> 10`` and the weights
``fx = (x >> 2) & 0xFF`` and ``fy = (y >> 2) & 0xFF``, which are the top eight
of the ten fraction bits.

The four neighbours are ``s00 = S(yi, xi)``, ``s01 = S(yi, xi + 1)``,
``s10 = S(yi + 1, xi)`` and ``s11 = S(yi + 1, xi + 1)``, where
``S(pulse, cell)`` is the stored sample. The bank of parity (``a``, ``b``),
with ``a`` the cell parity and ``b`` the pulse parity, supplies the neighbour
whose cell is ``xi`` if ``xi & 1 = a`` and ``xi + 1`` otherwise, and whose
pulse is ``yi`` if ``yi & 1 = b`` and ``yi + 1`` otherwise.

The lane interpolates I and Q separately:

.. code-block:: text

   a0 = s00 + (((s01 - s00) * fx) >> 8)
   a1 = s10 + (((s11 - s10) * fx) >> 8)
   v  = a0  + (((a1  - a0)  * fy) >> 8)

Each result lies between its two inputs, so it fits 16 bits without saturation.
Note that the floor rounds small negative steps away from zero. With
``s00 = 0``, ``s01 = -1`` and ``fx = 128``, for example, ``a0`` is -1.

Outside the plane
-----------------

A neighbour whose pulse is outside 0 to 31 or whose cell is outside 0 to 63
counts as zero in both I and Q. Its bank is either not read or its word is
replaced by zero, and the lane sees the same result either way. Near the edges
the interpolation therefore fades towards zero, as if the plane were surrounded
by empty cells.

Interpolation example
---------------------

Take ``DX = 0x0180`` (0.375 cells per pulse), ``DY = 0x0400`` and
``DP = 0x0800`` (1/32 turn per pulse), and the point c = 9, p = 5.

* ``x = 9 * 1024 + 5 * 384 = 11,136``, so ``xi = 10`` and ``fx = 224`` (0.875).
* ``y = 5 * 1024 = 5,120``, so ``yi = 5`` and ``fy = 0``.
* ``phi = 5 * 2,048 = 10,240``, so the table index is ``10,240 >> 8 = 40``.

.. table:: Reads for c = 9, p = 5

   =====  =========  ==========  ===========  ======  =========
   bank   parity     pulse       cell         word    neighbour
   =====  =========  ==========  ===========  ======  =========
   0      (0, 0)     6           10           101     ``s10``
   1      (0, 1)     5           10           69      ``s00``
   2      (1, 0)     6           11           101     ``s11``
   3      (1, 1)     5           11           69      ``s01``
   =====  =========  ==========  ===========  ======  =========

With I values ``s00 = 1,000`` and ``s01 = 2,000``,
``a0 = 1,000 + 875 = 1,875``, and because ``fy`` is zero, ``v = a0``.

At the edge, cell 0 with ``DX = -0x0180`` gives ``x = -384`` at pulse 1. Then
``xi = -1`` and ``fx = 160`` (0.625). Neighbour ``s00`` lies at cell -1 and is
zero, so ``a0`` is 0.625 times the sample of cell 0.

Phase correction and window
===========================

The table holds 256 entries of cosine and sine. The entry for point (c, p) is
``T = table[phi >> 8]``, and the rotator computes

.. code-block:: text

   r_re = sat16((vI * cos - vQ * sin) >> 15)
   r_im = sat16((vI * sin + vQ * cos) >> 15)

where ``sat16`` clamps to -32,768 to 32,767. The rotation is by
``cos + j sin``. The table content belongs to the software. With
``table[i] = (cos, sin)`` of ``2 * pi * i / 256`` at an amplitude of 32,767, a
phase step of 2,048 moves a tone up by one Doppler bin.

The window coefficient of pulse ``p`` is ``w = WINDOW[p]``, and

.. code-block:: text

   u_re = (r_re * w) >> 16
   u_im = (r_im * w) >> 16

The window cannot overflow because ``w`` is below 1.0. Note that the
configuration is all zero after the core reset, so the block outputs zero
magnitudes until a window has been committed.

Doppler FFT
===========

Each cell's 32 windowed points ``x[n]``, in pulse order ``n = p``, pass through
a streaming radix-2^2 decimation-in-frequency FFT with single-path delay
feedback. We specify it in array form, in which position ``q`` is the place of
a value in the stream.

.. table:: FFT stages in stream order

   =========  =====  =======================================================================  ============
   step       span   operation                                                                scaling
   =========  =====  =======================================================================  ============
   A          16     butterfly on positions ``n`` and ``n + 16``, for n = 0 to 15             ``SCALE[0]``
   B          8      butterfly on ``16k1 + n`` and ``16k1 + 8 + n``, for n = 0 to 7, with     ``SCALE[1]``
                     the lower input first multiplied by ``-j`` when ``k1 = 1``
   twiddle 1         position ``q = 16k1 + 8k2 + n3`` times ``W(n3 * (k1 + 2k2))``
   C          4      butterfly on ``8g + n`` and ``8g + 4 + n``, for n = 0 to 3               ``SCALE[2]``
   D          2      butterfly on ``4g + n`` and ``4g + 2 + n``, for n = 0 and 1, with        ``SCALE[3]``
                     the lower input first multiplied by ``-j`` when ``g`` is odd
   twiddle 2         position ``q = 4g + 2j2 + m3`` times ``W(4 * m3 * (j1 + 2j2))``,
                     with ``j1 = g & 1``
   E          1      butterfly on ``2g`` and ``2g + 1``                                       ``SCALE[4]``
   =========  =====  =======================================================================  ============

A butterfly writes ``a + b`` to the upper position and ``a - b`` to the lower.
When the stage's bit of the ``SCALE`` mask is set, both outputs are shifted
right by one, and this happens before any twiddle that follows. Multiplying by
``-j`` maps ``(r, i)`` to ``(i, -r)`` and is exact.

The twiddles are ``W(m) = (wr, wi)`` with
``wr = floor(16,384 * cos(2 * pi * m / 32) + 0.5)`` and
``wi = floor(-16,384 * sin(2 * pi * m / 32) + 0.5)``. Twiddle 1 uses values of
``m`` up to 21 and twiddle 2 uses 0, 4, 8 and 12. For example
``W(1) = (16,069, -3,196)`` and ``W(4) = (11,585, -11,585)``. The multiply is

.. code-block:: text

   re = (ar * wr - ai * wi + 8192) >> 14
   im = (ar * wi + ai * wr + 8192) >> 14

After stage E, position ``q`` holds bin ``k = bitreverse5(q)``. A reorder
buffer releases the bins in natural order, 0 to 31. The result is the DFT
``X[k] = sum of x[n] * exp(-j * 2 * pi * n * k / 32)``, divided by 2 for each
set bit of ``SCALE``, up to rounding. With ``SCALE = 0`` the worst input needs
22-bit signed components at the output, and each stage is sized for its worst
case.

FFT example
-----------

A constant input of (1,000, 0) gives bin 0 = (32,000, 0) with ``SCALE = 0x00``
and (1,000, 0) with ``SCALE = 0x1F``, and zero in the other bins.

A single point (1,000, 0) at ``n = 1`` with ``SCALE = 0x00`` gives
``X[k] = 1,000 * exp(-j * 2 * pi * k / 32)``. The array form yields bin 1 =
(981, -195) and bin 4 = (707, -707), with the twiddle rounding visible in bin
1.

Magnitude
=========

The magnitude of bin (re, im) is estimated as

.. code-block:: text

   a = |re|, b = |im|, m = max(a, b), n = min(a, b)
   mag = min(65535, m + (n >> 2) + (n >> 3))

The estimate reads up to about 7% high (near ``n / m = 3/8``) and 3% low (at
``n = m``). For bin 4 above it gives ``707 + 176 + 88 = 971`` against a true
1,000.

Output packing
==============

Each cell gives 32 magnitudes in bin order, packed into 11 words ``j = 0`` to
10.

.. table:: Detector word

   ================  ===========================================================
   bits              content
   ================  ===========================================================
   15:0              ``mag[3j]``
   31:16             ``mag[3j + 1]``
   47:32             ``mag[3j + 2]``, zero in word 10
   63:48             tag ``{plane[0], hyp[4:0], cell[5:0], word[3:0]}``
   ================  ===========================================================

``plane[0]`` is the least bit of a count of the planes that the reader has
started since the core reset, so the first plane read after a reset is 0. Words
leave in processing order: hypotheses ascending, cells ascending, words
ascending.

For example, the last word of cell 9 in hypothesis 2 of the first plane has the
tag ``(2 << 10) | (9 << 4) | 10 = 0x089A`` and holds bins 30 and 31.

Pipeline and latency
====================

The table counts cycles from the cell start, the cycle in which the output
queue's credit for a cell is taken (frame position 31). All stages are
registered, and the consumers of an accumulator read a registered copy.

.. table:: Pipeline of one cell

   ===================================  ===========================  ====================================
   stage                                module                       cycle of pulse 0
   ===================================  ===========================  ====================================
   start decision (frame position 30)   ``ciu_address_generator``    start - 1
   cell start, credit taken             ``ciu_address_generator``    start
   accumulators at pulse 0              ``ciu_address_generator``    start + 1
   registered copies                    ``ciu_address_generator``    start + 2
   bank and table read address          ``ciu_address_generator``    start + 3, called ``R`` below
   macro read, data after falling edge  ``ciu_bank``, ``ciu_table``  ``R + 1``
   capture register                     ``ciu_read_fabric``          ``R + 2``
   set select, parity steering and      ``ciu_read_fabric``          ``R + 3``
   lane input register
   lane (``LATENCY`` = 85)              ``ciu_lane``                 bin 0 at ``R + 88``
   packing and queue write              ``ciu_output_queue``         word 0 written at ``R + 90``
   output register                      ``ciu_output_queue``         word 0 on ``det_data`` at ``R + 92``
   ===================================  ===========================  ====================================

The lane's 85 cycles are the interpolator (4), the rotator and window (5), the
FFT (42), the magnitude (2) and the reorder buffer (32). The lane has no input
register of its own, because the read fabric registers every lane input at the
lane. The lane exports the figure as ``LATENCY``. We call ``L`` the number of
cycles from the read address of pulse 0 to bin 0 entering the output queue, so
``L = 3 + 85 = 88``. Pulse ``p`` follows pulse 0 by ``p`` cycles through each
stage, and word ``j`` of a cell is written to the queue with bin ``3j + 2``
(word 10 with bin 31).

Throughput and the output queue
===============================

Without back-pressure the lane produces one point per cycle, so one hypothesis
takes 2,048 cycles and a plane of ``H`` hypotheses ``2,048 * H`` cycles, as
long as the next plane is full in time (see Planes and the ping-pong sets). The
sustained workload run measures this figure, and the specification's limit for
it is 2,048 cycles per hypothesis.

Back-pressure from the detector stops the address generator, never the lane. At
each start decision, a cell is started only when the output queue has room for
its own 11 words on top of the words stored in the queue and the words still
owed by the cells already started. The lane then always has somewhere to put
its output, and the FFT never stalls in mid-transform.

From the C1 stepping on, a start that waits for room is reported to software.
A cell is due at a start decision when it is the next cell of the current
hypothesis, the first cell of the plane's next hypothesis with ``RUN`` at 1, or
the first cell of a new plane with ``RUN`` at 1 and the next set full. When a
due cell finds no room in the queue, its start waits for a later decision, and
``STATUS.OUTPUT_STALL`` is set at the end of frame position 31, the cycle in
which the cell would have started. The bit therefore reads 1 from frame
position 0 of the next frame on, and stays set until software writes 1 to it. With ``det_ready``
high all the time the bit never sets, because 11 words per cell leave the
queue in 11 of the 32 cycles of a frame and the depth derived below holds the
credit of every cell in flight. The A, B and C steppings have no such bit.

The queue depth follows from how long a cell holds its credit. The credit is
checked at the start decision, four cycles before ``R``. The last word of the
cell is written at ``R + L + 31`` and leaves the queue one cycle later at the
earliest, and the queue's count drops in the cycle after that. Counted from the
start decision, a cell therefore holds credit for ``4 + L + 33 = L + 37``
cycles when the detector takes a word every cycle. Start decisions come at
32-cycle intervals, so at each decision ``ceil((L + 37) / 32)`` cells, the new
one included, need credit, and the queue must hold

.. code-block:: text

   depth >= 11 * ceil((L + 37) / 32) words per lane

for traffic without back-pressure to start a cell at every frame. With
``L = 88`` this is ``11 * ceil(125 / 32) = 44`` words, which is the depth of
``ciu_output_queue``. At each decision the queue then holds 33 committed words,
the most that still admits a cell, and ``L`` may grow to 91 (a lane ``LATENCY``
of 88) before a frame is lost, a margin of three cycles. The architecture plan
(section Ports) gives the shorter form ``11 * ceil((L + 32) / 32)``, which
leaves out the four cycles from the start decision to the read address and the
cycle of credit return. It gives the same 44 words at ``L = 88`` but would
accept ``L`` up to 96.

Planes and the ping-pong sets
=============================

Each set is free (and then filling), full or being read. After the core reset
set A is the writing set, set B is free, nothing is read and ``RUN`` is 0.

* The writing set is full at its last accepted ``pc_*`` transfer. If the other
  set is free, the input stage moves to it without an idle cycle. A set
  released in the cycle of the other set's last transfer is taken without an
  idle cycle too.
* A new plane is started at a start decision when ``RUN`` is 1 and the next set
  is full. The last write reaches its bank at least three cycles before the
  first read of that plane.
* The reading set moves to the full set in the cycle after the last read
  address of the old plane, with no idle cycle. Each read carries its set bit
  to the capture select.
* The old set is released to the input stage when its last read has been
  captured, two cycles after its last read address, and ``pc_ready`` can rise
  one cycle later.
* While the writing set is full and the other set is still being read,
  ``pc_ready`` is low.

The framing of planes at the input, including what happens after a reset and
with a misplaced ``pc_last``, is given in the interface specification, section
Pulse-compressor protocol.

Refilling in time
-----------------

The next plane starts without a lost frame only if its last sample has moved
before the start decision that follows the start of the current plane's last
cell (31 cycles after it). A start decision in cycle ``d`` starts a plane
whose last sample moved in cycle ``d - 1`` or earlier. Its set is the one that
the plane before was read from, and that set is released five cycles after the
frame boundary that ended the plane before. When the current plane started at that
boundary, the input has ``2,048 * H - 6`` cycles, counting from the cycle in
which ``pc_ready`` rises, to deliver all 2,048 samples. For ``H`` of 2 or more
this leaves at least 2,042 idle cycles.

For ``H = 1`` it cannot be done, even at one sample per cycle. The next plane
is complete six cycles after the decision, and its first cell starts one frame
late. That late start gives the plane after it 32 more cycles, which is enough,
so at ``H = 1`` and the full input rate the planes take 2,048 and 2,080 cycles
by turns, 2,064 on average. The throughput figure of 2,048 cycles per
hypothesis is therefore measured with ``H`` of 2 or more. With two sets the
only way round this would be to read a plane before it is complete, which the
plane rules exclude.

Configuration, commit and run
=============================

The ring writes a staged copy of the configuration (steps, window, hypothesis
count and scaling). The active copy drives processing. Writing ``COMMIT``
requests that the staged copy becomes active, and ``COMMIT_PENDING`` stays set
until it has.

Decision point
--------------

The address generator registers the steps of the next hypothesis at the first
point (cell 0, pulse 0) of the current one. The decision point of plane
``n + 1`` is the first point of the last hypothesis of plane ``n``, where the
steps of hypothesis 0 of plane ``n + 1`` are registered. With ``H = 1`` this is
the first point of plane ``n`` itself, the cycle after its plane boundary.

* A commit that is pending in the decision cycle applies to plane ``n + 1`` as a
  whole. Its hypothesis-0 steps come from the staged copy, and the staged copy
  is copied into the active copy at the plane boundary, frame position 31 at
  the end of plane ``n``'s last cell, whether or not a cell starts there.
* While such a commit is on its way, a ring write to a staged register
  that would be made in the decision cycle or later, up to the boundary, is
  held and its reply waits. The held write is made in the cycle after the
  active copy has loaded, so it belongs to the next commit. If that cycle is
  itself a decision cycle with a commit pending (``H = 1``), the write stays
  held until the following boundary. The decision cycle itself is included
  because a write made in it would reach the active copy but not the steps of
  hypothesis 0.
* A ``COMMIT`` written in the decision cycle or later waits for the next
  decision point. A second ``COMMIT`` written while one is decided stays
  pending after the boundary.
* While no plane is being read (after reset, while stopped at a plane boundary,
  while waiting for a full set or while the next plane, full, waits for room in
  the output queue), a commit takes effect in the cycle after
  the ``COMMIT`` write, and the steps of hypothesis 0 are reloaded. This
  no longer applies once a plane start has been decided, two cycles before the
  plane's first point, and the commit then waits for that plane's decision
  point.

The window coefficient travels with each point down the lane, and the scaling
mask and the tag with each cell. The tail of a plane in the lane therefore
keeps the values of that plane while the next plane starts behind it.

Writing the full configuration takes about 130 ring writes, roughly 0.1 ms at
the nominal ring clock (an estimate for a ring of one node). At ``H = 1`` that
is about four planes, and the staged copy keeps processing undisturbed
meanwhile.

Run and stop
------------

``RUN`` is sampled at the start decision of each hypothesis' first cell. With
``RUN`` at 0 the address generator finishes the current hypothesis and starts
no other, whatever the input is doing, and ``STOPPED`` rises once the last
table read has been captured. When ``RUN`` is set again, processing goes on
with the next hypothesis of the same plane, or waits for a full set.

The ring can read and write the table only while ``STOPPED`` is 1, because a
read and a write of one address in the same cycle give undefined read data on
these macros. A table access while running is refused. While the block is
stopped, a full writing set waits with ``pc_ready`` low, so the pulse
compressor is held for as long as the table load takes. A table load is 256
ring writes of 14 to 17 ring cycles each, about 0.2 ms (an estimate for a ring
of one node), which is eight planes at ``H = 1``. The table is therefore loaded
between dwells.

Clocks, modes and resets
========================

.. table:: Clocks

   ===========  ============  ============================  ======================================
   clock        port          period                        use
   ===========  ============  ============================  ======================================
   core         ``clk``       11.111 ns (90 MHz)            every unit but the ring node's ring side
   ring         ``ring_clk``  50 ns (20 MHz)                ring node, asynchronous to ``clk``
   scan shift   both          40 ns (25 MHz)                mode ``shift`` only
   ===========  ============  ============================  ======================================

The port behaviour holds with ``clk`` at its rated frequency (90 MHz, or
100 MHz in the 100 MHz grade) or slower, down to three times the ``ring_clk``
frequency, and with ``ring_clk`` at any frequency up to 20 MHz. The lower bound
on ``clk`` comes from the ring node, which waits two ``ring_clk`` cycles for
the core to show that it took a withdrawn request. Timing is closed only at the
rated clocks.

.. table:: Modes

   =========  ===========  ===============  ==========================================
   mode       ``scan_en``  ``test_mode``    clocks
   =========  ===========  ===============  ==========================================
   ``func``   0            0                ``clk`` 11.111 ns, ``ring_clk`` 50 ns
   ``shift``  1            1                both 40 ns
   =========  ===========  ===============  ==========================================

The clock domains meet only in the ring node, whose handshake signals and view
of the core reset pass two-flop synchronizers (``ciu_sync``). The held address,
data and result words are read only after the synchronized handshake signal
that announces them.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
passes through a two-flop synchronizer clocked in its domain
(``ciu_reset_sync``), which samples the port as data. The internal reset
therefore asserts and releases two or three edges after the port changes,
always on a clock edge, and no port changes in the middle of a cycle. Both
clocks must run while either reset is low. While ``test_mode`` is high the
synchronizers are bypassed and the ports act directly.

A core reset alone clears the input stage (which then discards up to the next
``pc_last``), the plane control (both sets free, set A writing), the
configuration (staged and active, so ``H = 1``, ``SCALE = 0``, a zero window
and zero steps), ``CONTROL`` and ``STATUS``, the address generator with its
frame counter and plane count, the valid flags of the read fabric and the lane,
the output queue and the core side of the ring handshake. Words in the lane and
in the queue are lost, and ``det_valid`` falls even if its word has not been
taken. Samples in either set are lost. The banks and the table keep their
contents. The ring keeps running and answers requests with ``CORE_IN_RESET``,
and a register access in flight is withdrawn (see the interface specification,
section Outcomes of meeting requests).

A ring reset alone clears the ring node: the parser, the transaction state, the
reply sequencer, the overrun flag and ``ring_out_*``. The node ignores
``ring_in_*`` and holds ``ring_out_valid`` low, and after the reset it parses
only from a packet start. The crossing's address, data and result registers
have no reset and hold their values, so an access that the core has already
taken is completed with the values it was given. The core keeps its
configuration and goes on processing.

Minimum reset lengths
---------------------

Each reset must be long enough for its domain and for the handshake between the
domains.

* The ring side must see a core reset for at least one ``ring_clk`` cycle.
  Otherwise a request raised while the core is in reset would wait for ever,
  because the core leaves its reset ignoring a request that is already high.
  A two-flop synchronizer catches a level for certain only when the level
  spans a whole ``ring_clk`` period and the capture window, and the internal
  core reset can be one ``clk`` cycle shorter than the port.
* From a random start state, the ring side can raise a spurious request
  until its reset has taken hold, up to three ``ring_clk`` edges after
  ``ring_rst_n`` falls. A core reset asserted at the same moment must still be
  in force when that request has been withdrawn and the core's request
  synchronizer has seen it low, which takes three ``ring_clk`` cycles and two
  ``clk`` cycles.
* Inside the core, the synchronizer needs up to three ``clk`` edges to assert,
  and the core's request synchronizer, which has no reset, needs two edges to
  hold the real level of the request before the reset releases.
* The ring node needs more than one ``ring_clk`` period for its synchronizer to
  catch the reset, and from a random start state its synchronizers of the core
  state, busy and acknowledge need two edges to hold real levels before the
  reset releases. Each internal reset can be one cycle shorter than its port.

The second case sets the core reset at three ``ring_clk`` cycles and two
``clk`` cycles, and the last sets the ring reset at three ``ring_clk`` cycles.
We round both up by one cycle of margin:

.. table:: Minimum reset lengths

   ===============  ================================================  ==================
   reset            minimum length                                    at nominal clocks
   ===============  ================================================  ==================
   ``rst_n``        4 ``ring_clk`` cycles and 8 ``clk`` cycles        200 ns
   ``ring_rst_n``   4 ``ring_clk`` cycles                             200 ns
   ===============  ================================================  ==================

The ``clk`` bound of ``rst_n`` covers the core's needs of five edges with
margin. With the clocks in the ranges given above it is shorter than the
``ring_clk`` bound. The resets may be asserted and released in any order and
at any time, alone or together. Until a synchronizer has asserted, the outputs of its domain
have no meaning after power-up.

Scan
----

All flops are scan flops. There are eight chains, chains 0 to 6 on ``clk`` and
chain 7 on ``ring_clk``, so no chain mixes the two domains. They are stitched
by location after global placement. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind ``ciu_clock_gate``, with ``scan_en``
on the test enable. Each memory wrapper forces both chip selects inactive while
``scan_en`` is high, so shifting never writes a bank or the table.

Floorplan
=========

The outline is a rectangle 1.4 times as wide as it is high. Utilization counts
standard cells and macros over the core area, as the floorplan tool and the
sign-off report count it, and starts at 45%. The standard-cell area counted is
that of the synthesized netlist with each flop at the area of its scan version,
before taps, buffering and the clock tree. The core sits 10.12 um inside the
die on the west and east and 10.88 um on the north and south, and its sides are
rounded to whole sites and rows.

The eight banks take ``8 * 683.10 * 416.54 um^2 = 2.276 mm^2`` and the table
``479.78 * 397.50 um^2 = 0.191 mm^2``, 2.467 mm^2 of macros in all. With an
estimated 0.5 mm^2 of standard cells the core is
``(0.5 + 2.467) / 0.45 = 6.59 mm^2``, which gives a die of about
3,064 by 2,188 um and a core of about 3,043 by 2,168 um. The current netlist
gives 0.525 mm^2 after scan replacement, and the floorplan then draws a die of
3,076.5 by 2,197.8 um around a core of 3,056.2 by 2,176.0 um.

RTL freeze is at commit ``6e01ed5``. That day's netlist has 525,197.5 um^2 of
standard cells after scan replacement, before taps, buffering and the clock
tree, and with the macros' 2,467,020.3 um^2 over 0.45 it fixes the die at
3,076.48 by 2,197.76 um (1.3998:1 after rounding to sites and rows). The
floorplan keeps this outline from now on.

The width has a floor. Four banks and three 60 um gaps take
``4 * 683.1 + 3 * 60 = 2,912 um``, and with 30 um end strips the core must be
at least 2,972 um wide. At 1.4:1 and 45% that width is reached with about
0.37 mm^2 of standard cells. A wider core keeps the 60 um gaps and widens the
end strips (71.9 um with the current netlist). A narrower one narrows the gaps,
and the floorplan stops with an error below 45 um.

.. code-block:: text

                       north: ring_in_*, ring_out_*
      +------------------------------------------------------------+
      | write strip, 50 um (port 0 of the top row)                 |
      | [ A0 MX ]     [ A1 MX ]     [ A2 MX ]     [ A3 MX ]        |
      |   capture      capture       capture       capture         |
      |         input  addr gen   fabric   lane: interp rot FFT mag |
      | [table] stage                                 output queue |  east: det_*
      | [ R0  ]                                                    |
      |   capture      capture       capture       capture         |
      | [ B0 R0 ]     [ B1 R0 ]     [ B2 R0 ]     [ B3 R0 ]        |
      | write strip, 50 um (port 0 of the bottom row)              |
      +------------------------------------------------------------+
      west: pc_*       south: clk, ring_clk, resets, scan

The banks stand in two rows of four, with bank ``k`` of set A above bank ``k``
of set B in column ``k``. Unmirrored, a bank has its read port's data pins
(``dout1``) on the north edge and port 0 (``din0``, ``dout0``, ``wmask0``) on
the south edge. The top row is mirrored about the x axis (MX) and the bottom
row is not (R0), so all ``dout1`` pins face the central channel and all port 0
pins face a strip of standard-cell rows along the north or south edge. Several
``addr1`` pins lie on the east and far edges of a bank, so the gaps keep rows
for their drivers. Soft blockages keep the placer's cells out of the gaps,
whose mouths overflowed otherwise, while repair buffers may still go there.

The rows are placed at least 50 um from the core's north and south edges. The
channel-facing edge of each row is aligned 0.8 um above a multiple of 6.9 um,
which kept the pins of stacked SRAMs routable. With the current netlist the
channel is then 1,235 um high and the write strips 51 and 56 um. Each capture
register sits within about 100 um of its ``dout1`` pin, because ``dout1``
drives at most 27.6 fF.

The table (R0) stands at the west end of the channel, in column 0, 80 um above
the bottom row, with its ``dout1`` pins on its north edge facing up into the
channel. The lane runs west to east through the channel and ends at the output
register beside ``det_*`` on the east edge. Macros get a 5 um keep-out for taps
and cells, and row pieces shorter than 14 um are dropped.

.. table:: Pin sides

   ======  =====================================================================  =======
   edge    ports                                                                  layer
   ======  =====================================================================  =======
   west    ``pc_*``, centred on the channel                                       met3
   east    ``det_*``, centred on the channel, in the order of the interface       met3
           specification
   north   ``ring_in_*``, ``ring_out_*``, centred on the gap between columns 0     met2
           and 1
   south   ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` at the gap between       met2
           columns 1 and 2, ``ring_clk`` and ``ring_rst_n`` at the gap between
           columns 0 and 1, and ``scan_in[c]`` and ``scan_out[c]`` spread along
           the edge, chain 7 beside ``ring_clk``
   ======  =====================================================================  =======

Power plan
==========

The grid uses met1 rails along the rows, met4 stripes (vertical, 1.6 um wide at
a 55.2 um pitch) and met5 stripes (horizontal, 3.2 um wide at a 54.4 um pitch).
Signals use met1 to met4. The met5 stripes cross each macro and drop onto its
met4 supply ring, with a 2 um halo around each macro. The met5 stripes run to
the west and east edges, where they form the block's supply pins, as the chip's
core ring feeds a hard block. Static IR drop must stay within 3% of the supply
on each rail, measured from those pins.

For IR analysis each bank is taken at 5 mW and the table at 2 mW in total.
These are estimates from typical-only models. The Liberty views, which are
typical only as well, already charge 27.6 pJ for each clock cycle of a bank
port (2.49 mW at 90 MHz) and 19.2 pJ for a table port (1.73 mW), whether the
port is selected or not. Adding 5 mW and 2 mW on top would analyse about twice
the stated power. Sign-off adds a fixed power to each macro on top of its
Liberty charge at the workload's activity, so the figure configured there is
only the difference, and the split is recorded with it. The flow's own IR
analysis runs without the workload and sets each macro directly to its
allowance. Port clocks are gated by their chip select, so an idle port costs
nothing in the Liberty view either. At the workload's activity the Liberty
views charge a bank 0.64 mW and the table 0.82 mW on average, so sign-off adds
4.36 mW to each bank and 1.18 mW to the table (``power.macro_mw`` in
``signoff/neckar_ciu.toml``). All four figures are estimates.

Clock distribution
==================

The A and B steppings carry the tree that the layout tool builds on its own. It
reaches every one of the 12,240 ``clk`` sinks (12,222 registers and 18 macro
clock pins) through 15 or 16 cells, 4.59 to 5.11 ns after the port at ss, with
2,933 buffers and 204 clock gates. On the workload the clock network takes
15.49 mW of the 104.20 mW of the B stepping (its sign-off, run 08).
Most of its trunk buffers drive one or two others, the gates sit far from their
registers, and the ungated branches are padded to match the gated ones. The C
stepping replaces it with a distribution of our own, built by
``flow/clock_tree.tcl`` on the A stepping's placement, and keeps everything
else of the abstract.

Trunk and levels
----------------

``clk`` enters on the south edge between banks b1 and b2. A ``clkbuf_16`` 20 um
north of the pin drives one centre cell in the channel, placed at the centre of
the cells that it drives, about 1.1 mm north of the pin. Below the centre the
tree is built from the sinks up. The sinks are split by the longer side of
their spread until each group fits a leaf, and each group gets a cell at its
centre. A leaf under ``clk`` itself, whose registers switch every cycle, takes
at most 64 registers and an estimated load of 0.22 pF, counted on the
registers' clock pins (1.78 fF in the Liberty) before they are drawn in (below);
a leaf below a clock gate takes at most 30 sinks and 0.08 pF, counted on 3 fF a
pin. The same split, with at most 10 loads and 0.18 pF, then groups those cells
level by level until the centre cell can drive what is left. At 0.25 pF, as in
runs 11 to 14, the upper levels took 0.55 to 0.65 ns each at ss on wires of
1.5 to 2 mm, and bank b3's read clock pin came 0.603 ns after its capture
registers (run 13). Every register therefore sits the same number of cells below the port,
seven or eight on the routed trees.

Registers drawn to their leaf
-----------------------------

The registers of each leaf under ``clk`` itself are moved half their way
towards the leaf's centre, where its inverter stands, and are then legalized
with the rest, which moved cells 2.9 um on average and 195 um at most. The leaf
wire switches twice a cycle, while a register's data wires switch a small share
of the cycles. In the trials of run 13 this took about 1.1 mW off the clock
tree for about 0.6 mW more in registers and logic; two thirds of the way gained
no more.

Clock gates
-----------

Each of the 204 clock gates moves to the centre of the clock pins that it
drives, the 18 macro port gates to their macro's clock pin, and takes the
``sdlclkp_4`` size. The tree below a gate is built first. The gate then stands
in for a tree buffer at the level that its own subtree reaches, so a gated
register has as many cells above it as an ungated one. The gate is slower than
the buffer that it replaces, and the sizing below makes up most of that.

A gate drives about as much as a two-fold buffer: ``sdlclkp_4`` gives a
0.41 ns edge into 0.087 pF at ss. Where the cells below a gate, their wire
taken as a whole star, would load it with more than 0.08 pF, a tree buffer
stands beside the gate and drives them, and the gate keeps its level. The
balancing sizes that buffer and counts its delay. In run 11 the repair after
the tree put a ``clkbuf_16`` behind 186 of the 204 gates after the balancing,
where it could not be counted. Counting the buffer as a level of its own, so
that the gate stands one level higher, or lifting the macros' gates by one
level, left macro clock pins 0.5 to 1.0 ns from their capture registers (run
13, trials t19 and t21). With inversion planned by cell (below), counting the
buffer as a level again made the latest pin later, 3.598 to 4.162 ns at ss, and
the macro skew 0.504 to 1.418 ns (run 15, trials t28, t29 and t32).

Inverters and sizing
--------------------

At ss a ``clkinv_16`` stage takes 0.3 to 0.4 ns where a ``clkbuf_16`` takes
0.55 to 0.65 ns on the same trunk wire, and an inverter drives a pF for 1.0 to
1.2 pJ a cycle against 1.5 to 2.0 pJ for a clock buffer (typical Liberty,
120 ps edge, the driver's input pin included). Every register, macro and gate
takes the true clock, since ``sdlclkp`` latches its enable while its clock is
low. Inversion is therefore planned cell by cell: a cell that drives clock pins
itself must leave an even count of inversions on its output, and a cell that
drives only other cells of the tree may turn it either way. From the port, and
again from each gate's output, the plan takes for every cell the choice that
leaves the most inverters below it. On the C tree 1,160 of the 1,223 cells below
the centre become inverters. A path keeps a buffer only where its count of
cells above or below a gate is odd, or where a cell drives clock pins and cells
that drive clock pins at once, such as a trunk cell over both a gate and the
cell above a macro's gate.

Runs 11 to 14 inverted by level instead: the centre, an odd number of the
levels above every gate and the pairs of leaves and the level above them under
``clk`` itself. The trunk between the top and the gates then stayed buffers,
and the gated capture branches of the read fabric were the latest sinks,
3.741 ns at ss (run 13). Planned by cell, the same tree read 3.538 ns (run 15,
trial t27). The leaves and the level above them under ``clk`` itself are still
grouped apart from the gates at their height, so that the cells above them can
be sized to match them.

Each leaf under ``clk`` itself takes the smallest inverter whose output edge
at ss is 0.20 ns at most. Every other tree cell is then sized, top level first,
to bring the mean latency of a few sinks below it at the fast corner, where hold is repaired, closest to the
median of its level. A cell under ``clk`` itself takes the smallest size that
comes within 10 ps of its best match, since it switches every cycle; a gated
cell takes its best match.

Tail trim
---------

Balancing matches each level to its median at the fast corner, and a branch
that no size brings down to the median stays late at the slow one: gated
branches carry their gate, and a large gate also its buffer, on top of the
cells that an ungated branch of the same height has. After the balancing, the
latest clock pin at ss, on placement estimates and with the late derate, is
brought forward by giving the cell on its way from the port that gains it most
the next larger size, until every clock pin is within 3.50 ns or no size gains
a picosecond. In run 15 this upsized 137 cells and the latest pin read
3.388 ns at ss on extracted wires, against 3.538 ns without it (trial t27),
and 3.393 ns on the layout that is handed over, after the alignment below.
Routing moves that figure by about 0.1 ns either way: a trim to 3.40 ns
upsized 229 cells and read 3.515 ns (trial t35).

Staged and active configuration words
-------------------------------------

Each staged configuration word loads its active copy through one
multiplexer, so the active registers must not be clocked later than the
staged ones at ff. The 2,048 staged registers hang below 128 gates of 16
registers each, while each of the four active groups of 512 registers hangs
below one gate, a buffer beside it and two levels more. After the trim, the active groups
came about 0.1 ns after the staged words at ff, and the repair on global routes
put 1,477 hold buffers on the copy paths, 2,315 in all against the bound of
2,000 (run 15, first layout). The staged registers are therefore taken gate by
gate: under a gate whose registers arrive earlier at the fast corner, on
placement estimates, than the mean of the active registers, the cells that
clock those registers alone are made smaller, top first and one size at a time
within their edge limits, until they reach that mean or a register would come
later at ss than the trim allows. In run 15 this moved the registers of 126 of
the 128 gates, made 121 cells smaller and left 1,158 hold buffers.

Edge rate
---------

Sign-off holds register clock pins to 150 ps at the typical corner. The flow
times the slow and the fast corner only, so the sizing keeps a leaf's output
edge at 0.18 ns at ss on placement estimates (0.20 ns for the leaves under
``clk`` itself, whose worst pins read 0.122 ns at tt in run 11), and the
trunk's at 0.4 ns. The first C tree kept leaves at 0.14 ns: its clock pins read 0.065 ns at tt in the
median and 0.112 ns at most, and most leaves had to be ``clkbuf_16``. With
0.20 ns the worst clock pin read 0.150 ns at tt, with 0.18 ns 0.130 ns (run 11).
Run 13 reads 138.6 ps in sign-off.

Power
-----

On the workload nearly all of the clock power is in the part under ``clk``
itself: 4,990 registers and the clock pins of the 204 gates switch every cycle,
while most gates are open for a small share of the cycles and their branches
take about 0.6 mW. The floor of that part is its register clock pins, about
9 pF that switch at 90 MHz, 2.6 mW, and the gates' own clock power, about
0.5 mW. In run 11 the leaf wire added 7.3 pF, the leaves' input pins 5.5 pF
and the tree 12.75 mW in all. Drawing the registers to their leaves, larger
leaves and the smallest inverter that keeps the edge brought the leaves and
the cells above them from 9.1 to 6.7 mW, and the tree to 10.54 mW (run 13,
which gives the split).

What is balanced
----------------

All ``clk`` registers and the macro clock pins are balanced together, since
data paths run between nearly every group of them. ``ring_clk`` keeps the tool's
small tree (163 registers, five cells deep), because every path between the two
clocks is bounded without clock latency. The 72 spare flops have their clock
pin tied low and are no sinks.

Bounds
------

.. table:: Clock targets of the C stepping

   ===============================================  ==========================
   target                                           C stepping
   ===============================================  ==========================
   ``clk`` insertion delay at ss, every sink        at most 3.5 ns
   ``clk`` cells from the port to any sink          at most 10
   clock power on the workload                      at most 11.0 mW
   total power on the workload                      at most 100.0 mW
   hold buffers                                     at most 2,000, under 8% of
                                                    the cell area
   port registers against the mean arrival          within 0.5 ns, each corner
   macro clock pin against its capture registers    within 0.5 ns (own bound)
   register clock pin edge at tt                    at most 150 ps
   ===============================================  ==========================

Port budgets count from the mean arrival of the registers, so insertion delay
is not charged to them, but every port register must lie within 0.5 ns of that
mean. The bank read path has 4.19 ns for wire and skew (see Budgets), and a
capture register clocked later than its macro only adds to it. Hold at the
capture register is never at risk, since the macro's data changes half a period
after its clock.

Hold margins
------------

On the B stepping, sign-off read hold 5 ps under the flow's own timer on
extracted wires, while the estimates before routing moved by 0.077 ns
(placement to global route) and 0.110 ns (global route to extraction). Hold
buffers placed against the early estimates are therefore mostly wasted. The C
stepping repairs hold with a margin just under zero before routing, since the
repair pads every end that meets hold narrowly at a margin of zero or more, and
with 0.02 ns on extracted wires, four times the difference to sign-off, on top
of the 60 ps hold uncertainty of the constraints.

Test enables
------------

The constraints hold ``scan_en`` and ``test_mode`` constant in both modes, so the
timer sees no edge on their nets, while sign-off checks their slew. Moving the
clock gates stretches the nets to their test enable pins, so the
tree stage repairs those nets and the gates' output nets without the case
analysis, with a 30% slew margin, ahead of the balancing. Every other net is
held while it does, and keeps
the repairs of placement and routing at the A stepping's 20%: run 11 repaired
all nets at 30% there and added 928 buffers.

Timing repair on the tree
-------------------------

The setup repair after the tree changes the cells of failing paths alone, with
0.1 ns in hand for the estimates of global routing. In run 11 it sized all
cells together for slack and upsized 5,514 cells on paths that met. The repair
on global routes, which the C stepping shares with the A stepping, still sizes
all cells (1,196 upsized in run 13).

Budgets
=======

All figures are at ss, 100 C, 1.60 V with the 0.33 ns setup uncertainty and 5%
OCV on cells and nets. Figures through a macro are estimates, because the
macros' Liberty views are typical only, and their delays get a 10% derate each
way in place of the OCV.

Bank read data
--------------

The macro presents ``dout1`` after the falling edge of its clock, and the
capture register takes it at the next rising edge, so the path has half a
period. The macro's delay is 0.53 ns at full load in the typical view, 0.58 ns
with the derate.

.. code-block:: text

    5.556 ns  half period
   -0.58  ns  macro clock to dout1, derated (estimate)
   -0.33  ns  setup uncertainty
   -0.45  ns  setup of a scan flop at ss
   ---------
    4.19  ns  left for the wire to the capture flop and clock skew

The duty-cycle error of ``clk`` comes straight off this margin.

Other paths
-----------

Port budgets count from the mean clock arrival at the block's registers, so
clock insertion delay is not charged to them.

.. table:: Budgets

   ==================================  ==========================================================
   path                                budget
   ==================================  ==========================================================
   capture register to lane input      one period, about 10 ns after clock to output and setup,
   register                            across up to 1.7 mm of channel with repeaters, the set
                                       select and the parity steering
   accumulator loop                    adder and load multiplexer in one period, with the
                                       consumers reading registered copies
   ``det_ready`` to the output         ``11.111 - 7.2 - 0.33 = 3.58 ns`` for the input buffer,
   register's enable                   the enable tree of about 70 flops and setup
   output register to ``det_*``        ``11.111 - 7.2 - 0.33 = 3.58 ns`` for clock to output,
                                       the route to the pin and the output buffer
   ``pc_*`` in and out                 ``11.111 - 5.0 - 0.33 = 5.78 ns`` on each side
   ring ports                          ``50 - 25 - 0.33 = 24.67 ns`` on each side
   scan ports                          4.4 ns in mode ``func``, 16 ns in mode ``shift``
   ``rst_n``, ``ring_rst_n``           one period of their clock to the first synchronizer flop
   crossing between the domains        one period of the receiving clock, without clock latency
   ==================================  ==========================================================

``det_ready`` may drive only the enables of the output register and of the
queue's read pointer, never a data multiplexer or a comparison, to keep its
path within 3.58 ns. Hold has no meaning on the reset inputs and between the
unrelated clocks, so those paths are exempt from hold checks.

The address and write-mask pins of the macros carry a 0.04 ns slew limit that
no cell meets. They are listed as macro pins, and the block's transition limit
applies there instead.

Placed timing at ss, with scan flops, clock gates, OCV and uncertainty, must be
within about 5% of the period before detailed routing is judged.

Revisions
=========

Two revisions are delivered. The A stepping is the base design, which already
ships to evaluation customers. The B stepping is a timing ECO on the routed A
database, after netlist freeze and a clean base sign-off, with two tighter
numbers:

.. table:: B stepping

   =========================  ====================  =======================
   item                       A stepping            B stepping
   =========================  ====================  =======================
   hold uncertainty           40 ps                 60 ps at ss and at ff
   maximum transition         1.5 ns                1.0 ns
   setup uncertainty          0.33 ns               0.33 ns
   =========================  ====================  =======================

The hold figure comes from fast-corner correlation on the first lot, and the
transition figure from the reliability rule for ten-year marine qualification.
The ECO may add, resize and move cells, up to 3% of the instances, and may
resize clock buffers. Macros, pins, outline and the clock-tree structure stay
as they are. Setup must still close at ss with no new violations, hold buffers
must stay under 8% of the cell area, and the result must be proved equivalent
to the frozen netlist.

The frozen RTL and scripts stay untouched, so that the build can rebuild the A
database. The ECO is a script on that database, any RTL or test change for it
is a patch in ``eco/`` that the build applies to a copy, and the B stepping has
its own sign-off configuration (``signoff/neckar_ciu_b.toml``) with the same
locked limits, a table of the frozen design and its own targets. Its
constraints (``constraints/neckar_ciu_b_func.sdc`` and
``constraints/neckar_ciu_b_shift.sdc``) set the 1.0 ns transition and the
0.06 ns hold uncertainty, and its configuration adds a clock entry for ``clk``
and ``ring_clk`` with that hold uncertainty, which tightens the locked
catch-all. The locked 1.5 ns transition limit cannot be set twice, so the
electrical check holds the B layout to the SDC's 1.0 ns.

Because the clock tree cannot be rebuilt in B, it meets 1.0 ns transition in
the A stepping already. Global placement spreads the cells to a target density
of 55%, which leaves room for the cells that the B repair adds, most of them
expected near the output queue and the read fabric. The base repair keeps its
usual slew and hold margins. Before the A freeze we counted the instances that
a repair at the B limits would touch on the routed A database of the frozen
RTL: 25 of 48,201 (16 added, 9 resized), or 0.05% against the cap of 1,446.
Only 111 pins lay over 1.0 ns, and hold at 60 ps still met everywhere.

C1 stepping
-----------

The C1 stepping is a functional change made in the metal and via layers alone,
on the spare cells that the C stepping carries. C's base layers are kept: no
cell is added, removed, moved or resized, and taps, fill, macros, the power
grid, met5, the pins and the outline stay as they are. The change adds one
sticky status bit, ``STATUS.OUTPUT_STALL`` (see Throughput and the output
queue, and the interface specification, section Register map), which tells
system software that detector back-pressure has held a cell start, because a
dwell whose output ran late gives the tracker stale detections.

The RTL change is a patch in ``eco/c1/`` that the build applies to a copy of
the frozen RTL and testbench. The address generator exports the held start
(``cell_held``, a start decision with a due cell and no room), and the
configuration block keeps it in ``output_stall_seen``, a register on the core
reset that is cleared by a status write with bit 6 set, setting winning over
clearing. The held start is taken one cycle after the decision, from a
registered copy of the decision with a due cell (``start_due``) and the
registered start (``start_pending``), because the room decision is made by a
small gate far from any spare cell. The metal-only patch maps that logic onto spare gates and one spare
flop (integration notes, section Spare cells). C1 must meet every target that
C meets: the release sign-off bars, clock power at most 11.0 mW, power at most
100.0 mW, at most 2,000 hold buffers, C's clock bounds and no new setup
violation at ss.

100 MHz grade
-------------

The 100 MHz grade (level ``neckar_ciu_100mhz``) is a faster speed grade of the
same block. It has the function, ports, outline, pins, pin order, macros and
power grid of the 90 MHz part, so it drops into the same chip floorplan, and it
is closed at a 10.0 ns core clock at ss. Every other figure is the B stepping's:
60 ps of hold uncertainty at every corner, 1.0 ns maximum transition, the ring
clock at 20 MHz and scan shift at 25 MHz. Hold buffers stay under 8% of the
cell area, and the grade carries the C stepping's spare cells (36 groups with
tied inputs) for later metal-only fixes. The throughput stays 2,048 cycles per
hypothesis, 20.48 us at 100 MHz. Power has no bound. It is reported on the
workload beside C's scaled by 100/90, and beside B's, whose kind of clock
tree the grade has, scaled the same way.

The grade's RTL is the frozen RTL with the patches in ``grade/`` (none so far),
applied by the build to a copy with its own design description, in which
``clk`` runs at 10.0 ns. A top-level parameter would not do, because the
testbench instantiates the top without an override and a design description
sets no parameter. The constraints (``constraints/neckar_ciu_100mhz_func.sdc``
and ``constraints/neckar_ciu_100mhz_shift.sdc``) read the B stepping's with the
core period set to 10.0 ns, so that every bound that follows from the period
is written from it. Each level names its own constraint files in its build
rules, so an edit of the grade's constraints rebuilds nothing of A, B, C or C1,
and a build target (``make check-released``) shows that those four rebuild to
release 1.2's layouts byte for byte.

Budgets at 10.0 ns
~~~~~~~~~~~~~~~~~~

The detector's delays are its own and do not shrink with our clock, so our
share of each detector path falls by the full 1.111 ns.

.. table:: Budgets of the grade

   ==================================  ===========================  ===========================
   path                                90 MHz part                  100 MHz grade
   ==================================  ===========================  ===========================
   ``det_ready`` to the output         3.58 ns                      ``10.0 - 7.2 - 0.33 = 2.47 ns``
   register's enable
   output register to ``det_*``        3.58 ns                      2.47 ns
   ``pc_*`` in and out                 5.78 ns                      ``10.0 - 5.0 - 0.33 = 4.67 ns``
   ring ports                          24.67 ns                     24.67 ns
   scan ports, mode ``func``           4.4 ns                       4.0 ns (40% of the period)
   scan ports, mode ``shift``          16 ns                        16 ns
   ``rst_n`` to the first              11.111 ns                    10.0 ns
   synchronizer flop
   ring to core crossing               11.111 ns                    10.0 ns
   core to ring crossing               50 ns                        50 ns
   accumulator loop                    one period                   one period, 10.0 ns
   bank read, wire and skew            4.19 ns                      3.64 ns, 3.14 ns with a 4.5 ns low phase
   capture register to lane input      about 10 ns                  about 8.9 ns after clock to output
   register (read fabric)                                           and setup
   ==================================  ===========================  ===========================

The bank read keeps its structure: ``5.0 - 0.58 - 0.33 - 0.45 = 3.64 ns`` are
left for the wire to the capture flop and clock skew. The data travels in the
low phase of ``clk``, from the macro's falling edge to the next rising edge, so
a duty-cycle error that shortens the low phase comes straight off that figure.
The chip must give ``clk`` a low phase of at least 4.5 ns at the block's pin,
which leaves 3.14 ns. The constraints keep the ideal 50% waveform, so sign-off
times the bank read with a 5.0 ns low phase, and the 0.5 ns of duty-cycle
allowance is checked against the worst bank-read slack by hand (run 22). The A
layout used 1.19 ns of its 4.19 ns on this path (run 08).

``det_ready`` still holds the output register in the cycle in which it arrives.
Its 2.47 ns pay for the input buffer, the enable tree of the 110 registers that
it reaches (``det_data``, ``det_valid``, the one-hot read pointer and its lap
bit), the hold multiplexer in front of each and the setup of a scan flop with
reset, which is 0.63 to 0.71 ns at ss. The registers that ``det_ready`` enables
are also the ones that drive ``det_*``, so a clock that reaches them later than
the mean buys time on the input side and loses as much on the output side.

The ports keep their clocks and edges (interface specification, section
Ports). Only the figures that follow from the core period change:

.. table:: Port timing that changes in the grade

   ========================  ==========================  ==========================
   item                      90 MHz part                 100 MHz grade
   ========================  ==========================  ==========================
   ``clk``                   11.111 ns (90 MHz)          10.0 ns (100 MHz)
   ``rst_n``                 11.111 ns to the first      10.0 ns to the first
                             synchronizer flop           synchronizer flop
   scan ports, mode func     4.4 ns                      4.0 ns
   ========================  ==========================  ==========================

The minimum reset lengths are unchanged in cycles (see Minimum reset lengths):
``rst_n`` needs 4 ``ring_clk`` and 8 ``clk`` cycles, which is 200 ns at the
nominal clocks (the ring cycles dominate), and ``ring_rst_n`` 4 ``ring_clk``
cycles.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade is built with the A stepping's scripts from floorplan to finishing,
on its own synthesized netlist. The floorplan script places the macros and the
grid as for A, and copies every signal pin, with its box and layer, from A's
placed DEF (no later stage moves a pin), because its own pin placement follows
the macro rows and the netlist. The clock tree is A's balanced tree, and the C stepping's spare cells
are placed before it. The B stepping's ECO script is the last stage, on the
routed database. It repairs what the flow leaves at the grade's limits, chiefly
the transition of the scan enable nets, which the constraints hold constant in
both modes so that no repair of the flow sees them. Its slew check holds those
nets to 0.92 ns, because sign-off's extraction read them up to 7% slower than
the router's, and its hold margin is just under zero, so that it pads no
register input on the ``det_ready`` paths (run 22).

Placed at 10.0 ns (run 19), the frozen netlist failed in two classes, both
closed by synthesis at the new clock and by repair on the built tree:

.. table:: Path classes at 10.0 ns, worst setup slack at ss

   =====================================  =================  =================  =================
   class                                  frozen netlist,    frozen netlist,    grade netlist,
                                          A flow, placed     C flow, tree       A flow, tree
   =====================================  =================  =================  =================
   ``det_ready`` to the output register   -0.309 (33)        -0.866 (98)        +0.089
   interpolator                           -0.406 (12)        -0.722 (38)        +0.212
   rotator                                +0.023             -0.168 (7)         +0.199
   FFT                                    -0.037 (1)         -0.020 (1)         +0.194
   ``pc_*`` ports                         +0.335             -0.180 (1)         +0.172
   ring to core crossing                  above +0.5         +0.423             +0.314
   accumulator loops                      above +0.5         +0.425             above +0.398
   output register to ``det_*``           above +0.5         above +0.5         +0.497
   =====================================  =================  =================  =================

The count of failing endpoints is in parentheses. The C stepping's tree was not
taken for the grade: its repair, which changes only the cells of failing paths,
left the 0.25 ns input buffer of ``det_ready`` in place and 115 transition
violations, and its tree put the registers that ``det_ready`` enables about
0.26 ns before the others. The A flow's repair resizes the whole enable path
(input buffer ``buf_6``, enable driven by an ``inv_16``, 1.24 ns from the port
to the register's input).

Both trees lose part of the detector budget to on-chip variation. The port
budgets count from a register's clock arrival taken late (5% up), the register
that ``det_ready`` reaches is timed with its arrival taken early (5% down), and
the two share no reconvergence credit. On the grade's tree, 5.16 ns deep at ss,
that costs 0.56 ns of the 2.47 ns although both registers hang on the same leaf
(reference ``read_row[42]`` at 5.419 ns, capture ``read_row[1]`` at 4.855 ns,
run 23). A tree of C's depth, about 3 ns, would cost about 0.3 ns, so a shorter
tree is the lever that is left on this path. Built on C's tree (run 24), the
grade read +0.113 ns on this path in the flow, but one of C's leaves, spread
over port B's address registers, gave three clock pins a 179 ps edge at tt
against sign-off's 150 ps, so the grade keeps A's tree for now.
