Run 12: make signoff from a clean checkout, stopped before C's sign-off
=======================================================================

A clone of commit ``eddea14`` (the flow of run 11 and its records) in a folder
of its own, with no build folder, ran ``make signoff`` as one command from
00:30 UTC on 2026-12-24. Each sign-off run took about an hour on this machine,
most of it in DRC, against 23 minutes in run 08, so C's sign-off could not end
within the session. The run was stopped by hand once C's layout had been
built, at the start of C's sign-off. C's sign-off at the release bars fails in
any case while its two power goals are open (run 11).

Verdicts
--------

::

   SIGNOFF PASS neckar_ciu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   (A, --release, 00:30 to 01:35 UTC; drc 3,644 s; record 18 of 18; goals 3 of 3)

   SIGNOFF PASS neckar_ciu_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   (B, --release, 01:35 to 02:37 UTC; drc 3,070 s; record 19 of 19; goals 4 of 4)

Both runs used the release bars (``--release``). Their lock check read N/A,
since the clone stood in a folder without the locked limits beside it; the lock
check passed in run 11's sign-off in the work tree. The record check found every figure as
``runs/signoff.csv`` holds it from release 1.0 (run 08): setup slack +0.643 ns
on both, hold +0.147 ns (A) and +0.118 ns at 60 ps (B), cell area 606,828 and
606,961 um2, power 104.19 and 104.20 mW.

C's layout
----------

``make layout-c`` inside ``make signoff`` rebuilt the C layout from the clean
checkout. Its DEF is the same, byte for byte, as the DEF of run 11's build (MD5 ``c239ae19...``), and A's DEF the same as the work tree's
(``c6d43f6b...``). The sign-off run of C had passed its design check when it
was stopped at 02:38 UTC; ``make`` ended with status 143.

Not run
-------

C's sign-off at the release bars (stopped as it started), and the own checks,
the hand-off views and the path report that ``make signoff`` runs after it.
The own checks and the hand-off views of C passed on run 11's build, whose
layout this one equals; those of A and B passed in run 08 and their layouts
are unchanged.
