====================
Neckar-CIU interface
====================

Neckar-CIU talks to three neighbours. The pulse compressor streams samples into
it on the west edge, it streams bin magnitudes to the CFAR detector on the east
edge, and the register ring on the north edge configures it. This document
specifies what is seen at those ports and at the registers, and the outcome
wherever two requests meet. The processing behind the ports is in the
specification, which is cited here by section.

Ports
=====

A budget is the input or output delay against the rising edge of the port's
clock, counted from the mean clock arrival at the block's registers. The inputs
are driven by ``sky130_fd_sc_hd__buf_2`` and the outputs drive 20 fF.

.. table:: Ports (budgets in mode ``func``)

   =======================  ===  =====  ==============  ======  =======  ================================================
   name                     dir  width  clock           edge    budget   meaning
   =======================  ===  =====  ==============  ======  =======  ================================================
   ``clk``                  in   1                                       core clock, 90 MHz
   ``ring_clk``             in   1                                       ring clock, 20 MHz, asynchronous to ``clk``
   ``rst_n``                in   1      (``clk``)       async   11.1 ns  core reset, active low, synchronized inside
   ``ring_rst_n``           in   1      (``ring_clk``)  async   50 ns    ring reset, active low, synchronized inside
   ``scan_en``              in   1      ``clk``         rising  4.4 ns   scan shift enable, 0 in operation
   ``test_mode``            in   1      ``clk``         rising  4.4 ns   bypasses the reset synchronizers, 0 in operation
   ``scan_in[6:0]``         in   7      ``clk``         rising  4.4 ns   scan chains 0 to 6
   ``scan_in[7]``           in   1      ``ring_clk``    rising  4.4 ns   scan chain 7
   ``scan_out[6:0]``        out  7      ``clk``         rising  4.4 ns   scan chains 0 to 6
   ``scan_out[7]``          out  1      ``ring_clk``    rising  4.4 ns   scan chain 7
   ``pc_valid``             in   1      ``clk``         rising  5.0 ns   a sample is offered
   ``pc_ready``             out  1      ``clk``         rising  5.0 ns   the block can take a sample
   ``pc_data[31:0]``        in   32     ``clk``         rising  5.0 ns   sample, I in bits 31:16, Q in bits 15:0
   ``pc_last``              in   1      ``clk``         rising  5.0 ns   marks sample 2,047 of a plane
   ``det_valid``            out  1      ``clk``         rising  7.2 ns   ``det_data`` holds a word
   ``det_ready``            in   1      ``clk``         rising  7.2 ns   the detector takes the word
   ``det_data[63:0]``       out  64     ``clk``         rising  7.2 ns   three magnitudes and a tag
   ``ring_in_valid``        in   1      ``ring_clk``    rising  25 ns    ring word present
   ``ring_in_data[15:0]``   in   16     ``ring_clk``    rising  25 ns    ring word
   ``ring_out_valid``       out  1      ``ring_clk``    rising  25 ns    ring word present
   ``ring_out_data[15:0]``  out  16     ``ring_clk``    rising  25 ns    ring word
   =======================  ===  =====  ==============  ======  =======  ================================================

The two resets are asynchronous inputs and may change at any time. Their budget
is the maximum delay to the first flop of their synchronizer. In mode ``shift``
both clocks run at 40 ns, ``scan_en`` and ``test_mode`` are 1, both resets are
held at 1, the scan ports get 16 ns, and the other ports keep the budgets
above.

Detector pin order
------------------

The sides of all pins are listed in the specification, section Floorplan. The
detector pins sit on met3 at a pitch of 2.72 um, in bus order, centred on the
channel between the two rows of banks. From south to north they are
``det_data[0]``, ``det_data[1]`` up to ``det_data[63]``, then ``det_valid`` and
``det_ready``. The floorplan script places them in this order from the list in
``flow/settings.tcl``, and its report (``build/flow/reports/1_floorplan.txt``)
lists them as placed under ``east_pins_south_to_north``.

Pulse-compressor protocol
=========================

A sample moves at a rising edge of ``clk`` when ``pc_valid`` and ``pc_ready``
are both high. The block reads ``pc_data`` and ``pc_last`` only in such a cycle
and makes no assumption about them or about ``pc_valid`` in other cycles.
``pc_ready`` comes from a register and never depends on ``pc_valid`` in the
same cycle.

