============================================================
R39 2,048-binding derivative: floorplan and placement trials
============================================================

1. Run
======

R39 laid out the 2,048-binding derivative (``ipsg_2k``, specification,
section 20) through the global route in two trials, each one rebuild from the
floorplan in its own folder, judged by the class table of
``scripts/path_classes.tcl`` at the placement with the planned tree and at the
global route: setup at the slow corner with 5% OCV, the 0.2 ns uncertainty,
the 20% fill allowance and the planned macro lead, near under 0.357 ns (5% of
7.14 ns) and below under zero, and hold by class at both corners. Both trials
ran on the files of commit 6a57f8b on 8 threads, with the macro lead set on
the command line (``make 2k-layout 2K_STAGE=groute CTS_MACRO_LEAD=...``, then
``make 2k-classes`` at ``cts`` and ``groute`` and ``make pnr-clock`` at
``cts``). The netlist is the derivative's, synthesized whole at 7.14 ns from
the monitor revision's sources and the derivative's RTL patch: 21,982 cells,
5,643 registers, 441,397 um2 of cells and 1,642,217 um2 with the macros,
proved equal to the patched RTL. Each trial took under a minute.

Before that netlist existed, two scratch placements of the monitor netlist
with the 512x64 macros put in its place gave the same picture (macro read
-0.116 ns with a 0.2 ns lead, 0.103 ns with 0.4 ns); they are not the
derivative's and are not tabled.

2. Floorplan
============

``flow/floorplan.py`` sized the outline from the netlist at 52% in a 1.4:1
die:

::

   floorplan: cells 441514 um2, macros 1200819 um2, core 2107.20 x 1496.88 um, die 2127.38 x 1519.56 um, utilization 52.07%
   floorplan: way 0 mouth 281 nets (g_way[0].u_way.)
   floorplan: channel 136.08 um for 285 nets at 45% of 2 layers
   floorplan: central column 538.24 um, lower band 451.80 um

The pin plan (``flow/pins.py``) kept the base's rules: keys from x = 39.84 to
1,043.52 um and verdicts from 1,083.84 to 1,323.84 um on the south edge, under
the central column, the 81 register pins on the east edge from y = 31.50 to
443.10 um, and the 21 reset, test and scan pins on the west edge. The grid has
56 TopMetal1 straps. The floorplan check (``make 2k-floorplan``) passes its 27
items on the routed layout of R40.

3. Trials
=========

The trials are listed below. The clock figures are the clock report's at the
slow corner on the placement with the fill allowance; the lead is the
earliest register's arrival less the latest macro clock pin's.

