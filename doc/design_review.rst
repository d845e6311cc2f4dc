=========================
Neckar-CIU design review
=========================

Before any design work the architecture plan was read against the requirements
by a review independent of its writing, which worked concrete cases through it
and kept only faults that it could show. The plan was then fixed. The tables below
keep the result: the review's findings R1 to R11, the cases of a second reading
of the fixed plan, and what a reading of the specification against the RTL
found. A run named ``bench run +test=NAME`` is a run of the self-checking
testbench.

Findings of the plan review
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - R1
     - With ``det_ready`` low and two cells in flight, the admission rule let a
       third cell start whose 11 words had no place. A queue of 14 to 20 words
       also started cells only every 49 to 80 cycles, over 3,100 cycles per
       hypothesis.
     - serious
     - A cell is admitted only with room for its own 11 words and all words
       owed. The depth follows from the latency (44 words, see the
       specification, section Throughput and the output queue).
     - ``bench run +test=backpressure`` (long stalls, no word lost) and
       ``bench run +test=workload`` (throughput figure)
   * - R2
     - Three ring writes per hypothesis and a full reload of 13 to 19 us
       against a 22.8 us plane tore the configuration at a plane boundary, and
       the tail of the old plane took the new window and scaling.
     - serious
     - Staged and active copies, a commit bit with a status bit, and window,
       scaling and tag carried with each point or cell down the lane.
     - ``bench run +test=commit``
   * - R3
     - A stop acting at a plane boundary never took effect after the last
       plane of a dwell, and the next dwell needed the new table.
     - serious
     - Run and stop act at the next hypothesis boundary. ``STOPPED`` rises
       when the last table read is captured, and table accesses are refused
       otherwise.
     - ``bench run +test=stop_table``
   * - R4
     - Swapping the sets only after the last capture left at least four idle
       cycles per plane.
     - serious
     - The reading set moves in the cycle after the last read address, a set
       bit travels with each read, and the old set is released at its last
       capture.
     - ``bench run +test=workload`` (cycles per hypothesis over at least two
       planes)
   * - R5
     - An asynchronous core reset 5 ns into a cycle changed ``det_*`` and
       ``pc_ready`` after their budgets, and a release in mid-plane shifted
       every later plane.
     - serious
     - Both resets are synchronized on assertion and release. The input stage
       discards up to the first ``pc_last`` after reset and resynchronizes on a
       misplaced ``pc_last``.
     - ``bench run +test=core_reset`` and ``bench run +test=framing``
   * - R6
     - A ring reset cleared the held address and data under the core, a core
       reset cleared read data that the ring then answered as OK, and words
       arriving during the ring reset were lost.
     - serious
     - A four-phase handshake with unreset held registers, a requester that
       waits for the handshake to close after either reset, and a node that
       ignores ``ring_in_*`` in reset and restarts at a packet start.
     - ``bench run +test=core_reset``, ``bench run +test=ring_reset`` and
       ``bench run +test=reset_length`` (each reset in each cycle of a crossing)
   * - R7
     - Nets between 1.0 and 1.5 ns and hold paths within 20 ps in the A
       stepping all become B changes, which could exceed the 3% instance cap.
     - serious
     - The clock tree meets 1.0 ns from the start, the base repair keeps its
       margins, and the instances that a B repair would touch are counted on
       the A database before the A freeze.
     - count at RTL freeze: 25 of 48,201 instances (0.05%, cap 3%), in the
       record of the freeze run in ``runs/``
   * - R8
     - Port 0's data pins lie on the outer edge of each bank, so a second
       lane's capture flops would sit in the write strips.
     - serious
     - The floorplan is drawn for ``LANES = 1``, and two lanes reopen it.
     - the first synthesis's cell count with the choice of ``LANES``, recorded
       in ``runs/``
   * - R9
     - Adding 5 mW per bank and 2 mW for the table on top of the Liberty
       views' port power analyses about twice the stated power.
     - minor
     - The analysis adds only the difference to each allowance, the split is
       recorded, and port clocks are gated.
     - the IR analysis of the sign-off run, with the split recorded in
       ``runs/``
   * - R10
     - Four banks and three 60 um gaps need 2,912 um, and the core is narrower
       than 2,972 um below about 0.37 mm^2 of standard cells.
     - minor
     - The outline comes from the netlist after scan replacement, the width is
       checked at RTL freeze, and narrower gaps (down to 45 um) are the
       fallback.
     - count at RTL freeze: the core is 3,056.24 um wide against 2,972 um,
       so the 60 um gaps stay
   * - R11
     - The FFT emits bins in bit-reversed order, which the tag cannot describe
       slot by slot.
     - minor
     - Bins leave in natural order after a reorder buffer, and the
       specification states the packing of 11 words per cell.
     - ``bench run +test=workload`` and ``bench run +test=edges`` (each word
       against the reference model)

