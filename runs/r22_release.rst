==========================================
R22 Release 1.2
==========================================

1. Run
======

R22 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
5e51f75, with an empty build folder, an empty home folder and the locked
files beside the clone, 8 threads for the layout. It built the three
revisions from synthesis on: the base layout with its spare cells, the
parity revision by its layout ECO on it, and the monitor revision by its
metal-only layout step on the parity layout. It then ran the sign-off
command with the release bars on each, and the project's own checks. The
run took 1,537 s (25.6 minutes), without the kit's extra DRC rules, which
the release bars leave out. Then ``make handoff`` wrote and checked the views
of the three revisions (52 s), and ``make handoff-bad``, ``make
eco-checks-bad``, ``make fill-margin-bad``, ``make spares-bad`` and ``make
monitor-masks-bad`` showed each check of the views, the floorplan check's
macro comparison, the grid check, the fill check, the spare check and the
mask check failing on a broken input.

2. Results
==========

Every check passed, and the record check compared each revision's main
figures with those that R21 wrote::

   signoff      SIGNOFF PASS ipsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pnr-check    PASS
   pnr-clock    PASS
   scan-shift   PASS
   four-state   PASS
   fill-margin  PASS
   spares       PASS
   eco-signoff  PASS   (SIGNOFF PASS ipsg_eco: 31 passed; not applicable: rebuilt, levels, faults)
   eco-clock, eco-floorplan, eco-grid, eco-scan-shift, eco-four-state, eco-fill-margin  PASS
   monitor-signoff PASS (SIGNOFF PASS ipsg_monitor: 31 passed; not applicable: rebuilt, levels, faults)
   monitor-clock, monitor-floorplan, monitor-grid, monitor-scan-shift, monitor-four-state,
   monitor-fill-margin, monitor-masks  PASS

The DEF of each revision is that of R21, and every figure of the three
sign-off reports equals R21's but the bench's simulation time. The figures
against release 1.1 are those of the R21 record, section 2. In short:

===================================  =============  =============  =============  =============  =============
Figure                               Base, R16      Base, R22      Parity, R16    Parity, R22    Monitor, R22
===================================  =============  =============  =============  =============  =============
Setup, slow, sign-off (ns)           0.623          0.594          0.576          0.523          0.523
Setup, slow, 20% more C (ns)         0.118          0.107          0.060          0.033          0.033
Hold, fast, sign-off (ns)            0.038          0.047          0.038          0.047          0.047
Insertion and skew, slow (ns)        1.963, 0.383   1.970, 0.336   1.963, 0.383   1.970, 0.336   1.970, 0.336
Cells added, removed, resized,       .              .              62, 0, 0, 0    62, 0, 0, 0    0, 0, 0, 0
moved
Nets routed again                    .              .              .              852            46
Placed cells                         31,074         32,431         31,136         32,493         32,493
Cell area (um2)                      618,785        638,275        620,238        639,728        639,728
===================================  =============  =============  =============  =============  =============

The monitor revision's mask check gave differences on Metal2, Via1, Via2,
Metal3, Via3 and Metal4 only, as in R21. The view checks gave::

   PASS  timing base slow_1p08V_125C: 4 port figures within 0.150 ns of sign-off
   PASS  timing parity slow_1p08V_125C: 4 port figures within 0.150 ns of sign-off
   PASS  timing monitor slow_1p08V_125C: 4 port figures within 0.150 ns of sign-off
   PASS  gds monitor: top cell ipsg, 1809.86 x 1292.76 um, 244 pins labelled and drawn as in the LEF
   PASS  spef monitor: ipsg_slow.spef and ipsg_fast.spef agree with the netlist

and the typical and fast corners and the GDS and SPEF of the other
revisions passed too. The largest difference from sign-off was 0.097 ns, on
output hold at ``verdict_valid`` at the slow corner. The views carry the
commit 5e51f75 and their revision.

3. Not checked
==============

The extra DRC rules were left out by the release bars. They passed on the
same layouts in R21. The kit's density rules are not part of the sign-off
run and fail on the unfilled block. The measured fill was not timed again
on these layouts, and the fill check times the revisions with a uniform
allowance (specification, section 10.6).
