==========================================
R33 Release 1.3
==========================================

1. Run
======

R33 is the release run of release 1.3, commit 5604467. A fresh clone of
that commit, with an empty build folder, an empty home folder and the locked
files beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` (1,907 s,
31.8 minutes, beside a CI run on the same 15 cores), then ``make handoff``
(83 s) and the checks on broken inputs: ``make handoff-bad``,
``eco-checks-bad``, ``fill-margin-bad``, ``spares-bad``,
``monitor-masks-bad`` and ``grade-checks-bad`` (25, 13, 5, 8, 106 and
24 s). ``make signoff`` built the three 140 MHz revisions and then the speed
grade, and signed off all four.

2. Results
==========

All four configurations gave SIGNOFF PASS with the release bars::

   SIGNOFF PASS ipsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipsg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ipsg_monitor: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ipsg_156: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each record check passed against ``runs/signoff.csv`` (17 of 17 items), the
grade's against the line of R32. The gate-level runs passed on the
synthesized and final netlists of each configuration (20, 22, 24 and 24
items), and the monitor revision's fault was caught. Every own check passed::

   grade-signoff PASS (build/signoff/logs/grade-signoff.log)
   grade-floorplan PASS (build/signoff/logs/grade-floorplan.log)
   grade-clock  PASS (build/signoff/logs/grade-clock.log)
   grade-scan-shift PASS (build/signoff/logs/grade-scan-shift.log)
   grade-four-state PASS (build/signoff/logs/grade-four-state.log)
   grade-spares PASS (build/signoff/logs/grade-spares.log)
   grade-fill-margin PASS (build/signoff/logs/grade-fill-margin.log)
   released-layouts PASS (build/signoff/logs/released-layouts.log)

and those of the three revisions as in R31. ``make handoff`` wrote the
views of the four configurations and passed every check, the new ones
included::

   PASS  timing grade slow_1p08V_125C: 4 port figures within 0.150 ns of sign-off
   PASS  abstract grade: outline, pin names, directions, layers and places and the obstructions equal the base abstract
   PASS  rtl grade: the hand-off RTL equals the RTL written afresh from the sources and patches

The largest gap between the grade's timing views in a test top and its
sign-off figures is 0.104 ns (input hold at ``scan_in[4]``, fast corner),
against the tolerance of 0.15 ns. Each check on a broken input failed as it
should; ``grade-checks-bad`` gave::

   moved pin: FAIL  pins as in base              1 pins differ in name, layer, shape or place, such as clk
   moved macro: FAIL  macros as in base            g_way[0].u_way.u_word0.u_macro
   changed DEF: FAIL  build/grade_bad/released/eco.def differs from release 1.2.2 (f402beb46a2b against 2ec3cc7c30e9)

3. Layouts
==========

The three 140 MHz revisions' synthesized netlists and DEF are byte for byte
those of release 1.2.2, and their GDS equal R31's record by record, dates
aside (the release sum check, and ``scripts/gds_compare.py`` against a
rebuild of release 1.2.1, whose layouts R31 matched). Their figures are
R31's: setup 0.594, 0.523 and 0.523 ns, hold 0.047 ns, power 85.02, 85.20
and 85.21 mW, drop 0.48%. The grade's netlist and DEF equal those of R32
byte for byte, so every figure of the grade is R32's.

The SHA-256 sums of the grade's files are listed below.

========  ================================================================
File      SHA-256
========  ================================================================
Netlist   85e4ab129157a6a0a87aaecdfddee2d67b3b66c6877591f04d5cf6c87d1a2a96
DEF       ae222931824159873fb11ac47499c5e833dfb79d099094f087089ba8ff6e936c
========  ================================================================

The figures of the four configurations are listed below.

=================================  ========  ========  ========  ========
Figure                             Base      Parity    Monitor   Grade
=================================  ========  ========  ========  ========
Period (ns)                        7.14      7.14      7.14      6.4
Setup, slow (ns)                   0.594     0.523     0.523     0.412
Hold, fast (ns)                    0.047     0.047     0.047     0.033
Setup, 20% more C (ns)             0.107     0.033     0.033     0.086
Skew, 20% more C (ns)              0.404     0.404     0.404     0.393
Power, typical (mW)                85.02     85.20     85.21     94.51
Static drop, VDD                   0.48%     0.48%     0.48%     0.55%
Synthesized cells (sign-off)       21,859    21,914    22,035    21,975
=================================  ========  ========  ========  ========

4. Not run
==========

``make mutant-draws``, ``make bench-periods`` and ``make sync-mtbf`` are
outside ``make signoff`` and were not part of this run; the MTBF figures
are those of ``make sync-mtbf`` on the same files (specification, section
18.7). The release bars leave out the kit's extra DRC rules, which R32 ran
on the grade's layout.