A plane is 2,048 samples, pulse by pulse with the cells of a pulse in ascending
order (sample ``s`` is pulse ``s >> 6``, cell ``s & 63``), and ``pc_last`` is
high with sample 2,047 only.

``pc_ready`` is high whenever the writing set can take a sample and the core is
out of reset. It is low during a core reset and rises one cycle after the
internal reset releases, three or four ``clk`` edges after ``rst_n`` rises. It
is low while the writing set is full and the other set is still being read, and
it stays low while the block is stopped with both sets taken (see the
specification, section Planes and the ping-pong sets). When a plane is complete
and the other set is free, the next plane follows without an idle cycle.

Framing
-------

.. table:: Input framing

   ====================================  =================================================================
   case                                  outcome
   ====================================  =================================================================
   after the core reset                  samples are taken and discarded up to and including the first
                                         ``pc_last``
   ``pc_last`` with sample 2,047         the plane is complete and its set becomes full
   ``pc_last`` at any other count        the plane is dropped, ``STATUS.FRAMING_ERROR`` is set, and the
                                         next sample is sample 0 of a new plane in the same set
   sample 2,047 without ``pc_last``      the plane is dropped, ``STATUS.FRAMING_ERROR`` is set, and
                                         samples are discarded up to and including the next ``pc_last``
   ====================================  =================================================================

A dropped plane is never read, so it does not advance the plane bit of the tag.

Detector protocol
=================

A word moves at a rising edge of ``clk`` when ``det_valid`` and ``det_ready``
are both high. ``det_valid`` and ``det_data`` come straight from the output
register. The detector may compute ``det_ready`` from ``det_data`` and
``det_valid`` of the same cycle, because its ready comes from its window adder.
``det_ready`` is valid at most 7.2 ns after the edge, and inside the block it
reaches only the enables of the output register and of the queue's read
pointer.

There is no skid. While ``det_valid`` is high and ``det_ready`` is low, the
output register holds ``det_data`` and ``det_valid`` unchanged, and the word
moves in the first cycle in which ``det_ready`` is high. ``det_valid`` never
falls without a transfer, except at a core reset. While ``det_valid`` is low,
``det_data`` has no meaning.

The words of a plane leave in the order of the specification, section Output
packing: hypotheses ascending, cells ascending, and the 11 words of a cell
ascending. ``det_ready`` low for any length of time loses no word. The block
stops starting cells instead, so that processing resumes where it stopped.
``det_valid`` is low while the core is in reset.

Ring protocol
=============

The register ring carries 16-bit words on ``ring_clk``. A packet is an unbroken
run of cycles with ``ring_in_valid`` high, and packets are separated by at
least one cycle with ``ring_in_valid`` low. The first word of a packet is its
header. ``ring_in_data`` has no meaning while ``ring_in_valid`` is low, nor
``ring_out_data`` while ``ring_out_valid`` is low.

.. table:: Header word

   ======  ========================================================
   bits    field
   ======  ========================================================
   15:12   node number, 3 for this block
   11      reply flag, 0 in a request and 1 in a reply
   10      write, 1 for a write and 0 for a read
   9:0     register word address
   ======  ========================================================

This block is node 3 (parameter ``NODE_ID``). A request to node 3 is a read of
exactly one word (the header) or a write of exactly three words (the header,
then data bits 31:16, then data bits 15:0). The node consumes each request to
node 3 and answers it with one reply packet.

.. table:: Reply packet

   ======  ===============================================================================
   word    content
   ======  ===============================================================================
   0       header with the reply flag set, and the node, write flag and address of the request
   1       status: bit 15 overrun, bits 14:2 zero, bits 1:0 code
   2       read data bits 31:16 (reads only)
   3       read data bits 15:0 (reads only)
   ======  ===============================================================================

A write reply has two words and a read reply four. The read data is zero with
any code but OK.

.. table:: Reply codes

   ======  ==================  ===========================================================
   code    name                meaning
   ======  ==================  ===========================================================
   0       ``OK``              the access was performed
   1       ``CORE_IN_RESET``   the core was in reset, see the outcomes below
   2       ``REFUSED``         a table access while not stopped, not performed
   3       ``NO_REGISTER``     no register at the address, not performed, reads zero
   ======  ==================  ===========================================================

