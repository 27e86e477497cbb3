==========================================
R31 Release 1.2.2
==========================================

1. Run
======

R31 is the release run of release 1.2.2, commit d1e54f1. A fresh clone of
that commit, with an empty build folder, an empty home folder and the locked
files beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` (1,544 s,
25.7 minutes, beside the mutant draws of R30 and then ``make
bench-periods`` on the same 15 cores), then ``make handoff`` (49 s) and the
checks on broken inputs: ``make handoff-bad``, ``eco-checks-bad``,
``fill-margin-bad``, ``spares-bad`` and ``monitor-masks-bad`` (7, 13, 6, 8
and 106 s).

Against release 1.2.1 (R27), the run builds the testbench of R28, which
serves any core period, and the speed grade's files, which ``make signoff``
does not build. The RTL of each revision, the constraints of the 140 MHz
revisions, the outline, the pins, the macros, the grid and the layout
scripts' results are those of release 1.2.1.

The same run on commit 6166bcd, which differs only in the copies of ``make
mutant-draws`` and ``make bench-periods`` (R30), had given the same verdicts,
figures and comparisons in 1,740 s.

2. Results
==========

All three revisions gave SIGNOFF PASS with the release bars::

   SIGNOFF PASS ipsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipsg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ipsg_monitor: 32 passed; not applicable: rebuilt, levels

The gate-level runs of the new bench passed on the synthesized and final
netlists of each revision (``gatesim``, 20, 22 and 24 items in 105 to
124 s), the monitor revision's fault was caught (``faults``), and each
revision's record check passed against the record of R21 (17 of 17 items).
Every own check of the three revisions passed: floorplan and scan targets,
clock over every ``clk`` sink, scan shift, four-state, fill margin, spares,
the grid checks and the mask check. The hand-off views of the three
revisions passed their checks, and each check on a broken input failed as it
should. The parity and monitor layout steps printed the warning of R25 and
went on::

   monitor: warning: final slow setup WNS -0.0156 ns at u_engine.captured_entry[68]$_DFFE_PP_/D on the layout tool's extraction with the fill allowance, left to the fill check

The figures are R27's but for the power of the workload, as listed below.

=================================  =============  =============  =============
Figure                             Base           Parity         Monitor
=================================  =============  =============  =============
Setup, slow (ns)                   0.594          0.523          0.523
Hold, fast (ns)                    0.047          0.047          0.047
Setup, 20% more C (ns)             0.107          0.033          0.033
Hold, fast, 20% more C (ns)        0.079          0.078          0.078
Placed cells                       32,431         32,493         32,493
Power, typical (mW)                85.02          85.20          85.21
Static drop, VDD                   0.48%          0.48%          0.48%
Lines, branches covered            100%, 99.58%   100%, 99.60%   100%, 99.60%
Mutants, all and control           30, 19         30, 19         30, 19
=================================  =============  =============  =============

The power moved by 0.02 mW from R27 (85.04, 85.22 and 85.23 mW). Only the
bench changed, and its workload run now starts ``reg_clk`` at another
offset, which is the likely cause. The two runs' activity files were not
compared. The monitor
revision's branch figure is 252 of 253, as in R27, which gave it as 99.61%.

3. Layouts against release 1.2.1
=================================

The layouts of R27 were not kept on this machine. For this comparison,
commit bbbd666, release 1.2.1, was cloned afresh and its three layouts
built with ``make signoff-build`` (208 s). The DEF of each revision of R31
is byte for byte that one (``cmp``), and each GDS equals it record by
record once the dates in its library and cell headers are set aside
(``scripts/gds_compare.py``)::

   PASS  5236165 records equal, dates aside (build/pnr/eco.gds, .../eco.gds)
   PASS  5294565 records equal, dates aside (build/pnr_parity/eco_parity.gds, .../eco_parity.gds)
   PASS  5296249 records equal, dates aside (build/pnr_monitor/monitor.gds, .../monitor.gds)

The record counts are those of R27's comparison with R22. The synthesized
netlists are byte for byte those of commit bbbd666 too. The SHA-256 sums
of the DEF files, which later builds can compare against, are listed below.

=========  ====================================================================
Revision   SHA-256 of the DEF
=========  ====================================================================
Base       2ec3cc7c30e95b47811b19edb2c5cd4873ba8c0ab451cec485920f7f4488960f
Parity     7761c5096409aaf84f7dc9ec3fc42e470fa9eeb6206ddb05d37a16d50e496c82
Monitor    058f356e45c8e2f079c0c1bdf1164d8b855e0963cabc147251b5fd1faf57cf29
=========  ====================================================================

4. Not run
==========

The record run with the kit's extra DRC rules (``--record``) was not
repeated, since the layouts are R21's. The comparison of section 3 is with
a rebuild of release 1.2.1 on this machine, not with R27's own files, and
the GDS files differ byte for byte only in their dates. The speed grade is
not part of ``make signoff`` and was not signed off.
