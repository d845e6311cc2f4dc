Run 18: release 1.2, A, B, C and C1 from a clean checkout
=========================================================

Release 1.2 adds the C1 stepping to A, B and C. This run cloned commit
``556226a`` beside the locked limits into an empty folder with an empty build
folder and ran ``make signoff`` as one command. It built the A layout, the B
ECO, the C layout, the C1 ECO and the synthesis of the patched RTL, signed off
A and B side by side and then C and C1 side by side, all at the release bars,
and ran the own checks, the hand-off views and the path report of all four.

.. code-block:: text

   SIGNOFF PASS neckar_ciu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS neckar_ciu_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS neckar_ciu_c1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS neckar_ciu_c: 31 passed; not applicable: rebuilt, levels, faults
   sign-off runs: 2 at a time, peak used memory 42629 MB
   make signoff exit 0 after 13,235 s (03:58:10 UTC)

.. table:: Steps of the run (UTC), from the build folder's file times and the log

   =========================================================  ========  ========
   step                                                       start     minutes
   =========================================================  ========  ========
   synthesis, A, B, C and C1 layouts and GDS, C1 synthesis    00:17     27
   sign-off of A and B side by side, ``--release``            00:45     73
   sign-off of C and C1 side by side, ``--release``           01:58     74
   own checks of A, B, C and C1                               03:13     12
   hand-off views of the four revisions                       03:25     16
   path report of the four revisions                          03:41     17
   =========================================================  ========  ========

The whole command took 3 h 41 min for four revisions. Run 16 took 3 h 53 min for three revisions one after another, each sign-off
run about 61 to 65 minutes. Side by side, each run took 73 to 74 minutes,
DRC 4,372 to 4,439 s of it on one core each, and the used memory of the
machine (47 GB) peaked at 42.6 GB while A and B ran, sampled every 10 s. The
machine has room for two runs, not for three.

Each check that the release bars judge passed in all four runs: lock (A 3 of
3, the others 2 of 2), record (A, C and C1 18 of 18, B 19 of 19), goals (C and
C1 5 of 5, clock power 10.518 and 10.532 mW against 11.0, power 98.855 and
98.877 mW against 100.0), frozen (B 6 of 6, C 6 of 6, C1 7 of 7), DRC 3 of 3
and LVS 11 of 11.

The same layouts
----------------

The four DEFs are the same, byte for byte, as the ones already signed off: A
``c6d43f6b...`` (runs 08 and 16), B ``36097d02...`` (runs 12 and 16), C
``236d5b40...`` (runs 15 and 16) and C1 ``d1732628...`` (run 17). Every figure
of A, B and C equals run 16, and C1's equal run 17.

.. table:: Sign-off figures

   ==================================  ==========  ==========  ==========  ==========
   figure                              A           B           C           C1
   ==================================  ==========  ==========  ==========  ==========
   setup slack, ss (ns)                +0.643      +0.643      +0.435      +0.434
   hold slack, ff (ns)                 +0.147      +0.118      +0.060      +0.060
   power, workload (mW)                104.19      104.20      98.85       98.88
   clock power, workload (mW)          15.49       15.49       10.52       10.53
   cell area (um2)                     606,828     606,961     591,121     591,121
   signal wire (um)                    2,850,827   2,851,267   2,917,542   2,921,276
   nets rerouted against the start                 72          52,842      49
   ==================================  ==========  ==========  ==========  ==========

Own checks and views
--------------------

Every own check passed: the floorplan and scan targets, the reset X check on
the frozen RTL and netlist and on the patched RTL and C1's netlist, scan shift
through the eight chains of A, B, C and C1, the clock report at three corners
of each (C and C1 with C's bounds), hold buffers of each (A and B 2.71%, C and
C1 1,158), equivalence of the routed A, B, C and C1 netlists with their RTL
(EQUIVALENT, exit 0; C1 against the patched RTL), the abstract check of C and
C1 against A, and C1's mask list (li1, mcon, met1 to met4 and the vias up to
via3 changed, no base layer). The view check passed 34 of 34 on each revision. The path report wrote each
revision's corner views a second time before reading them, because make took
them for out of date; the cause was not looked into, and it cost most of the
17 minutes.

Not done
--------

- CI was not run on this commit in this session.
- The memory figure is the machine's used memory sampled every 10 s, so a
  shorter peak between samples is not seen.