Pass-through and timing
-----------------------

Any other packet (one for another node, or any reply, including a reply that
carries node number 3) is forwarded unchanged with one cycle of delay, word for
word. The node sends its reply only after the register access has been
completed in the core domain, and the reply is itself a packet with at least
one idle cycle before the next forwarded packet.

A register access, or a request to an unmapped address, takes 9 to 11
``ring_clk`` cycles with ``clk`` at 90 MHz and ``ring_clk`` at 18 to 20 MHz,
counted from the idle cycle after the request to the reply header. In the 100 MHz grade, with ``ring_clk`` at 12.5 to 20 MHz, it
takes 8 to 11. Five ``clk`` periods of the grade equal one period of a 20 MHz
``ring_clk``, so when ``ring_clk`` runs slower than 20 MHz the core's
acknowledge can reach the ring side one cycle sooner. A table access that is
performed takes 9 to 12 cycles in both cases, and one that is refused takes as
long as a register access. These figures cover the launch, two synchronizers in
each direction, the settle cycles of the handshake and the access itself, and
the larger figures hold when synchronizers take their third edge. Other clock
frequencies inside the ranges of the specification, section Clocks, modes and
resets, give other figures. A write transaction of this node therefore occupies
the ring for 14 to 17 cycles with ``clk`` at 90 MHz and 13 to 17 in the 100 MHz
grade, from the request header to the last word of the reply. A write to a
staged register can wait much longer, as described under Outcomes of meeting
requests.

One outstanding transaction
---------------------------

The ring carries one transaction at a time. The ring master sends the next
packet only after it has received the reply to the previous one. The node is
busy from the cycle after the idle cycle that ends a request to node 3 until
the last word of its reply is on ``ring_out_data``. A packet of any kind whose
header arrives while the node is busy is lost whole (neither consumed nor
forwarded), and the overrun bit is set in the status word of the next reply. A
reply's overrun bit covers the packets lost after the previous reply started
and before this one started, and it is cleared by being reported.

Malformed packets
-----------------

A request to node 3 of any other length (a read with more than one word, a
write with fewer or more than three) is discarded without a reply and without
an access. It does not set the overrun bit.

Reset and packet start
----------------------

While the ring is in reset, the node ignores ``ring_in_*`` and holds
``ring_out_valid`` low. A flop outside the reset keeps tracking
``ring_in_valid``, so after the reset a word counts as a header only if
``ring_in_valid`` was low in the cycle before. A packet that was already
running when the reset ended is ignored to its end. A packet that starts in the
first cycle after the reset is accepted if ``ring_in_valid`` was low in the
last cycle of the reset.

While the core is in reset, a request is answered with ``CORE_IN_RESET`` and no
access is made.

Register map
============

Registers are 32 bits wide at word addresses. Unused bits read 0 and are
ignored on write. A write to a read-only register or bit is ignored and
answered with ``OK``. An address not listed below answers ``NO_REGISTER`` and
reads zero.

.. table:: Registers

   ===============  ======================  ============  ========================================
   address          name                    access        contents
   ===============  ======================  ============  ========================================
   0x000            ``CONTROL``             rw            control, below
   0x001            ``STATUS``              r, w1c        status, below
   0x002            ``HYPOTHESES``          rw, staged    bits 4:0: ``H - 1``
   0x003            ``SCALING``             rw, staged    bits 4:0: FFT stage shift mask ``SCALE``
   0x004            ``ACTIVE_HYPOTHESES``   r             bits 4:0: active ``H - 1``
   0x005            ``ACTIVE_SCALING``      r             bits 4:0: active ``SCALE``
   0x020 to 0x03F   ``WINDOW[p]``           rw, staged    bits 15:0: window coefficient of pulse ``p``
   0x040 to 0x05F   ``RANGE_STEP[h]``       rw, staged    bits 15:0: ``DX`` of hypothesis ``h``
   0x060 to 0x07F   ``SLOW_STEP[h]``        rw, staged    bits 15:0: ``DY`` of hypothesis ``h``
   0x080 to 0x09F   ``PHASE_STEP[h]``       rw, staged    bits 15:0: ``DP`` of hypothesis ``h``
   0x100 to 0x1FF   ``TABLE[i]``            rw, stopped   bits 31:16 cosine, bits 15:0 sine
   ===============  ======================  ============  ========================================