Second reading of the plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - S1
     - A commit that arrived after the first steps of the next plane had been
       preloaded gave that plane a mixed configuration, and a commit written
       while stopped after reset never took effect, because no plane boundary
       came.
     - serious
     - The decision point rule, with staged writes held up to the boundary,
       and a commit that takes effect at once while no plane is read.
     - ``bench run +test=commit``
   * - S2
     - Back-to-back ring packets overran the four-phase handshake.
     - serious
     - One outstanding transaction on the whole ring, and an overrun bit in the
       next reply for packets lost while the node is busy.
     - ``bench run +test=ring_protocol``
   * - S3
     - After a ring reset the node could not tell a packet start from a word in
       the middle of a packet.
     - serious
     - Packets are unbroken runs of ``ring_in_valid`` with an idle cycle
       between them, and ``ring_in_valid`` is tracked through the reset.
     - ``bench run +test=ring_reset``

Reading of the specification
============================

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - C1
     - The frame rule against the swap at ``H = 1``. The old set is released
       five cycles after the new plane's first cell start, so the next plane
       can be full at the earliest six cycles after the start decision that
       follows the start of the current plane's last cell. Every second plane
       then starts a frame late, and planes of one hypothesis take 2,064 cycles on average, above the
       2,048 limit.
     - serious
     - None in the design, because two sets cannot be refilled in less than a
       plane. The specification states the figures, and the throughput is
       measured with ``H`` of 2 or more.
     - ``bench run +test=workload`` (the figure at ``H = 4``, and at most
       2,080 cycles per plane at ``H = 1``, where it measured 2,064)
   * - C2
     - The commit decision point. A staged write made in the decision cycle
       itself, with a commit pending, reaches the active copy at the boundary
       but not the hypothesis-0 steps that were registered in that cycle. At
       ``H = 1`` the decision cycle follows the boundary directly, so a staged
       write held over the boundary is made in the next decision cycle, and a
       second ``COMMIT`` written after the first decision tears plane
       ``n + 2``.
     - serious
     - Staged writes are held from the decision cycle inclusive when a commit
       is pending. The configuration RTL was changed to do so, with an
       assertion on the decision cycle.
     - ``bench run +test=commit``, which sweeps a staged write across the
       decision cycle and runs a second commit at ``H = 1``; both checks fail
       on the RTL before the change
   * - C3
     - Queue depth against the real latency. The plan's rule
       ``11 * ceil((L + 32) / 32)`` leaves out four cycles between the start
       decision and the read address and one cycle of credit return, so it
       would accept a lane latency up to 93 where 88 is the real limit for 44
       words.
     - minor
     - The specification gives the exact rule ``11 * ceil((L + 37) / 32)``.
       With ``L = 88`` the 44-word queue has three cycles of margin.
     - ``bench run +test=workload`` (throughput figure) and
       ``bench run +test=backpressure``
   * - C4
     - Ring reply latency against a table load. A write transaction takes
       about 15 ring cycles, so the 256 table entries take about 0.2 ms, eight
       planes at ``H = 1``, during which the block is stopped and
       ``pc_ready`` is low once one plane is buffered.
     - minor
     - None. The table is loaded between dwells, and the specification states
       the time (an estimate for a ring of one node).
     - ``bench run +test=stop_table``
   * - C5
     - A staged write held until the plane boundary also holds the whole ring,
       because only one transaction may be outstanding. With ``det_ready`` low
       the boundary does not come, and the ring waits for as long as the
       detector stalls.
     - minor
     - None in the RTL. After a ``COMMIT`` the software waits for
       ``COMMIT_PENDING`` to clear before it writes a staged register.
     - ``bench run +test=commit`` and ``bench run +test=backpressure``
   * - C6
     - A core reset too short for the ring side to see leaves a raised request
       unanswered for ever, because the core leaves reset ignoring a request
       that is already high.
     - serious
     - The minimum lengths are derived in the specification: ``rst_n`` low for
       4 ``ring_clk`` and 8 ``clk`` cycles, ``ring_rst_n`` for 4 ``ring_clk``
       cycles.
     - ``bench run +test=reset_length``
   * - C7
     - Each write to ``CONTROL`` sets ``RUN`` from its bit 0, so a commit
       written as 0x2 also stops the block.
     - minor
     - None in the RTL. The interface specification tells the software to
       write the commit together with the wanted run bit.
     - ``bench run +test=commit``

