Runs
====

Each row is a layout run of ``neckar_ciu`` that decided something, with sign-off's figures for
its layout. Timing is in mode func, setup (WNS, TNS) at ss_100C_1v60 and hold at ff_n40C_1v95.
Overflow counts the tracks by which global routing, after its repair, went over the capacity left
by the layer adjustments. Every such edge still had free tracks, and detailed routing ended with
no violation in every run. DRC counts the markers of the KLayout deck. Area is the standard-cell
area without taps and fillers. Paths through the SRAMs rest on their typical-only views, so those
slacks are estimates.

====================== ========= ======== ======== ========= ======== ====== ===========
Run                    Stage     WNS (ns) TNS (ns) Hold (ns) Overflow DRC    Area (um2)
====================== ========= ======== ======== ========= ======== ====== ===========
01_baseline            sign-off  -2.087   -21.26   +0.075    33       10     563,913
02_extracted_wires     sign-off  +0.478   0        +0.146    84       0      600,302
03_antenna_views       sign-off  +0.478   0        +0.146    84       0      600,428
05_signoff_a           sign-off  +0.643   0        +0.147    39       0      606,828
06_eco_b               sign-off  +0.643   0        +0.118    none     0      606,961
07_clean_checkout_a    sign-off  +0.643   0        +0.147    39       0      606,828
08_release_1_0 (A)     sign-off  +0.643   0        +0.147    39       0      606,828
08_release_1_0 (B)     sign-off  +0.643   0        +0.118    none     0      606,961
09_c_clock_tree (c5)   sign-off  +0.463   0        +0.069    not read 3      616,320
09_c_clock_tree (c7)   sign-off  +0.364   0        +0.077    not read 0      621,670
10_signoff_c           sign-off  +0.692   0        +0.067    not read 0      621,480
11_c_power             sign-off  +0.230   0        +0.023    not read 0      618,269
12_clean_checkout (A)  sign-off  +0.643   0        +0.147    not read 0      606,828
12_clean_checkout (B)  sign-off  +0.643   0        +0.118    not read 0      606,961
13_c_power_recovery    sign-off  +0.438   0        +0.076    not read 0      599,038
14_signoff_c_release   sign-off  +0.438   0        +0.076    not read 0      599,038
15_c_clock_insertion a sign-off  +0.414   0        +0.050    not read 0      596,112
15_c_clock_insertion b sign-off  +0.435   0        +0.060    not read 0      591,120
16_release_1_1 (A)     sign-off  +0.643   0        +0.147    not read 0      606,828
16_release_1_1 (B)     sign-off  +0.643   0        +0.118    not read 0      606,961
16_release_1_1 (C)     sign-off  +0.435   0        +0.060    not read 0      591,120
17_c1_stepping (C1)    sign-off  +0.434   0        +0.060    none     n/r    591,120
18_release_1_2 (A)     sign-off  +0.643   0        +0.147    not read 0      606,828
18_release_1_2 (B)     sign-off  +0.643   0        +0.118    not read 0      606,961
18_release_1_2 (C)     sign-off  +0.435   0        +0.060    not read 0      591,120
18_release_1_2 (C1)    sign-off  +0.434   0        +0.060    none     0      591,120
21_grade_read (A flow) tree      +0.035   0        +0.150    n/r      n/r    605,636
21_grade_read (C flow) tree      -0.874   -52.20   +0.021    n/r      n/r    594,769
21_grade_read (grade)  tree      +0.089   0        +0.026    n/r      n/r    620,530
22_grade_first_layout  sign-off  +0.050   0        +0.070    not read 0      628,640
23_grade_signoff       sign-off  +0.050   0        +0.070    not read 0      628,687
24_grade_c_tree        sign-off  see 24   see 24   see 24    not read see 24 602,399
25_release_1_3 (A)     sign-off  +0.643   0        +0.147    not read 0      606,828
25_release_1_3 (B)     sign-off  +0.643   0        +0.118    not read 0      606,961
25_release_1_3 (C)     sign-off  +0.435   0        +0.060    not read 0      591,120
25_release_1_3 (C1)    sign-off  +0.434   0        +0.060    none     0      591,120
25_release_1_3 (grade) sign-off  +0.050   0        +0.070    not read 0      628,687
====================== ========= ======== ======== ========= ======== ====== ===========