A staged register reads back its staged value. The active window and steps
cannot be read. The staged and active copies are cleared by the core reset, so
after it ``H = 1``, ``SCALE = 0``, all window coefficients and steps are 0. A
ring reset leaves both copies as they are. The table is an SRAM and is never
cleared, so it must be loaded after power-up.

.. table:: CONTROL

   =====  ===========  ======  =====================================================================
   bit    name         reset   meaning
   =====  ===========  ======  =====================================================================
   0      ``RUN``      0       1 processes planes, 0 stops at the next hypothesis boundary
   1      ``COMMIT``   0       write 1 to request a commit, reads 1 while a commit is pending,
                               and writing 0 does not cancel a pending commit
   =====  ===========  ======  =====================================================================

Each write to ``CONTROL`` sets ``RUN`` to its bit 0, so a commit is written
together with the wanted run bit (0x3 to commit and run). A staged write made
while a commit is on its way to a plane boundary is held until that boundary,
and because the ring carries one transaction at a time, the whole ring waits
with it, for as long as back-pressure delays the boundary. After a ``COMMIT``
the software should therefore wait for ``COMMIT_PENDING`` to clear before it
writes a staged register again.

.. table:: STATUS

   =====  ======================  ======  ===================================================================
   bit    name                    reset   meaning
   =====  ======================  ======  ===================================================================
   0      ``STOPPED``             1       ``RUN`` is 0 and the last table read has been captured, so the
                                          table can be accessed
   1      ``COMMIT_PENDING``      0       a commit has been requested and has not yet taken effect
   2      ``FRAMING_ERROR``       0       sticky, a plane was dropped, write 1 to clear
   3      ``TABLE_REFUSED``       0       sticky, a table access was refused, write 1 to clear
   4      ``READING``             0       a plane is in the reading set
   5      ``WRITE_FULL``          0       the writing set is full and waiting
   6      ``OUTPUT_STALL``        0       sticky, a due cell start was held because the output queue had no
                                          room for the cell, write 1 to clear (C1 stepping on, 0 before)
   =====  ======================  ======  ===================================================================

A status read returns the bits as they stand in the cycle in which the core
makes it. ``READING`` is 1 from the cycle after a plane's first cell start
through the cycle in which its set is released, 36 cycles after its last cell
start. With ``RUN`` at 0, ``STOPPED`` rises 37 cycles after the start of the
last cell that runs, or two cycles after the write of ``RUN`` if that is later,
and the same bit decides whether a table access made in that cycle is refused.
``WRITE_FULL`` rises in the cycle after the writing set's last transfer unless
the input moves to the other set then, and falls in the cycle in which
``pc_ready`` rises. ``FRAMING_ERROR`` rises in the cycle after the transfer
that drops the plane.

``OUTPUT_STALL`` is set when a start decision (frame position 30) finds a
cell due and no room for it in the output queue. It is set at the end of the
next cycle (frame position 31), so a status read that the core makes from frame
position 0 of the next frame on returns 1. The specification
defines a due cell and the room (section Throughput and the output queue). The
bit never sets while ``det_ready`` is high all the time. Like
``FRAMING_ERROR`` and ``TABLE_REFUSED`` it is cleared by the core reset and
kept by a ring reset.

Outcomes of meeting requests
============================

The decision point, the plane boundary and the start decision are defined in
the specification, section Configuration, commit and run.

