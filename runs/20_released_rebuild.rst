Run 20: the released revisions rebuild, and the views stop rewriting
====================================================================

The 100 MHz grade shares the layout scripts, the constraints and the make files
with A, B, C and C1, so every change to a shared file was followed by a rebuild
of the four released revisions and a byte-for-byte comparison with release
1.2. ``make check-released`` builds the four DEFs and compares them, and the
constraints that each layout read (the SDC that its last stage writes), with
the MD5 sums of run 18.

Changes to shared files
-----------------------

* ``constraints/neckar_ciu_func.sdc`` takes its core period from
  ``grade_core_period`` when a grade sets it, and writes the scan-port budget
  as 40% of the period (``format %.1f``, 4.4 ns at 11.111 ns as before).
* Each level names its own constraint files in its stage inputs and views. A's
  list was the wildcard ``constraints/neckar_ciu_*.sdc``, which would also have
  matched the grade's files (review finding G4).
* ``flow/floorplan.tcl`` copies the signal pins from another DEF when
  ``floorplan(pin_def)`` is set, and places them from the macro rows as before
  when it is empty (G1).
* The spare cell settings moved from ``flow/settings_c.tcl`` into
  ``flow/settings_spares.tcl``, which C and the grade read. ``flow/cts.tcl``
  places spare cells before the tree when the settings plan them, which A's do
  not.
* ``eco/eco_b.tcl`` takes its output name from ``ECO_NAME`` when it is set, so
  that the grade can run it on its own database.
* ``views.mk`` names the key of each revision's views explicitly (below).

.. table:: check-released

   ==================================  ==================================  ===================================
   build                               changes in it                       result
   ==================================  ==================================  ===================================
   work tree, build folder of run 18   constraint lists, period hook,      A, B, C, C1 DEFs the same
                                       scan budget, pin copy
   copy of the work tree, empty build  all but the ECO output name         A, B, C, C1 DEFs the same
   folder (35 min)
   the same copy, after the ECO        the ECO output name, the grade's    the four DEFs and the four SDCs
   output name                         constraints                         the same; only B was rebuilt
   ==================================  ==================================  ===================================

The rebuild test of review finding G4 followed: a line added to each of the
grade's two constraint files, then ``make check-released`` in the same copy,
which ran no synthesis or layout step (0 tool runs) and passed. The views of A
now depend on ``neckar_ciu_func.sdc``, ``neckar_ciu_shift.sdc`` and
``neckar_ciu_common.sdc`` and on no other constraint file (``make -p``).

Views written twice
-------------------

In run 18 the path report wrote every corner view of every revision again,
although ``make handoff`` had just written them. GNU make 4.4.1 remade the
second target of each two-target view rule (``.lib`` and ``.spef`` of one
corner) "due to unknown reasons" whenever the key of the revision, a file that
only a pattern rule named, had had its recipe run in the same invocation, even
though the key was older than both targets. A nine-line makefile shows it:

.. code-block:: text

   Makefile:3: update target 'out/A/key' due to: FORCE
   Makefile:5: update target 'out/A/a.spef' due to: unknown reasons
   build A

``.NOTINTERMEDIATE`` did not change it. Naming the key files as explicit
targets (no recipe, the pattern still supplies it) did, and ``views.mk`` now
does that for each revision.

On the grade's views the fix holds: ``make handoff-grade`` wrote them once
(4 min 42 s, view check 34 of 34), a second ``make handoff-grade`` and then
``make paths-grade`` ran no view session at all (0 runs of the layout tool
for views), and the path report read the views as written. The released
revisions' views were not rebuilt in this session, so the fix is not yet seen
on them; the release run will show it.
