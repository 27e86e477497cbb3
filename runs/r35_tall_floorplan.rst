===================================================
R35 Tall derivative: floorplan and placement trials
===================================================

1. Run
======

R35 laid out the tall derivative (``ipsg_tall``, specification, section 19)
through the global route in six trials, each one rebuild from the
floorplan in its own folder, judged by the class table of
``scripts/path_classes.tcl`` at the placement with the planned tree and at
the global route: setup at the slow corner with 5% OCV, the 0.2 ns
uncertainty, the 20% fill allowance and the planned macro lead, near under
0.357 ns (5% of 7.14 ns) and below under zero. Trials 1 to 5 ran on the
files of commit e568626, whose rows stop 2.0 um from the macros, and trial 6
on those of commit ccd802a; each ran on 4 threads with the settings named
below on the command line (``make tall-layout TALL_STAGE=groute
tall-classes``), and the derivative's layout (trial 6) also on 8 threads
with the same tables. The
netlist is the monitor revision's, synthesized at 7.14 ns (22,043 cells),
byte for byte the monitor revision's netlist. Each trial took about a
minute.

2. Floorplan
============

``flow/floorplan.py`` with a fixed outline and one macro column gave:

::

   floorplan: cells 440583 um2, macros 745444 um2, core 1272.48 x 1787.94 um, die 1292.76 x 1809.86 um, utilization 52.13%
   floorplan: way 0 mouth 279 nets (g_way[0].u_way.)
   floorplan: channel 132.30 um for 283 nets at 45% of 2 layers
   floorplan: central column 488.00 um, lower band 285.82 um

The pin plan (``flow/pins.py``) put the 140 south pins at the base's pitches,
the 81 register pins at 3.45 um on the east edge below the macros, and the
21 reset, test and scan pins on the west edge. The grid has 34 TopMetal1
straps.

3. Trials
=========

.. list-table::
   :header-rows: 1
   :widths: 4 30 12 16 30 8

   * - #
     - Change
     - HPWL, global route
     - Placed, worst class
     - Global route, worst classes (overflow 0 in each)
     - Kept
   * - 1
     - Plan: keys west of the verdicts at the base's places; no guide
     - 2.33, 4.08 m
     - read data to engine 0.668
     - engine -1.415 (90 below), other starts -1.352, resolve -1.284 (9 below)
     - no
   * - 2
     - Plan's regions: stash guided into the band (x 300 to 1,140 um), counters into the column's south part; verdicts west
     - 3.03, 4.94 m
     - counters 0.633
     - counters -0.756 (1,212 below), engine -1.157, other starts -0.866
     - no
   * - 3
     - Verdict pins west of the keys (finding 35); no guide
     - 2.33, 3.97 m
     - reset recovery 0.552
     - engine -0.547 (22 below), other starts -0.600 (13 below), resolve 0.292
     - the pins
   * - 4
     - As 3, engine guided into the column's west part (x 10 to 250 um, y 850 to 1,250 um)
     - 2.51, 3.98 m
     - counters 0.842
     - resolve 0.245 (3 near), other starts 0.754, counters 0.766
     - until 6
   * - 5
     - As 3, placement density 0.5 for 0.6
     - 2.47, 4.07 m
     - counters 0.792
     - engine -0.772 (29 below)
     - no
   * - 6
     - As 4, rows kept 2.5 um from the macros in place of 2.0 um (finding 40)
     - 2.51, 3.97 m
     - counters 0.906
     - resolve 0.156 (2 near), other starts 0.599, read data to engine 0.647
     - yes

The first trial kept the plan's pin order. Its resolve ran from the compare
stages at the mouths to verdict pins 0.4 to 0.9 mm east and up to 1.6 mm
south, and the global router lengthened its short nets several times over
near the mouths. Its congestion map is shown below: the logic column's
middle, where the placer put the stash, the engine and the register
multiplexer, carries the most.

.. image:: ../doc/pictures/tall_congestion_trial1.png
   :width: 420
   :alt: Global-route congestion of the first trial