.. list-table::
   :header-rows: 1
   :widths: 4 22 12 12 10 14 26

   * - #
     - Change
     - HPWL, global route
     - Macros, registers (ns)
     - Skew, lead (ns)
     - Macro read, placed / routed
     - Least other class at the global route (overflow 0 in each)
   * - 1
     - Plan, base macro lead (0.2 ns set)
     - 2.37, 3.89 m
     - 1.894-2.010, 2.095-2.217
     - 0.323, 0.085
     - -0.105 (379 below) / -0.106 (262 below)
     - read data to engine 0.440; macro inputs hold 0.005 slow, 0.017 fast
   * - 2
     - As 1, macro lead 0.4 ns set (the plan's about 0.3 ns measured)
     - 2.37, 3.91 m
     - 1.759-1.820, 2.095-2.212
     - 0.453, 0.275
     - 0.086 / 0.085 (512 near, 0 below)
     - macro read 0.085, read data to engine 0.583; macro inputs hold 0.078 slow, 0.057 fast

The macro read class is the 512x64's read arc, 6.78 ns at the slow corner at
an ``A_CLK`` transition of 0.05 ns, from the macro clock pin to the read
register beside its ``A_DOUT`` pin, against the register's clock one period
later less the 0.2 ns uncertainty and its setup:

::

   1.993 ^ g_way[3].u_way.u_word1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   8.769 ^ g_way[3].u_way.u_word1.u_macro/A_DOUT[21] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   9.075 ^ g_way[3].u_way.read_data[85]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
          -0.200 clock uncertainty, 0.115 reconvergence, -0.325 setup
  -0.105   slack (VIOLATED)

(trial 1, at the placement). The read registers sit behind the way's read
clock gate and four levels of the tree, and with the base's 0.2 ns setting
the latest macro clock pin led the earliest register by only 0.085 ns. With 0.4 ns the macro clock pins arrive
0.275 to 0.453 ns ahead of the registers, the class keeps 0.085 ns at the
global route and the skew over every ``clk`` sink, macros included, 0.453 ns
against the limit of 0.6 ns. The lead also lifts the macros' input hold, the
class nearest zero at the global route in trial 1. Every class keeps at least
0.085 ns at the global route in trial 2, which has no overflow on Metal2 to
Metal5, so routing started from it (R40). Neither a later capture clock on
the read registers nor a read register cell with less setup was needed.

The global route's congestion map of trial 1 is shown below. The mouths carry
the most: Metal5 reaches 88 to 94% in the worst gcell of each mouth, and
Metal3 77 to 82%, with no overflow.

.. image:: ../doc/pictures/2k_congestion_trial1.png
   :width: 420
   :alt: Global-route congestion of the first trial

4. The derivative's layout
==========================

The tables of trial 2, the derivative's layout, at the placement with the
planned tree and at the global route, are listed below (setup and hold in ns,
left of the bar at the placement, right of it at the global route).

::

   class                  endpoints     setup  near below hold slow hold fast  |      setup  near below hold slow hold fast
   reset_recovery              4071     0.842     0     0     1.057     0.378  |      1.024     0     0     1.064     0.389
   crossing_to_clk               46     6.046     0     0         -         -  |      6.205     0     0         -         -
   crossing_to_reg_clk           33     5.731     0     0         -         -  |      6.107     0     0         -         -
   key_capture                  113     2.565     0     0     0.360     0.094  |      3.032     0     0     0.335     0.081
   register_port_in              47     9.476     0     0     0.359     0.107  |      9.836     0     0     0.304     0.091
   test_inputs                    9     1.783     0     0     0.479     0.129  |      2.391     0     0     0.336     0.061
   outputs                       68     1.491     0     0     0.353     0.109  |      1.736     0     0     0.237     0.070
   macro_inputs                 608     2.929     0     0     0.201     0.102  |      2.926     0     0     0.078     0.057
   macro_read                   512     0.086   512     0     5.680     2.016  |      0.085   512     0     5.666     2.012
   register_read_mux             64     1.106     0     0     0.602     0.219  |      1.849     0     0     0.562     0.199
   engine_from_reads            175     0.273     2     0     0.447     0.160  |      0.583     0     0     0.384     0.135
   engine_other                 549     0.479     0     0     0.314     0.101  |      0.816     0     0     0.287     0.097
   way_compare_parity           160     2.515     0     0     0.391     0.132  |      2.751     0     0     0.295     0.110
   stash_compare_hit            286     0.750     0     0     0.352     0.103  |      0.627     0     0     0.315     0.110
   stash_store                 3369     0.794     0     0     0.319     0.101  |      1.390     0     0     0.229     0.058
   resolve_verdict               66     0.821     0     0     0.431     0.137  |      0.589     0     0     0.427     0.137
   key_pipeline                 872     1.140     0     0     0.310     0.101  |      1.456     0     0     0.312     0.097
   counters                    3443     0.518     0     0     0.373     0.114  |      0.941     0     0     0.343     0.107
   configuration                714     1.215     0     0     0.348     0.108  |      1.512     0     0     0.343     0.125
   register_port                144     3.813     0     0     0.439     0.129  |      4.189     0     0     0.423     0.134
   way_address                  756     1.514     0     0     0.372     0.101  |      2.340     0     0     0.300     0.103
   other                        116     5.424     0     0     0.332     0.101  |      5.502     0     0     0.300     0.103
