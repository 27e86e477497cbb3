==========================================
R41 Release 1.5
==========================================

1. Run
======

R41 is the release run of release 1.5, commit 0600b06. A fresh clone of
that commit, with an empty build folder, an empty home folder and the locked
files beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` (2,916 s,
48.6 minutes, on 15 cores), then ``make handoff`` (144 s) and the checks on
broken inputs: ``make handoff-bad``, ``eco-checks-bad``,
``fill-margin-bad``, ``spares-bad``, ``monitor-masks-bad``,
``grade-checks-bad``, ``tall-floorplan-bad``, ``tall-released-bad``,
``wire-order-bad``, ``2k-floorplan-bad`` and ``2k-ranks-bad`` (27, 17, 7,
12, 129, 35, 20, 21, 1, 31 and 1 s). ``make signoff`` built the three
140 MHz revisions, the speed grade and the two derivatives, and signed off
all six.

2. Results
==========

All six configurations gave SIGNOFF PASS with the release bars::

   SIGNOFF PASS ipsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipsg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ipsg_monitor: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ipsg_156: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipsg_tall: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipsg_2k: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each record check passed against ``runs/signoff.csv`` (17 of 17 items), the
2,048-binding derivative's against the line of R40. Every own check passed,
the derivative's included::

   2k-signoff   PASS (build/signoff/logs/2k-signoff.log)
   2k-floorplan PASS (build/signoff/logs/2k-floorplan.log)
   2k-clock     PASS (build/signoff/logs/2k-clock.log)
   2k-scan-shift PASS (build/signoff/logs/2k-scan-shift.log)
   2k-four-state PASS (build/signoff/logs/2k-four-state.log)
   2k-spares    PASS (build/signoff/logs/2k-spares.log)
   2k-fill-margin PASS (build/signoff/logs/2k-fill-margin.log)

and those of the five earlier configurations as in R37, ``released-layouts``
now against release 1.4's sums. ``make handoff`` wrote the views of the six
configurations and passed every check::

   PASS  timing 2k slow_1p08V_125C: 4 port figures within 0.150 ns of sign-off
   PASS  gds 2k: top cell ipsg, 2127.38 x 1519.56 um, 244 pins labelled and drawn as in the LEF
   PASS  abstract 2k: outline 2127.38 x 1519.56 um and pin edges as planned, pin names, directions and layers as the base abstract
   PASS  rtl 2k: the hand-off RTL equals the RTL written afresh from the sources and patches

The largest gap between the derivative's timing views in a test top and its
sign-off figures is 0.104 ns (output setup at ``scan_out[0]``, slow corner),
against the tolerance of 0.15 ns. Each check on a broken input failed as it
should, among them::

   bad edge 2k: FAIL  abstract 2k: 1 faults against the base abstract and the plan
   key pin on the north edge: FAIL  pin sides    key_valid lies on the north edge at (39.8, 1519.2), not the south edge
   register pin on the west edge: FAIL  pin sides    reg_ack lies on the west edge at (0.4, 278.5), not the east edge
   macro out of its column: FAIL  macro columns    way 1 word 0 is off the west edge
   macro south of its place: FAIL  macro order    ways 0 and 1 stand 17.56 um apart, not 7.56 um
   changed tall DEF: FAIL  build/tall_bad/released/eco.def differs from release 1.4 (ec2196daca5f against 7e39010f93b4)
   dependent row: hash check FAIL: h0 has rank 8, short of 9

3. Layouts
==========

The netlists, DEF and GDS of the five earlier configurations equal release
1.4's (``released-layouts`` and ``scripts/release_sums.py``: 15 of 15 files,
GDS dates aside), so their figures are R31's, R33's and R36's. The
2,048-binding derivative's netlist and DEF equal those of R40 byte for
byte, so its figures are R40's: setup 0.095 ns, hold 0.050 ns, 108.50 mW,
drop 0.63% and 0.57%. The SHA-256 sums of its files are listed below.

=======  ================================================================
File     SHA-256
=======  ================================================================
Netlist  3b16af213750b66bd3912c9425c1761e380e133f236fb7611a2063632cf5d4ba
DEF      2350063cf41ca18d195a47590878aea9540dd0a43d36ca1ea3cd6b506f3cd664
=======  ================================================================

4. Not run
==========

The release bars leave out the kit's extra DRC rules, which R40 ran on the
derivative's layout. The mutant draws and the bench at other periods were
not run again; the released configurations' RTL and testbench are
unchanged. CI ran on a clean clone of commit 8e58b33 (735 s, 19 passed),
which differs from this commit only in records, documents and the sign-off
record line.
