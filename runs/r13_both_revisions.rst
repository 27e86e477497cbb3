==========================================
R13 Both revisions from a clean clone
==========================================

1. Run
======

R13 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
5548b83, with an empty build folder, an empty home folder and the locked
limits beside the clone, 8 threads for the layout. In one make call it
synthesized the RTL, built the base layout through the timing ECO, the GDS
and the pin order, patched and synthesized the parity revision's copy,
applied the gate list to a copy of the base layout with its GDS and
equivalence proof, and then ran the sign-off command on the base revision,
the base revision's own checks, the sign-off command on the parity revision
and its own checks. The run took 3,223 s (53.7 minutes), of which the builds
took under 4 minutes and the two DRC checks 23 and 28 minutes.

A first attempt with ``--release --record`` stopped at once: the sign-off
command takes ``--record`` only in a run without the release bars. R13 wrote
the record, and the release run follows it.

2. Results
==========

Every check passed::

   signoff      SIGNOFF PASS ipsg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pnr-check    PASS
   pnr-clock    PASS
   scan-shift   PASS
   four-state   PASS
   eco-signoff  PASS   (SIGNOFF PASS ipsg_eco: 30 passed; not applicable: rebuilt, levels, faults, record)
   eco-floorplan PASS
   eco-grid     PASS
   eco-scan-shift PASS
   eco-four-state PASS

The own clock check of this commit timed the tree database with estimated
wires. The commit after it times both routed layouts with the sign-off
parasitics instead, which the release run uses.

The main figures of both revisions are listed below. The base revision's
equal R8's and R9's to the last printed digit.

=================================  ============  ============
Figure                             Base          Parity
=================================  ============  ============
Setup slack, func slow (ns)        0.131         0.040
Setup slack, func typical (ns)     2.089         2.088
Setup slack, shift slow (ns)       6.170         6.169
Hold slack, worst (ns)             0.075         0.075
Placed cells                       31,093        31,155
Utilization                        59.56%        59.62%
Cells added, removed, resized      .             62, 0, 0
Cells moved                        .             0
Nets rerouted                      .             869
Static IR drop (worst rail)        0.471%        0.476%
Power on the workload (mW)         82.75         82.93
Clock latency, skew (sign-off)     1.829, 0.252  1.830, 0.252
Wire length (um)                   2,934,194     2,959,515
Router DRC, KLayout DRC, LVS       0, 0, pass    0, 0, pass
Coverage lines, branches           100%, 99.16%  100%, 99.19%
Mutants, control mutants           30/30, 19/20  30/30, 19/20
=================================  ============  ============

The goals of the parity revision's configuration passed: cells added 62 of
at most 74, cells moved 0 of at most 200, with the die area of the locked
limits. The frozen check passed on pins, pin order, outline, placement, the
clock tree with the 11 flops excepted, and the TopMetal1 straps and vias.
The sign-off command counts 869 nets rerouted: the 138 that the patch routes
and those that the router moved beside them.

3. Open
=======

The parity revision's worst setup path, the engine's capture of way 2's read
data, has 0.040 ns against the base revision's 0.131 ns, because the router
moved one of its nets (run R12, section 3). With the fill-coupling analysis
of the specification (section 10.6), that slack reaches zero at 1.4% more
wire capacitance, against 4.5% for the base revision.
