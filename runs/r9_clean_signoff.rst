==========================================
R9 Sign-off from a clean checkout
==========================================

R9 ran ``make signoff`` in a fresh clone of commit a5607fa, with an empty
build folder and an empty home folder, and the locked limits beside the
clone. It rebuilt synthesis and every layout stage through the timing ECO,
the GDS and the pin order, then ran the sign-off command and the project's
own checks. The run took 30.0 minutes.

::

   signoff      SIGNOFF PASS ipsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pnr-check    PASS
   pnr-clock    PASS
   scan-shift   PASS
   four-state   PASS

The record check compared the run's 17 main figures with those that R8
wrote, and passed. The figures below are equal to R8's to the last digit
that the report prints, which shows that the flow repeats exactly at its
pinned thread count.

========================  ============  ============
Figure                    R8            R9
========================  ============  ============
Setup slack (ns)          0.131354      0.131354
Hold slack (ns)           0.074779      0.074779
Placed cells              31,093        31,093
Static IR drop (%)        0.471         0.471
Clock latency, skew (ns)  1.829, 0.252  1.829, 0.252
Power (mW)                82.750        82.750
Wire length (um)          2,934,194     2,934,194
========================  ============  ============
