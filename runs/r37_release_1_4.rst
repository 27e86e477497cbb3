==========================================
R37 Release 1.4
==========================================

1. Run
======

R37 is the release run of release 1.4, commit 8435243. A fresh clone of
that commit, with an empty build folder, an empty home folder and the locked
files beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` (2,395 s,
39.9 minutes, on 15 cores), then ``make handoff`` (123 s) and the checks on
broken inputs: ``make handoff-bad``, ``eco-checks-bad``,
``fill-margin-bad``, ``spares-bad``, ``monitor-masks-bad``,
``grade-checks-bad`` and ``tall-floorplan-bad`` (25, 15, 5, 9, 118, 33 and
18 s). ``make signoff`` built the three 140 MHz revisions, the speed grade
and the tall derivative, and signed off all five.

2. Results
==========

All five configurations gave SIGNOFF PASS with the release bars::

   SIGNOFF PASS ipsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipsg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ipsg_monitor: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ipsg_156: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipsg_tall: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each record check passed against ``runs/signoff.csv`` (17 of 17 items), the
derivative's against the line of R36. The derivative's gate-level runs
passed on its synthesized and final netlists (24 items). Every own check
passed, the derivative's included::

   released-layouts PASS (build/signoff/logs/released-layouts.log)
   tall-signoff PASS (build/signoff/logs/tall-signoff.log)
   tall-floorplan PASS (build/signoff/logs/tall-floorplan.log)
   tall-clock   PASS (build/signoff/logs/tall-clock.log)
   tall-scan-shift PASS (build/signoff/logs/tall-scan-shift.log)
   tall-four-state PASS (build/signoff/logs/tall-four-state.log)
   tall-spares  PASS (build/signoff/logs/tall-spares.log)
   tall-fill-margin PASS (build/signoff/logs/tall-fill-margin.log)

and those of the four earlier configurations as in R33. ``make handoff``
wrote the views of the five configurations and passed every check::

   PASS  timing tall slow_1p08V_125C: 4 port figures within 0.150 ns of sign-off
   PASS  gds tall: top cell ipsg, 1292.76 x 1809.86 um, 244 pins labelled and drawn as in the LEF
   PASS  abstract tall: outline 1292.76 x 1809.86 um and pin edges as planned, pin names, directions and layers as the base abstract
   PASS  rtl tall: the hand-off RTL equals the RTL written afresh from the sources and patches

The largest gap between the derivative's timing views in a test top and its
sign-off figures is 0.092 ns (output hold at ``verdict_data[10]``, slow
corner), against the tolerance of 0.15 ns. Each check on a broken input
failed as it should, among them::

   moved pin: FAIL  pin sides                    key_valid lies on the north edge at (320.2, 1809.5), not the south edge
   moved macro: FAIL  macro column                 way 1 word 0 is off the east edge by 100.00 um
   moved chain end: FAIL  chain ends                   chain 0 ends 221.0 um from its pin, 201.0 um farther than u_stash.g_entry[6].stored[67]$_DFF_PN0_
   density bar of 10%: FAIL  lower band density           52.8%, 191901 of 363700 um2 (limit 10%)
   changed DEF: FAIL  build/grade_bad/released/eco.def differs from release 1.3 (8c77d8c441f9 against ae2229318241)
   bad edge: FAIL  abstract tall: 1 faults against the base abstract and the plan

3. Layouts
==========

The netlists, DEF and GDS of the four earlier configurations equal release
1.3's (``released-layouts`` and ``scripts/release_sums.py``: 12 of 12 files,
GDS dates aside), so their figures are R31's and R33's. The derivative's
netlist equals the monitor revision's, and its DEF equals that of R36 byte
for byte, so its figures are R36's: setup 1.068 ns, hold 0.049 ns, 85.79 mW,
drop 0.90% and 0.93%. The SHA-256 sums of its files are listed below.

=======  ================================================================
File     SHA-256
=======  ================================================================
Netlist  6f699d110e914b15bdb40754ea140e0ad9014abf371bbea9df559ae99b1c7447
DEF      7e39010f93b49633413afa441f7cdf5354c5d69d91b4e44764e87646dc662416
=======  ================================================================

4. Not run
==========

The run did not repeat the trials of R35 or the scratch layouts of R34. No
hand-off view was read by a chip-level tool other than the project's own
checks.
