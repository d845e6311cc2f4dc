B stepping ECO
==============

The B stepping is the routed A database with a timing ECO for two tighter numbers: 60 ps of hold
uncertainty at both corners and a maximum transition of 1.0 ns. Its constraints are
``constraints/neckar_ciu_b_func.sdc`` and ``constraints/neckar_ciu_b_shift.sdc``, which read the A
constraints of each mode and tighten those two figures. No RTL or test changes, so there is no
patch.

``eco_b.tcl`` is one stage on the last routed A database (``build/flow/7_finish.odb``). It
extracts the A wires with the sign-off rules of each corner, takes the fillers out and repairs at
the B limits: slew and load, then hold in mode ``func`` and again in mode ``shift``, where scan
paths run straight from flop to flop. Setup is repaired only if an endpoint that met in the A
layout now misses. The repairs resize cells and add buffers, and keep the logic as it is (no pin
swaps, rebuilt cones, cloned gates or removed buffers), so the netlist stays provably equal to the
frozen one. Cells that kept their A size are locked while the new and resized cells are legalized,
and only the nets of cells that changed are routed again. A second round then repairs what the
new routes still miss, on wires extracted afresh.

Clock nets and the cells that drive them are marked so that no repair touches them. A clock buffer
whose net misses 1.0 ns would take the next size of the tree's own buffers, and the summary names
it, since sign-off then needs its name under ``except`` in the ``[frozen]`` table.

Slew is then checked once more with OpenROAD, which sign-off runs, in both modes on the extracted
layout. On long nets the router's own timer reads far-end slews up to 40% lower than OpenROAD does
from the same SPEF, so a net that it passes at 0.65 ns can fail sign-off at 1.08 ns. Every net
that OpenROAD names gets a buffer halfway between its driver and the failing loads, and the check
runs again.

Antennas are checked with OpenROAD as well, on a DEF of the routed layout. A gate that fails gets
diodes beside it, and a macro pin, or a pin more than 1.5 times over its limit, gets a buffer.
Fillers go back in at the end.

The stage fails, and leaves no B database, if the cells added, resized, moved or removed exceed 3%
of the A instances (taps and fillers left out), if an endpoint misses setup that met in the A
layout, if a clock cell other than a resized clock buffer changed, or if slew or antenna faults
are left after three rounds. ``build/eco/reports/eco_summary.txt`` gives the counts and the
timing before and after.

Targets
-------

==================== ===================================================================================
Target               Writes or checks
==================== ===================================================================================
``eco``              ``build/eco/neckar_ciu_b.odb``, ``.def``, ``.gds``, ``.v``, ``_power.v``, ``.sdc``,
                     ``.spef`` and ``_fast.spef``, the log in ``build/eco/logs/`` and the reports in
                     ``build/eco/reports/``
``eco-equiv``        the B netlist against the RTL, with the equivalence rule of synthesis, in
                     ``build/eco/equiv/``
``eco-hold-buffers`` the area share of hold buffers in the B database (under 8%)
``eco-clock-report`` the clock tree of the B database on its own SPEF and the B constraints
==================== ===================================================================================

The rules come from ``eco/eco.mk``, which the top Makefile includes after its own rules. The GDS
is merged by the A flow's script (``flow/gds.py``). The stage runs with 4 threads
(``ECO_THREADS``), and ``ECO_START`` names another routed A database.

Sign-off
--------

``signoff/neckar_ciu_b.toml`` includes the locked limits of the block and adds a clock entry with
the B hold uncertainty. Its ``[frozen]`` table compares the B layout with the A DEF and keeps the
ports, the logic, the clock tree, the pins, their order and the outline. The goal
``eco_cell_share`` holds the cells added, resized or removed to 3% of the A cells. Sign-off measures
no hold-buffer figure, so the 8% share is checked by ``make eco-hold-buffers``. Sign-off's own
equivalence check compares the B netlist with the frozen synthesized netlist.

The memories, ports, scan and crossing tables are copies of those in ``signoff/neckar_ciu.toml``
and must be kept in step with them.