Run 01 failed slack, electrical, clocks, antenna and drc, run 02 failed antenna only, and run 03
passed all twelve layout checks that it ran. Run 04 froze the RTL and the outline and counted the
B stepping's repair on the A database (no layout of its own). Run 05 is the whole sign-off of the
A stepping on the frozen RTL, SIGNOFF PASS. Run 06 is the B stepping's ECO on that database and
its whole sign-off run; its hold figure is at 60 ps of uncertainty, and it reroutes only the nets
that the ECO touched, so no global overflow is counted. Run 08 is release 1.0: one ``make
signoff`` from a clean checkout, both revisions at the release bars, SIGNOFF PASS on each. Run 09
holds the trials of the C stepping's clock tree and its first two sign-off runs: c5 failed routing,
drc, electrical and the power goals, c7 electrical and the power goals. Run 10 is the sign-off of
the first C layout, which failed only the two power goals. Run 11 holds the trials of inverter
pairs and sizing for power in C's tree and the sign-off of that C layout: 29 checks passed and
the two power goals, listed in ``signoff/pending`` then, read OPEN. Run 12 is
``make signoff`` from a clean checkout of the run 11 flow: A and B SIGNOFF PASS at the release
bars with release 1.0's figures, and C's layout the same as run 11's; it was stopped at the start
of C's sign-off, which could not end within the session. Run 13 holds the trials that took C's
clock and total power under their goals and the sign-off of that layout, which met both goals and
failed only because the pending list still named them. Run 14 is the same C layout at the release
bars, SIGNOFF PASS; two of C's own clock bounds were still missed. Run 15 holds the trials
that brought C's clock insertion and macro skew within those bounds and two layouts: a, signed
off but over the hold-buffer bound (2,315), and b, the layout that is handed over now, signed
off with every own check passing (recorded run; its release run was stopped after six minutes).
Run 16 is release 1.1: one ``make signoff`` from a clean checkout of ``47e5041``, A, B and C at
the release bars, SIGNOFF PASS on each, every own check and view check passing, and C's layout
the same as run 15's second. The C runs' hold figures
are at 60 ps of uncertainty, and their global-route overflow was not read. Run 17 is the C1
stepping, a metal-only change on C's spare cells that adds ``STATUS.OUTPUT_STALL``, signed off
with the record check but without DRC and LVS (n/r: not run), which the release run makes; its
router had no global-route overflow to read, since only the touched nets were routed. Run 18 is
release 1.2: one ``make signoff`` from a clean checkout of ``556226a``, A, B, C and C1 at the
release bars, SIGNOFF PASS on each, every own check and view check passing, and all four layouts
the same as before. Run 19 tightened the C1 testbench (no layout), and run 20 showed that the
released revisions rebuild byte for byte after the changes that the 100 MHz grade needed (no new
layout). Runs 21 on are the 100 MHz grade, timed at 10.0 ns: run 21 placed the frozen netlist
with the A and C flows and the grade's own netlist with the A flow, read at the tree stage on
placement estimates (flow figures, n/r: not routed); run 22 is the grade's first layout, whose
sign-off failed only the transition of the scan enable nets and the record check; run 23 is the
same layout after the grade's last repair, signed off with the record check (SIGNOFF PASS); run 24
built the grade on the C stepping's clock tree, whose sign-off failed the clock-pin transition at
tt on one leaf, and was not taken. Run 25 is release 1.3: one ``make signoff`` from a clean
checkout of ``277793d``, A, B, C, C1 and the grade at the release bars, SIGNOFF PASS on each,
every own check and view check passing, and all five layouts the same as before. Run 26
simulated the ring access time of the RTL at both core clocks and several ring clocks (no layout)
and corrected the access figures of the interface specification for the grade. Each run has its
record in ``NN_name.rst``.
