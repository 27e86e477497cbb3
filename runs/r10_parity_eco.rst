==========================================
R10 Parity revision on the routed layout
==========================================

1. Run
======

R10 applied the fail-closed parity revision to a copy of the signed-off base
layout of R8 (commit 9b9325c, 8 threads): ``make eco eco-netlist`` patched
and synthesized the copy of the sources, and ``make eco-layout
eco-layout-gds eco-equiv`` with the copy's layout folder ran the layout ECO,
the GDS merge and the equivalence proof. It took 5.5 minutes::

   eco: 242 cells added, 155 swept
   eco: 4 base nets split at the fanout limit

The equivalence check proved the patched layout's netlist equivalent to the
patched RTL.

The 11 status flops joined clock leaves of the central column, each leaf at
eight sinks or fewer, and chain 7 of the scan, which grew to 702 flops. The
scan shift simulation passed on the patched netlist through all nine chains,
and so did the four-state reset simulation.

2. Sign-off
===========

The whole sign-off run of the revision's configuration took 24.3 minutes.
Every check passed but record, which failed because the record of sign-off
figures had no row for the revision yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ipsg_eco: run once with --record, and commit it
   SIGNOFF FAIL ipsg_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check passed on pins, pin order, outline, clock tree (the 11
flops excepted) and the TopMetal1 straps. The main figures are listed below,
against the base revision's R8.

=============================  ============  =============
Figure                         R8 (base)     R10 (ECO)
=============================  ============  =============
Setup slack, func slow (ns)    0.131         0.237
Hold slack, worst (ns)         0.075         0.075
Placed cells                   31,093        31,501
Cells added, removed, resized  .             563, 155, 124
Existing cells moved           .             49
Clock latency, skew (ns)       1.829, 0.252  1.833, 0.252
Static IR drop (%)             0.471         0.479
Power (mW)                     82.75         83.13
DRC, LVS                       0, pass       0, pass
=============================  ============  =============

The patch is larger than the few dozen gates that the requirements plan:
231 gates were copied from the patched cones, 155 old ones swept, and
repair on the extracted wires added 321 buffers. Each read-data bit's
multiplexer path is copied down to the first net that does not read the new
flops, which a patch built around the read-data register would avoid.

3. Recording run (R11)
======================

R11 repeated the revision's whole sign-off run on the same layout with
``--record`` (commit 2c7627e, 23.9 minutes). It wrote the revision's 15 main
figures to the record of sign-off figures and gave::

   SIGNOFF PASS ipsg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures equal those of R10. The layout was built by the commands of
section 1, not by the ``eco-signoff`` target of ``make signoff``, which has
not yet run end to end.