Trial 2 followed the plan's regions. The guides raised the wire length by
30%, packed the counters at 64% in their guide and the stash at 72% in its
own, and the counters and the engine fell below zero at the global route.
The placer's own arrangement, with the counters in the band beside the key
pipeline and the register port and the stash in the column beside the
engine, which stores into it, was kept (design review, findings 34 and 39).
Trial 3 moved the verdict group west of the keys, to the column's foot
(finding 35): the resolve rose from -1.284 to 0.292 ns at the global route.
The engine was left below zero. In the global route's usage, the column's
east 200 um carried 80 to 85% of the Metal4 and 65 to 72% of the Metal2
tracks at the mouths' heights, and its west half 20 to 35%; a two-pin engine
net of 172 um was routed at 2.5 times its length (finding 38). Trial 4
guided the engine into the column's west part during global placement only,
and every class kept at least 0.245 ns at the global route. Trial 5 spread
the whole placement instead and did not help. The first sign-off of trial 4's
routed layout (R36) found one well-spacing fault at the southwest corner of
way 0's word 0, where a row whose N-well lies at its top ends 2.18 um below
the macro; trial 6 keeps the rows 2.5 um from the macros, and its classes
stayed at least zero (finding 40).

4. The derivative's layout
==========================

The tables of trial 6, the derivative's layout, at the placement with the
planned tree and at the global route, are listed below (``make tall-classes
TALL_STAGE=cts`` and ``TALL_STAGE=groute``, 8 threads; setup and hold in
ns, left of the bar at the placement, right of it at the global route).

::

   class                  endpoints     setup  near below hold slow hold fast  |     setup  near below hold slow hold fast
   reset_recovery              4054     1.770     0     0     0.876     0.321  |     1.624     0     0     0.861     0.316
   crossing_to_clk               46     5.577     0     0         -         -  |     5.873     0     0         -         -
   crossing_to_reg_clk           33     5.985     0     0         -         -  |     5.964     0     0         -         -
   key_capture                  113     2.732     0     0     0.457     0.133  |     2.864     0     0     0.395     0.109
   register_port_in              47     9.224     0     0     0.434     0.117  |     9.606     0     0     0.412     0.118
   test_inputs                    9     2.288     0     0     0.447     0.142  |     2.883     0     0     0.380     0.121
   outputs                       68     1.403     0     0     0.363     0.086  |     1.635     0     0     0.279     0.071
   macro_inputs                 600     2.869     0     0     0.216     0.104  |     3.205     0     0     0.077     0.028
   macro_read                   512     1.207     0     0     4.736     1.687  |     1.200     0     0     4.733     1.688
   register_read_mux             64     1.169     0     0     0.451     0.159  |     0.839     0     0     0.446     0.155
   engine_from_reads            202     1.008     0     0     1.107     0.425  |     0.647     0     0     0.877     0.331
   engine_other                 517     1.159     0     0     0.427     0.132  |     0.599     0     0     0.399     0.125
   way_compare_parity           152     3.104     0     0     0.381     0.103  |     2.492     0     0     0.352     0.093
   stash_compare_hit            286     1.067     0     0     0.365     0.110  |     1.112     0     0     0.359     0.112
   stash_store                 3368     1.233     0     0     0.348     0.102  |     1.349     0     0     0.312     0.072
   resolve_verdict               66     1.089     0     0     0.411     0.113  |     0.156     2     0     0.384     0.106
   key_pipeline                 873     2.049     0     0     0.361     0.113  |     1.879     0     0     0.327     0.103
   counters                    3443     0.906     0     0     0.308     0.102  |     0.962     0     0     0.261     0.079
   configuration                710     1.368     0     0     0.366     0.121  |     1.475     0     0     0.334     0.109
   register_port                144     3.770     0     0     0.382     0.118  |     3.900     0     0     0.416     0.123
   way_address                  731     2.003     0     0     0.364     0.100  |     1.664     0     0     0.375     0.111
   other                        106     5.394     0     0     0.382     0.121  |     5.208     0     0     0.352     0.108

The global route's overflow was 0 tracks on each of Metal2 to Metal5. Every
class kept at least zero at the placement and at the global route and the
global route had no overflow, so detailed routing started (R36). Hold at the
fast corner is repaired after the tree and by the timing ECO.

5. Not run
==========

The trials were judged at the placement and the global route only; none was
routed in detail except trial 4. The placement's thread count was not varied
beyond 4 and 8. Trial 1's unit positions were read from its placement, not
fenced.
