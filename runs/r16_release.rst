==========================================
R16 Release 1.1
==========================================

1. Run
======

R16 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
fe71d15, with an empty build folder, an empty home folder and the locked
files beside the clone, 8 threads for the layout. It built both revisions
from synthesis on, the base layout closed to the fill allowance of 20% and
the parity revision by its layout ECO on it, ran the sign-off command with
the release bars on each, and then the project's own checks, the fill check
of each revision included. The run took 1,044 s (17.4 minutes), without the
kit's extra DRC rules, which the release bars leave out. Then ``make
handoff`` wrote and checked the views of both revisions (41 s), and ``make
handoff-bad``, ``make eco-checks-bad`` and ``make fill-margin-bad`` showed
each check of the views, the floorplan check's macro comparison, the grid
check and the fill check failing on a broken input.

2. Results
==========

Every check passed, and the record check compared each revision's main
figures with those that R15 wrote (17 of 17 items)::

   signoff      SIGNOFF PASS ipsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pnr-check    PASS
   pnr-clock    PASS
   scan-shift   PASS
   four-state   PASS
   fill-margin  PASS
   eco-signoff  PASS   (SIGNOFF PASS ipsg_eco: 31 passed; not applicable: rebuilt, levels, faults)
   eco-clock    PASS
   eco-floorplan PASS
   eco-grid     PASS
   eco-scan-shift PASS
   eco-four-state PASS
   eco-fill-margin PASS

The figures equal R15's. The base layout's DEF has the same die area, pins,
macro places and orientations and special wiring of the grid as that of
release 1.0 (R14), compared section by section. The table below sets the
figures beside those of release 1.0. The rows at 20% come from the fill check, with every wire's
capacitance in the sign-off parasitics raised by the allowance, and the
clock figures from the project's clock check over every ``clk`` sink.

===================================  =============  =============  =============  =============
Figure                               Base, R14      Base, R16      Parity, R14    Parity, R16
===================================  =============  =============  =============  =============
Setup, slow, sign-off (ns)           0.131          0.623          0.040          0.576
Setup, slow, 20% more C (ns)         -0.479         0.118          -0.539         0.060
Hold, fast, sign-off (ns)            0.075          0.038          0.075          0.038
Hold, fast, 20% more C (ns)          0.058          0.064          0.058          0.064
Hold, slow, 20% more C (ns)          0.193          0.272          0.192          0.273
Insertion, slow, sign-off (ns)       1.625 - 2.073  1.580 - 1.963  1.625 - 2.073  1.580 - 1.963
Skew, slow / fast, sign-off (ns)     0.448 / 0.177  0.383 / 0.168  0.448 / 0.177  0.383 / 0.168
Insertion, slow, 20% more C (ns)     2.230          2.084          2.230          2.084
Skew, slow, 20% more C (ns)          0.541          0.442          0.541          0.442
Cells added, changed by the patch    .              .              62, 0          62, 0
Placed cells                         31,093         31,074         31,155         31,136
Cell area (um2)                      608,207        618,785        609,660        620,238
===================================  =============  =============  =============  =============

The view checks gave::

   PASS  timing base slow_1p08V_125C: 4 port figures within 0.150 ns of sign-off
   PASS  timing parity slow_1p08V_125C: 4 port figures within 0.150 ns of sign-off
   PASS  gds base: top cell ipsg, 1809.86 x 1292.76 um, 244 pins labelled and drawn as in the LEF
   PASS  gds parity: top cell ipsg, 1809.86 x 1292.76 um, 244 pins labelled and drawn as in the LEF
   PASS  spef base: ipsg_slow.spef and ipsg_fast.spef agree with the netlist
   PASS  spef parity: ipsg_slow.spef and ipsg_fast.spef agree with the netlist

and the typical and fast corners of both revisions passed the timing check
too. The largest difference from sign-off was 0.090 ns, on output setup at
``scan_out[1]`` at the slow corner. The views carry the commit fe71d15 and
their revision.

3. Not checked
==============

The extra DRC rules were left out by the release bars. They passed on the
same layouts in R15, whose figures the release run repeated. The kit's
density rules are not part of the sign-off run and fail on the unfilled
block. The fill check times the revisions with a uniform allowance, and the
measured fill itself was timed outside the run, by ``make fill-measure`` on
the layouts of R15 (specification, section 10.6).
