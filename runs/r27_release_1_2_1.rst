==========================================
R27 Release 1.2.1
==========================================

1. Run
======

R27 is the release run of release 1.2.1, commit bbbd666. A fresh clone of
that commit, with an empty build folder, an empty home folder and the locked
files beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` (1,671 s, 27.9
minutes, beside the mutant draws of R26 on the same 15 cores), then ``make
handoff`` (67 s) and the checks on broken inputs: ``make handoff-bad``,
``eco-checks-bad``, ``fill-margin-bad``, ``spares-bad`` and
``monitor-masks-bad`` (10, 14, 6, 9 and 124 s).

Against release 1.2 (R22), the run builds the stronger testbench of R26,
the monitor revision's deliberate fault, and the layout steps' own judgement
of their final slack. The RTL of each revision, the constraints, the
outline, the pins, the macros, the grid and the layout scripts' results are
those of release 1.2.

2. Results
==========

All three revisions gave SIGNOFF PASS with the release bars::

   SIGNOFF PASS ipsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipsg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ipsg_monitor: 32 passed; not applicable: rebuilt, levels

The monitor revision's 32 checks include its fault::

   PASS  faults       1 of 1 items passed, 36 s

and each revision's record check passed against the record of R21 (17 of
17 items). Every own check of the three revisions passed: floorplan and scan
targets, clock over every ``clk`` sink, scan shift, four-state, fill margin,
spares, the grid checks and the mask check. The hand-off views of the three
revisions passed their checks, and each check on a broken input failed as it
should.

The parity and monitor layout steps printed the warning of R25 and went on::

   eco: warning: final slow setup WNS -0.0156 ns at u_engine.captured_entry[68]$_DFFE_PP_/D on the layout tool's extraction with the fill allowance, left to the fill check

The figures are R22's, as listed below. Only the bench's figures moved.

=================================  =============  =============  =============
Figure                             Base           Parity         Monitor
=================================  =============  =============  =============
Setup, slow (ns)                   0.594          0.523          0.523
Hold, fast (ns)                    0.047          0.047          0.047
Setup, 20% more C (ns)             0.107          0.033          0.033
Hold, fast, 20% more C (ns)        0.079          0.078          0.078
Placed cells                       32,431         32,493         32,493
Cell area (um2)                    638,275        639,728        639,728
Power, typical (mW)                85.04          85.22          85.23
Nets routed again                  .              852            46
Lines, branches covered            100%, 99.58%   100%, 99.60%   100%, 99.61%
Mutants, all and control           30, 19         30, 19         30, 19
=================================  =============  =============  =============

Branch coverage was 99.16%, 99.19% and 99.21% in R22.

3. Layouts against release 1.2
===============================

The DEF of each revision is byte for byte that of R22 (``cmp``), and each
GDS equals R22's record by record once the dates in its library and cell
headers are set aside (``scripts/gds_compare.py``)::

   PASS  5236165 records equal, dates aside (pnr/eco.gds, ...r22/base/eco.gds)
   PASS  5294565 records equal, dates aside (pnr_parity/eco_parity.gds, ...r22/parity/eco_parity.gds)
   PASS  5296249 records equal, dates aside (pnr_monitor/monitor.gds, ...r22/monitor/monitor.gds)

A byte compare of the GDS files fails only on those dates.

4. Not run
==========

The record run with the kit's extra DRC rules (``--record``) was not
repeated, since the layouts are R21's. The gate-level runs of the bench are
part of each sign-off run above and passed on the synthesized and final
netlists of the three revisions.
