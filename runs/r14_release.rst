==========================================
R14 Release 1.0
==========================================

1. Run
======

R14 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
580b9dd, with an empty build folder, an empty home folder and the locked
limits beside the clone, 8 threads for the layout. It built both revisions
as R13 did and ran the sign-off command with the release bars on each, then
the project's own checks. The own clock checks of this commit time both
routed layouts with the parasitics of their sign-off runs. The run took
1,149 s (19.2 minutes): at a release of over 10,000 cells the sign-off
command leaves out the kit's extra DRC rules, which took most of R13. Then
``make handoff`` wrote and checked the views of both revisions (52 s), and
``make handoff-bad`` and ``make eco-checks-bad`` showed every check of the
views, the floorplan check's macro comparison and the grid check failing on
a broken input.

2. Results
==========

Every check passed, and the record check compared each revision's main
figures with those that R13 wrote::

   signoff      SIGNOFF PASS ipsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pnr-check    PASS
   pnr-clock    PASS
   scan-shift   PASS
   four-state   PASS
   eco-signoff  PASS   (SIGNOFF PASS ipsg_eco: 31 passed; not applicable: rebuilt, levels, faults)
   eco-clock    PASS
   eco-floorplan PASS
   eco-grid     PASS
   eco-scan-shift PASS
   eco-four-state PASS

The figures equal R13's. The clock over every ``clk`` sink, timed with the
sign-off parasitics, is listed below for both revisions, which agree to the
last printed digit, the parity revision with its 11 new sinks.

======  ==========  =============  ==========  ==========  ===========
Corner  Sinks       Insertion      Skew (ns)   Macros      Registers
                    (ns)                       (ns)        (ns)
======  ==========  =============  ==========  ==========  ===========
slow    5533, 5544  1.625 - 2.073  0.448       1.625 -     1.808 -
                                               1.750       2.073
fast    5533, 5544  0.731 - 0.908  0.177       0.731 -     0.797 -
                                               0.773       0.908
======  ==========  =============  ==========  ==========  ===========

The view checks gave::

   PASS  timing base slow_1p08V_125C: 4 port figures within 0.150 ns of sign-off
   PASS  timing parity slow_1p08V_125C: 4 port figures within 0.150 ns of sign-off
   PASS  gds base: top cell ipsg, 1809.86 x 1292.76 um, 244 pins labelled and drawn as in the LEF
   PASS  gds parity: top cell ipsg, 1809.86 x 1292.76 um, 244 pins labelled and drawn as in the LEF
   PASS  spef base: ipsg_slow.spef and ipsg_fast.spef agree with the netlist
   PASS  spef parity: ipsg_slow.spef and ipsg_fast.spef agree with the netlist

and the typical and fast corners of both revisions passed the timing check
too. The largest difference from sign-off was 0.088 ns, on output hold at
the slow corner. The views carry the commit 580b9dd and their revision.

3. Not checked
==============

The extra DRC rules were left out by the release bars. They passed on the
same layouts in R13, whose figures the release run repeated. The kit's
density rules are not part of the sign-off run and fail on the unfilled
block (specification, section 10.6).
