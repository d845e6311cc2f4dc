Run 07: the A stepping from a clean checkout
============================================

To see that the committed files alone rebuild the signed-off layout, we cloned commit ``f5081ce``
into an empty folder and ran ``make signoff-a``: synthesis, floorplan, scan, grid, placement,
clock tree, routing, finishing and the GDS merge, then ``signoff run signoff/neckar_ciu.toml``.
The layout took about two minutes at the fixed thread count, and the run ended in SIGNOFF PASS.
This time the record check compared the figures with ``runs/signoff.csv`` of run 05 and passed,
so the rebuilt layout lies within 2% of the signed-off one on every recorded figure::

   PASS  drc          3 of 3 items passed, 1508 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS neckar_ciu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The B stepping and the own checks were not rerun from that checkout; they ran on the same
commits in the work tree (runs 05 and 06), and ``make signoff`` has not been run as one command.