.. table:: Outcomes

   =============================================  =======================================================================
   case                                           outcome
   =============================================  =======================================================================
   staged write while processing runs, no         Written to the staged copy with reply ``OK``. Processing is not
   commit decided                                 affected until a commit takes effect.
   staged write from the decision cycle           Held, and the reply waits. The write is made to the staged copy in the
   (inclusive) up to the boundary, with a         cycle after the active copy has loaded, so it belongs to the next
   commit pending at the decision point           commit. If that cycle is itself a decision cycle with a commit pending
                                                  (``H = 1``), the write stays held until the following boundary.
   ``COMMIT`` written before the decision cycle   Plane ``n + 1`` uses the new configuration for all fields and all
   of plane ``n + 1``                             hypothesis.
   ``COMMIT`` written in the decision cycle or    Waits for the decision point of plane ``n + 2``. If no plane follows at
   later, before the boundary                     once, it takes effect as soon as the reader is idle.
   ``COMMIT`` while no plane is being read,       Takes effect in the cycle after the write, and the steps of hypothesis
   or while the next plane, full, waits for       0 are reloaded. If a plane start has already been decided (two cycles
   room in the output queue                       before its first point), the commit waits for that plane's decision
                                                  point. A ``COMMIT`` made in the start decision cycle itself counts as
                                                  made after the decision.
   ``COMMIT`` while a commit is decided           Stays pending after the boundary and is decided at the next decision
                                                  point.
   ``RUN`` written to 0 while processing          The hypothesis in progress finishes and no other starts. A write made
                                                  in or after the start decision of the next hypothesis (two cycles
                                                  before its first point) lets that hypothesis run too.
   ``RUN`` written to 1 while stopped in the      Processing goes on with the next hypothesis of the same plane.
   middle of a plane
   table access while not stopped                 Refused with reply ``REFUSED``. ``TABLE_REFUSED`` is set and no access
                                                  is made.
   table access while stopped                     Performed through port 0 of the table. The lane reads no entry while
                                                  stopped.
   read and write of one table address in one     Cannot happen, because the ring reaches the table only while stopped
   cycle                                          and the lane reads it only while processing.
   new plane while both sets are taken            ``pc_ready`` stays low and the pulse compressor holds the sample. No
                                                  sample is lost.
   ``det_ready`` low in the middle of a cell      The lane completes the cell into the output queue, which has room for
                                                  it by construction, and the output register holds its word. No new
                                                  cell starts until the queue has room for one.
   ``FRAMING_ERROR``, ``TABLE_REFUSED`` or        The bit stays set, because setting wins over clearing.
   ``OUTPUT_STALL`` set and cleared in the same
   cycle
   due cell start with no room in the output      The start waits for the next start decision with room. From the C1
   queue                                          stepping on, ``OUTPUT_STALL`` is set at the end of the cycle after
                                                  the decision (frame position 31) and stays set, whatever later
                                                  decisions find, until it is cleared.
   core reset while ``OUTPUT_STALL`` is set       The bit is cleared. In the first status read after the reset it
                                                  reads 0 (the word is 0x00000001, ``STOPPED`` alone), because
                                                  ``RUN`` is 0 after a core reset and no start is due until software
                                                  sets it again.
   ring reset while ``OUTPUT_STALL`` is set       The bit is kept, and a start held during the ring reset still sets
                                                  it. In the first status read after the ring reset it reads 1.
   request to node 3 while the core is in reset   Reply ``CORE_IN_RESET`` with read data zero, and no access.
   request soon after a core reset                The ring side sees the core reset through a synchronizer, so a
                                                  request whose first word reaches the node within 4 ``ring_clk``
                                                  cycles after ``rst_n`` rises (at the nominal clocks) may still be
                                                  answered ``CORE_IN_RESET``. Later ones are performed.
   core reset during a register access            The reply carries the access's code if the ring side saw the
                                                  acknowledge no later than the reset, and ``CORE_IN_RESET`` otherwise.
                                                  With ``CORE_IN_RESET`` a write may or may not have been made. A write
                                                  is never made twice, never in part and never to another address.
   ring reset during a register access            No reply is sent. With the node idle before the request and the core
                                                  out of reset, counted from the idle cycle that ends the request: if
                                                  ``ring_rst_n`` falls in the cycle after it or later, the access is
                                                  made exactly once; if it falls in the idle cycle or the cycle before,
                                                  once or not at all; if earlier, not at all.
   first request after a ring reset               Accepted if it starts after a cycle with ``ring_in_valid`` low. The
                                                  node launches it only after the previous handshake has closed.
   packet while the node is busy                  Lost whole, and the overrun bit is set in the next reply.
   =============================================  =======================================================================

The decided configuration cannot change after the decision cycle, because the
ring is the only writer of the staged copy. A core reset also clears both
configuration copies, so a register write that the reset interrupts matters
only for the table, where the entry then holds either its old or its new value.
After a ring reset, a held staged write keeps the handshake open until the
plane boundary, and the node takes one new request meanwhile and loses any
further packet.

