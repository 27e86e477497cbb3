===============================================
R8 Timing ECO and sign-off of the base revision
===============================================

1. ECO stage
============

R7 missed setup by 0.086 ns at the slow corner on 4 endpoints, all from the
read data of way 1 to the engine's capture register. The timing ECO stage
on the routed database extracts the routed wires with the kit's rules,
repairs setup with 0.1 ns of margin and hold only at the ends that miss,
keeps every unchanged cell in place and reroutes the touched nets. On the
layout of R6 it resized 9 cells (three read-data flops of way 1 and four
engine gates upsized, two buffers downsized), added 18 hold buffers and
rerouted 63 nets, with no router DRC marker and no antenna violation. The
margin covers the 33 to 45 ps by which the flow's extraction reads setup
worse than sign-off's.

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on commit fda356e: it found
synthesis and the stages up to ``final`` up to date by content, ran the ECO
stage, the GDS merge and the pin order, then the sign-off command and the
project's own checks. The run took 29.3 minutes, 28.7 of them in DRC with
the extra rules.

::

   signoff      SIGNOFF PASS ipsg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pnr-check    PASS
   pnr-clock    PASS
   scan-shift   PASS
   four-state   PASS

The record check wrote the run's 15 main figures to the record of sign-off
figures and compared nothing, as a recording run does.

The slack by mode and corner is listed below.

=====  ===============  ==========  =========
Mode   Corner           Setup (ns)  Hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  0.131       0.256
func   typ_1p20V_25C    2.089       0.151
func   fast_1p32V_m40C  2.560       0.075
shift  slow_1p08V_125C  6.170       0.256
shift  typ_1p20V_25C    6.573       0.151
shift  fast_1p32V_m40C  6.780       0.075
=====  ===============  ==========  =========

The other main figures are listed below.

==================================  ====================================
Figure                              Value
==================================  ====================================
Clock latency, skew (sign-off)      1.83 ns, 0.25 ns
Clock report over every clk sink    1.84 ns and 0.31 ns slow, 0.86 ns and 0.15 ns fast
Port skew                           0.14 ns
Static IR drop                      VDD 0.47%, VSS 0.43%
Power on the workload               82.8 mW (53.0 mW macros)
Placed cells, utilization           31,093, 59.6%
Router violations, DRC, LVS         0, 0, pass
Wire length, vias                   2,934,194 um, 268,667
Coverage                            100% of lines, 99.2% of branches
Mutants                             30 of 30, 19 of 20
==================================  ====================================

This signs off the base revision. The fail-closed parity revision is not
built yet.