Review of the C stepping's clock plan
=====================================

The clock distribution of the C stepping (specification, Clock distribution)
was read against the requirements and the rest of the specification by a review
that had no part in it. Run 09 holds the trials that followed and the first sign-off
runs of C, run 10 the sign-off of the first C layout, run 11 the tree with
inverter pairs, and run 13 the tree that is handed over now. C-R9 and C-R10
were not raised by the review: they were found by measurement in run 11,
C-R11 to C-R14 in run 13, and C-R15 and C-R16 in run 15.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - C-R1
     - The mean ``clk`` arrival drops by about 1.4 ns at ss against the B
       stepping. A chip balanced for B that takes C without rebalancing loses
       that much of the ``det_ready`` and ``pc_*`` input budgets.
     - serious
     - The integration notes give C's insertion delays at each corner and say
       that the chip's clock must be balanced again for C, from C's timing
       models. The abstract is unchanged, the timing models are not.
     - clock report at ss, tt and ff on the C database (run 10)
   * - C-R2
     - A port register 0.5 ns early, with 5% OCV on its clock path, leaves
       about 2.45 ns of the 3.58 ns ``det_ready`` budget for the enable tree.
     - minor
     - None in the tree. Sign-off times the ports with OCV from the mean
       arrival. In run 11 it puts the port registers 0.477 ns from the mean at
       ss (own clock report: 0.483 at ss, 0.257 at tt, 0.174 at ff; 0.378,
       0.198 and 0.127 in run 10). The ``det_ready`` path meets setup, at
       +0.230 ns the worst in the sign-off of C (run 10: +0.692 ns elsewhere).
       In run 13 the port registers lie 0.358 ns from the mean at ss and the
       worst setup slack, again from ``det_ready``, is +0.438 ns; in run 15
       0.352 ns and +0.435 ns.
     - sign-off of C, checks slack and clocks (runs 10, 11, 13 and 15)
   * - C-R3
     - Nothing bounds hold between neighbours that hang on different branches,
       such as a scan hop from an ungated register into a gated group.
     - serious
     - Hold is repaired on extracted wires at ff with 60 ps uncertainty and a
       0.02 ns margin, and the hold-buffer count is an own check with the
       bound of 2,000. Early trials missed it (2,523 to 4,360); the C layout
       had 1,271 in run 10, 449 in run 11, 1,077 in run 13 and has 1,158 in
       run 15 (see C-R16).
     - ``make hold-buffers-c`` (runs 09 to 15); sign-off hold at ff (runs 10,
       11, 13 and 15)
   * - C-R4
     - A gate that stands in at a higher level is clocked ahead of its
       registers by 0.8 to 2 ns, which comes off its enable's setup time, and
       the move lengthens the enable wire.
     - minor
     - Sign-off times every gating check at ss with the built tree, and the
       timing repair after the tree sees the moved gates. No gating check
       failed.
     - sign-off of C, check slack (run 10)
   * - C-R5
     - A leaf made smaller to slow an early branch can break the 150 ps clock
       edge bar at tt.
     - serious
     - Fixed: the edge is a hard limit of the sizing. A cell whose edge is
       over the aim takes the largest size unless a smaller one meets it. A
       trial with a 0.2 ns aim read 188 ps at tt; with 0.14 ns C read 132 ps
       (run 10). Run 11 sets the limit at 0.18 ns at ss (see C-R9), which
       reads 130 ps. Run 13 lets the leaves under ``clk`` itself take 0.20 ns
       and reads 138.6 ps in sign-off.
     - clock report at tt (runs 09 to 13); sign-off check clocks (runs 10,
       11 and 13)
   * - C-R6
     - The bank read line leaves out clock OCV and the falling edge through
       the inverter levels, and the macro clock has no bound against the
       registers that drive its inputs.
     - minor
     - Sign-off times the macro paths with OCV and both edges. The own clock
       report bounds a macro clock pin against its capture registers only. In
       the trials bank a3's port 1 came up to 0.58 ns before its capture
       registers at ss, which adds to the read path's margin. On the C layout
       the worst pair was 0.359 ns apart in run 10 and 0.310 ns in run 11; in
       run 13 the bound is missed the other way (C-R14).
     - clock report (runs 09 to 13); sign-off check slack (runs 10, 11 and 13)
   * - C-R7
     - The plan does not state the steps after the tree, nor where the spare
       flops sit with respect to the scan chains.
     - minor
     - The C stepping runs the A stepping's repair and routing steps on the
       B stepping's constraints (1.0 ns transition, 60 ps hold uncertainty),
       and the equivalence step proves the routed netlist equal to the RTL.
       The spare flops are added by the layout, off the chains, with their
       clock tied low.
     - ``make equiv-c`` and ``make scan-sim-c`` (run 10)
   * - C-R8
     - The power targets cannot be checked from the plan: no sink count, no
       cells per level and no B figures.
     - minor
     - The specification now gives 12,240 ``clk`` sinks and B's clock power
       (15.49 mW of 104.20 mW); run 09 gives C's cells by size and their
       power, run 11 the tree's power by part.
     - sign-off check power (runs 10 and 11)
   * - C-R9
     - The 0.14 ns leaf edge limit at ss put ``clkbuf_16`` on nearly every
       ungated leaf, where ``clkbuf_8`` meets the 150 ps bar at tt by far: 311
       such leaves took 9.1 mW of the tree's 16.2 mW in run 10.
     - serious
     - Fixed: the limit is 0.18 ns at ss, the leaves and the level above them
       under ``clk`` are inverter pairs, and cells under ``clk`` take the
       smallest size within 10 ps of their best match. Tree power 12.6 mW,
       and the target was still missed. Run 13 meets it (10.54 mW): larger
       leaves on the real pin load, each with the smallest inverter that keeps
       the edge, and the registers drawn to them.
     - sign-off checks power and clocks, clock report at tt (runs 11 and 13)
   * - C-R10
     - A pair of inverters is faster than a gate with its leaf. Where one cell
       drives both, the sizing cannot slow the pairs, and the ungated
       registers come early: port registers 0.71 ns from the mean at ss in a
       trial, against the bound of 0.5.
     - serious
     - Fixed: one level above the leaves the pairs are grouped apart from the
       gates, and those cells are sized to match them: 0.483 ns in the own
       clock report, 0.477 ns in sign-off.
     - clock report at ss, trials c14 to c16; sign-off check clocks (run 11)
   * - C-R11
     - The repair after the tree put a ``clkbuf_16`` behind 186 of the 204
       clock gates after the balancing, which never counted them: each gated
       branch came about 0.35 ns later than balanced. A gate drives about as
       much as a two-fold buffer, while its subtree was built for 0.25 pF.
     - serious
     - Fixed: where a gate's cells, their wire taken as a whole star, would
       load it with more than 0.08 pF, a tree buffer stands beside it, which
       the balancing sizes and counts (120 gates). The repair at the tree
       stage no longer touches clock nets.
     - clock report at ss, trials t12 to t16 and sign-off check clocks (run 13)
   * - C-R12
     - The repairs at the tree stage cost power where nothing failed: every
       net repaired with a 30% slew margin (928 buffers) and all cells sized
       together for setup slack (5,514 upsized on paths that met, run 11).
     - minor
     - Fixed: that repair touches only the test enable and gate output nets,
       and the setup repair there only the cells of failing paths. The repair
       on global routes, which A shares, still sizes all cells (1,196 upsized
       in run 13).
     - power estimate of trials t4 to t9; sign-off check power (run 13)
   * - C-R13
     - Drawing the registers towards their leaf lengthens their data wires and
       moves cells that timing and hold were repaired for.
     - minor
     - Taken knowingly: half the way took 1.1 mW off the tree for 0.6 mW in
       registers and logic (trials t10, t14). Timing is repaired after the
       move, and sign-off times the result; hold buffers rose from 449 to
       1,077, within the bound of 2,000.
     - sign-off checks slack and power, ``make hold-buffers-c`` (run 13)
   * - C-R14
     - Macro clock pins and their capture registers are balanced only through
       the medians of their levels, so one can drift from the other.
     - serious
     - Fixed in run 15. In run 13 bank b3's read port was clocked 0.603 ns
       after its capture registers at ss (a3: 0.505), against the own bound of
       0.5. Lifting the macros' gates one level turned it round (0.695 ns the
       other way), and balancing on both corners did not help (run 13, trials
       t21, t22). With the upper levels grouped to 0.18 pF, inversion planned
       by cell and the tail trim, the worst pair is 0.304 ns apart at ss,
       0.177 at tt and 0.122 at ff (run 15).
     - clock report at ss, tt and ff (runs 13 and 15)
   * - C-R15
     - The latest ``clk`` sink, a gated capture register of the read fabric,
       is clocked 3.741 ns after the pin at ss, against the bound of 3.5
       (run 13). Between the centre and the gates the trunk cells were
       buffers, 0.55 to 0.65 ns each at ss, and a gated branch carries its
       gate and the buffer beside it on top of what an ungated branch of the
       same height has.
     - serious
     - Fixed in run 15: every cell of the tree inverts where each clock pin
       still sees an even count (1,160 of 1,223 cells), and after the
       balancing the latest pins at ss are brought within 3.50 ns on
       placement estimates by upsizing the cells on their way (137 cells).
       The latest sink reads 3.393 ns at ss; counting the gate's buffer as a
       level, weighting inversions by clock pins and a tighter trim were
       tried and not taken (run 15, trials t26 to t36).
     - clock report at ss, tt and ff (run 15)
   * - C-R16
     - The staged configuration words load their active copies through one
       multiplexer. Once the trim had moved the active groups, they came about
       0.1 ns after the staged words at ff, and the repair on global routes
       put 1,477 hold buffers on those copy paths: 2,315 in all against the
       bound of 2,000, with sign-off's worst hold path on one of them
       (+0.050 ns, run 15's first layout).
     - serious
     - Fixed: the staged registers are taken gate by gate, and the cells
       that clock a gate's registers alone are made smaller until those
       registers reach the active groups' mean at the fast corner, within the
       edge limits and the trim's slow-corner limit. 1,158 hold buffers
       (0.85% of the cell area) in run 15's second layout, whose worst hold
       path in sign-off, again a copy path, reads +0.060 ns.
     - ``make hold-buffers-c``, sign-off hold at ff (run 15)

Review of the C1 change
=======================

The ``OUTPUT_STALL`` change (specification, C1 stepping) was read against the
requirements and the frozen design by a review that had no part in it: reset
domains, the ring's one-transaction rule, hold on the new paths at ff with
60 ps, and the clock leaves that gain a sink. It found no functional fault,
and its findings are C1-R4 to C1-R9. C1-R1 to C1-R3 were found while the patch
was mapped onto the spares, C1-R10 by the timer correlation on C's views, and
C1-R11 by the testbench's author. Run 17 holds the layouts and figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - C1-R1
     - The room decision comes from a small gate (``a211oi_1``) 0.25 mm from
       the nearest spare. Taking the held start from it at the decision put
       2.49 ns of transition on ``start_pending``'s D input, against the limit
       of 1.0 ns.
     - serious
     - Fixed: the held start is taken one cycle later, from a registered copy
       of the decision with a due cell (``start_due``, a spare flop) and the
       registered start. The specification sets the bit at the end of frame
       position 31, the RTL patch follows it.
     - electrical report of ``make eco-c1``, sign-off electrical, testbench
       set and clear sweep
   * - C1-R2
     - The address decode of ``STATUS`` exists only on an ``inv_1`` and a
       ``nand2_1`` 0.25 mm from a spare, and either one read 1.22 to 1.37 ns
       of transition once it reached the spare.
     - serious
     - Fixed: the patch takes the existing strobe of a completed status read
       (``_24909_``) and repeats it with a spare buffer halfway.
     - electrical report of ``make eco-c1``, sign-off electrical
   * - C1-R3
     - A multiplexer in front of ``u_config.reg_read_data[6]`` added 0.68 ns
       to the ``ring_clk`` to ``clk`` path under its 11.1 ns maximum delay,
       which then missed by 0.129 ns at ss.
     - serious
     - Fixed: the sticky bit is ORed in through an inverter and the quickest
       pin of a spare OAI. The flow reads that path at +0.433 ns on sign-off's
       extraction.
     - sign-off slack at ss
   * - C1-R4
     - The ECO finds the existing nets by their generated names, so a C
       database built otherwise could be patched on the wrong nets, which
       only the equivalence check would show.
     - minor
     - Fixed: each named net is checked against its driver, and the stage
       stops otherwise. C's layout rebuilds byte for byte (run 16).
     - ``make eco-c1``, ``make equiv-c1``
   * - C1-R5
     - Both new flops must be on the core reset. The chosen reset nets were
       traced through their buffers to the core reset multiplexer fed by
       ``u_core_reset.stage2``, and neither reaches the ring reset.
     - checked
     - No change needed.
     - reset X check of the patched RTL and of C1's netlist, testbench ring
       reset cases
   * - C1-R6
     - ``clk_leaf_1118_net`` gains a sink 0.2 mm from its other sinks, and its
       wire grows from 33.7 to 62.6 fF.
     - minor
     - Accepted: the clock report at ss still meets C's bounds (latest sink
       3.396 ns against 3.5).
     - ``make clock-report-c1`` at ss, tt and ff
   * - C1-R7
     - Frame position and the core cycle in which a ring access lands are not
       visible at any port, so the testbench derives the decision cycle from
       the detector's word 0 and searches for the write timing itself.
     - minor
     - Not fixed. The specification's pipeline table gives the latency that
       the testbench uses, and the order of a status access against a
       decision is otherwise free within the crossing's uncertainty.
     - testbench set and clear sweep
   * - C1-R8
     - The two new flops are not scan flops, so the integration notes were
       wrong to call every flop a scan flop, the bit may read 1 after a scan
       test, and about 76 stuck-at faults of the patch are not covered by
       scan.
     - minor
     - Fixed in the integration notes (sections Scan and Spare cells). The
       coverage loss stays and is covered by the functional testbench.
     - testbench runs on C1's netlist
   * - C1-R9
     - The testbench's ``output_stall`` run is not one of the twelve runs that
       sign-off makes, which are all there can be.
     - minor
     - Kept: it runs the new sequence alone and is the run that shows the
       failure on the frozen RTL and on C's netlist (run 17). The same checks
       run inside ``backpressure``.
     - run 17
   * - C1-R10
     - On C's hand-off SPEF the flow read the interpolator path 0.23 ns under
       sign-off and hold at ff 19 ps over it, so an ECO judged with the flow
       would be judged wrongly.
     - serious
     - Fixed: the hand-off views and the C1 ECO extract with OpenROAD's
       extractor, as sign-off does. The router's own extraction had read 8%
       more wire capacitance with the same rules.
     - ``make paths-c``, ``make eco-c1`` against sign-off
   * - C1-R11
     - The set and clear sweep assumes that a status write takes as many core
       cycles from its first ring word as a control write, and the cycle in
       which a read first sees the bit is not checked exactly.
     - minor
     - Fixed in the testbench patch. Held-start trials now search the first
       STATUS read that sees the bit to a quarter cycle, and tie the last read
       without it to frame position 31 by a second STATUS field with a
       specified cycle (``COMMIT_PENDING`` clears at the plane boundary), so
       read travel drops out. A patched RTL that sets the bit one cycle late
       fails it. The set-wins trials still place their clears from the
       ``CONTROL`` write boundary, since no other sticky bit has a specified
       set cycle.
     - ``+test=output_stall`` on the C1 RTL and netlist (run 19)

