Run 25: release 1.3, A, B, C, C1 and the 100 MHz grade from a clean checkout
=============================================================================

Release 1.3 adds the 100 MHz grade to the four revisions of release 1.2. This
run cloned commit ``277793d`` beside the locked limits into an empty folder,
with an empty build folder on a machine that had none of the earlier builds,
and ran ``make signoff`` as one command. It built the A layout, the B ECO, the
C layout, the C1 ECO with the synthesis of the patched RTL, and the grade's
synthesis and layout, signed off A with B and then C with C1 side by side and
the grade alone, all at the release bars, and ran the own checks, the hand-off
views and the path report of all five.

.. code-block:: text

   SIGNOFF PASS neckar_ciu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS neckar_ciu_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS neckar_ciu_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS neckar_ciu_c1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS neckar_ciu_100mhz: 31 passed; not applicable: rebuilt, levels, faults
   sign-off runs: 2 at a time, peak used memory 42656 MB
   make signoff exit 0 after 9,095 s (20:14:22 UTC)

.. table:: Steps of the run (UTC), from the build folder's file times and the log

   ==============================================================  ========  ========
   step                                                            start     minutes
   ==============================================================  ========  ========
   synthesis, the five layouts and their GDS, C1 synthesis         17:43     21
   sign-off of A and B side by side, ``--release``                 18:04     35
   sign-off of C and C1 side by side, ``--release``                18:39     37
   sign-off of the grade alone, ``--release``                      19:16     36
   own checks of A, B, C, C1 and the grade                         19:52     10
   hand-off views of the five                                      20:02     10
   path report of the five                                         20:12     2
   ==============================================================  ========  ========

This machine ran each step about twice as fast as the one of run 18: DRC took
1,983 to 2,244 s a run (run 18: 4,372 to 4,439 s). The make file's own sampler
read a peak of 42.7 GB of used memory while A and B ran; a second sampler
started with the command read 43.6 GB once (18:43:43 UTC), so about 3.4 GB of
the 47 GB stayed free. The grade alone peaked at 20.8 GB in run 23.

Each check that the release bars judge passed in all five runs: lock (A and
the grade 3 of 3, the others 2 of 2), record (A, C, C1 and the grade 18 of 18,
B 19 of 19), goals (A and the grade 3 of 3, B 4 of 4, C and C1 5 of 5), frozen
(B 6 of 6, C 6 of 6, C1 7 of 7, the grade 4 of 4), DRC 3 of 3 and LVS 11 of 11.
C1's testbench is the one tightened in run 19, signed off here for the first
time: 16 of 16 bench items, coverage and mutants passing.

The same layouts
----------------

The five DEFs are the same, byte for byte, as the ones signed off before: A
``c6d43f6b...``, B ``36097d02...``, C ``236d5b40...`` and C1 ``d1732628...``
(run 18) and the grade ``fee26793...`` (run 23). Every figure equals those
runs.

.. table:: Sign-off figures

   ==================================  ==========  ==========  ==========  ==========  ==========
   figure                              A           B           C           C1          grade
   ==================================  ==========  ==========  ==========  ==========  ==========
   clock period (ns)                   11.111      11.111      11.111      11.111      10.0
   setup slack, ss (ns)                +0.643      +0.643      +0.435      +0.434      +0.050
   hold slack, ff (ns)                 +0.147      +0.118      +0.060      +0.060      +0.070
   power, workload (mW)                104.19      104.20      98.85       98.88       115.15
   clock power, workload (mW)          15.49       15.49       10.52       10.53       16.03
   IR drop                             0.38%       0.38%       0.35%       0.35%       0.42%
   port skew (ns)                      0.253       0.253       0.352       0.352       0.266
   cell area (um2)                     606,828     606,961     591,121     591,121     628,687
   ==================================  ==========  ==========  ==========  ==========  ==========

Hold is at 40 ps of uncertainty for A and at 60 ps for the others. Sign-off's
RTL comparison left 455 (A, B, grade) and 454 (C, C1) of 37,785 compare points
(C1 37,791) to 20,000 random cycles, the same twiddle registers as before.

Own checks and views
--------------------

Every own check passed on all five: floorplan and scan targets (A 44.99%, the
grade 45.05% starting utilization, eight chains, 12,385 of 12,385 scan flops),
the reset X check on the frozen RTL and netlist, on C1's patched RTL and
netlist and on the grade's RTL and netlist, scan shift through the eight
chains, the clock report at three corners (A and B ``clk`` 4.593/4.898/5.108 ns
at ss, the grade 4.859/5.148/5.354 ns), hold buffers (A and B 3,929, C and C1
1,158, the grade 3,508), equivalence of every routed netlist with its RTL
(EQUIVALENT, exit 0), the abstract check of C, C1 and the grade against A, and
C1's mask list (9 layers changed, none of them a base layer). The view check
passed 34 of 34 on each of the five.

Each revision's views were written once, by ``make handoff``; the path report
that followed read them without writing them again and took two minutes (run
18: 17 minutes with a second writing). This confirms the cause found in run 20.

Not done
--------

- The memory figure is the machine's used memory sampled every 10 s, so a
  shorter peak between samples is not seen.
- CI was not run on ``277793d`` itself. It passed (10 steps, 636 s, empty
  HOME, clean clone) on ``74594f2``, which adds this record and changes
  documents only.