Review of the 100 MHz grade's plan
==================================

The plan for the 100 MHz grade (specification, section 100 MHz grade) was read
twice by reviews that had no part in it. The first, before the plan was
written out, found G1 to G4, whose fixes the plan carries. The second got only
the requirements and the written plan and worked the ``det_ready`` path, the
useful skew on the output register, the half-period bank read, the crossings,
the resets, scan shift and hold at ff through it. Its findings are G100-1 to
G100-9. Runs 20 to 24 hold the checks and layouts that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - G1
     - The floorplan script centres the ``det_*`` and ``pc_*`` pins on the
       channel between the macro rows and puts the clock, resets and test pins
       in the gaps, so lowering a bank row by one 6.9 um step moves every
       detector pin by 3.45 um and the grade no longer drops into the chip. The
       supply pins at the met5 stripe ends are not held by the frozen table.
     - serious
     - Fixed: the grade copies every signal pin, box and layer from A's placed
       DEF (``floorplan(pin_def)``). Macros and met4 move only with a reason
       from a report.
     - sign-off frozen check against A's DEF (ports, pins, pin order,
       outline), ``make abstract-check-grade`` (macros, grid, supply pins)
   * - G2
     - A top-level parameter for the grade would never be signed off: the
       locked testbench instantiates the top without an override, a design
       description sets no parameter, and bench, coverage, mutants and the RTL
       comparison would all elaborate the 90 MHz RTL. Editing the top would also
       rerun A's synthesis.
     - serious
     - Fixed: the grade's RTL changes are patches in ``grade/`` on a copy with
       its own design description (``clk`` at 10.0 ns). The frozen RTL is
       untouched.
     - ``make check-released`` (run 20), sign-off's bench and RTL checks on
       the grade (run 22)
   * - G3
     - Two sign-off runs side by side peaked at 42.6 GB of 47 GB. A grade run
       10% larger would need about 44.7 GB in a pair, and a killed tool fails
       its check and loses the release run.
     - serious
     - Fixed: ``make signoff`` keeps run 18's pairs and signs the grade off
       alone. Its own peak, measured alone, is 20.8 GB, so a pair with it
       would come to about 42 GB and leave the same thin reserve; it stays
       alone.
     - the grade's whole sign-off run alone, memory sampled every 10 s
       (run 23)
   * - G4
     - The grade's constraints ``constraints/neckar_ciu_100mhz_*.sdc`` matched
       the wildcard ``constraints/neckar_ciu_*.sdc`` in A's and C's stage inputs
       and in the views' inputs, so every edit of them would rerun A's and C's
       layout stages and rewrite every revision's views.
     - serious
     - Fixed: each level lists its own constraint files in its stage inputs and
       views.
     - an edit of the grade's constraints followed by A's and C's stages,
       which rebuilt nothing (run 20)
   * - G100-1
     - ``det_ready`` to the output register closes only narrowly: 2.47 ns
       less the 0.49 ns by which the tree clocks the 110 registers before the
       port reference leave 1.98 ns, the repaired path takes 1.24 ns to the
       register's input and the scan flop's setup 0.63 to 0.71 ns, so +0.03 to
       +0.11 ns remain. A tree-stage figure of +0.089 ns is within the 0.1 ns
       that routing moves. The reference of the port budgets is not defined in
       the plan.
     - serious
     - Measured, not changed: sign-off reads +0.050 ns before and after the
       last repair, whose first try had taken 0.029 ns by padding two of these
       registers' inputs for hold (its margin just under zero now stops that).
       The 0.49 ns is on-chip variation, not skew: sign-off's reference register
       (``read_row[42]``, on the same leaf) is taken late at 5.419 ns and the
       capturing register early at 4.855 ns, with no reconvergence credit, so
       the reviewer's derate case is what happens. A shorter tree would give
       back about 0.2 ns. C's tree on the grade (run 24) read +0.113 ns in the
       flow but failed sign-off's clock-pin transition on one leaf. A margin of 0.1 ns beyond sign-off's own was not made
       a target, and the path is listed as the grade's narrowest.
     - sign-off slack at ss (runs 22 and 23), ``scripts/path_classes.tcl``
   * - G100-2
     - The early clock on those registers helps the output side
       (``det_*`` +0.497 ns at the tree stage) at the input side's expense
       (+0.089 ns), and 0.49 ns is close to the bound that sign-off puts on
       port registers (0.5 ns with macros, 0.3 ns without).
     - serious
     - Not changed. The registers are not clocked early: the 0.49 ns is
       on-chip variation (G100-1), and sign-off's port skew figure, the real
       spread of the port registers against the mean, is 0.266 ns. A later
       clock on ``det_data`` would move work to the output side, which sign-off
       reads at +0.634 ns, but a tree level adds 0.2 ns or more and would take
       the port skew past 0.3 ns. Not tried.
     - sign-off clocks check (run 22)
   * - G100-3
     - The duty-cycle allowance of the half-period bank read is stated as
       "45/55" without saying which phase shrinks, and the constraints keep a
       50% waveform, so sign-off never checks the shorter phase.
     - minor
     - Fixed in the specification: the chip gives ``clk`` a low phase of at
       least 4.5 ns, and the 0.5 ns come off the worst bank-read slack, which
       is +2.416 ns with sign-off's wires (run 22).
     - ``scripts/path_classes.tcl`` on sign-off's SPEF (run 22)
   * - G100-4
     - The read fabric, the known risk of the block, has no budget or slack at
       10.0 ns.
     - minor
     - Fixed: a row in the grade's budgets. With sign-off's wires the capture
       registers reach the lane's input registers with +2.522 ns, and those
       reach the interpolator with +0.699 ns (run 22).
     - ``scripts/path_classes.tcl`` (run 22)
   * - G100-5
     - The grade reads four constraint files, and an edit of the shared ones
       might not rebuild it. ``make check-released`` compares layouts only, and
       the period variable would survive a sourced file that stops.
     - minor
     - The grade's stage inputs name all five of its files, its own two and
       the three that they read. ``make check-released`` now also compares the
       constraints as each released layout read them, and the grade's file
       removes the period variable even when the sourced file stops.
     - ``make check-released`` (run 20)
   * - G100-6
     - The grade has no port table of its own, so ``clk``, ``rst_n`` and the
       scan ports read 90 MHz figures.
     - minor
     - Fixed: a table of the port figures that change in the specification's
       grade section.
     - sign-off's sdc check of the port budgets (run 22)
   * - G100-7
     - Macros and met4 may move with a reason, but the frozen table holds only
       pins and outline, and a moved macro or met4 stripe would go unnoticed.
     - minor
     - No change needed: ``make abstract-check-grade`` compares the macros'
       placements and every special net of the grid, met4 and met5 stripes and
       their supply pins, with A's DEF, and fails on any difference.
     - ``make abstract-check-grade`` (run 22)
   * - G100-8
     - The spare cells, 72 of them flops with a tied clock, serve no function
       and sit on no scan chain.
     - minor
     - Kept: the grade's targets carry the C stepping's spare cells for later
       metal-only fixes (specification, C1 stepping, for how C1 used them).
       Spare flops are plain flops, not scan flops, and the chain check counts
       scan flops only, as in C.
     - ``make scan-sim-grade``, sign-off (run 22)
   * - G100-9
     - The grade shares A's clock tree, so comparing its power with C's alone
       hides about 5 mW of tree.
     - minor
     - Fixed: the grade's power is given beside both B's and C's, scaled by
       100/90.
     - sign-off power (run 22)
