=====================================================
R40 Build of the 2,048-binding derivative
=====================================================

1. Run
======

R40 built the 2,048-binding derivative (``ipsg_2k``, specification, section
20) whole and signed it off with ``signoff run signoff/ipsg_2k.toml
--record``, the kit's extra DRC rules included: SIGNOFF PASS, 29 checks. The
files are those of commit 8e58b33, with a macro lead of 0.35 ns; the record
line of ``runs/signoff.csv`` is this run's. ``make 2k-build-all`` synthesized
the patched copy (21,982 cells, 441,397 um2 of cells) and laid it out on 8
threads in under a minute of stage time; the sign-off run took 20 minutes,
17 of them in DRC. The project's own checks ran on the same layout, the fill
and clock checks with the run's parasitics.

A first build of commit a18a56c, with the 0.4 ns lead of R39, also gave
SIGNOFF PASS (setup 0.132 ns, hold 0.053 ns), but its skew over every ``clk``
sink read 0.589 ns with the fill allowance, 0.011 ns inside the limit. The
registers spread more routed than placed, the latest being stash entries
whose gated leaves span the lower band and the central column. Two more
builds on 4 threads with the lead set on the command line, each with the
sign-off command's slack and clock checks and the fill check on its
parasitics, gave the figures below, and the derivative takes 0.35 ns. The
0.35 ns build on 4 threads gave the same DEF as this run's on 8.

================  ==========  =========  ===============================
Macro lead        Setup (ns)  Hold (ns)  With 20% more wire capacitance
================  ==========  =========  ===============================
0.4 ns (a18a56c)  0.132       0.053      setup 0.174 ns, skew 0.589 ns
0.35 ns           0.095       0.050      setup 0.123 ns, skew 0.552 ns
0.3 ns            0.033       0.025      setup 0.076 ns, skew 0.492 ns
================  ==========  =========  ===============================

2. Layout
=========

The layout took the grade's steps: the read registers beside their
``A_DOUT`` pins, drive 2 on long runs and wide fanouts, and chains 0 to 7
ending at their pins. The spare stage placed 93 clusters and the three banks
(1,641 cells). The class tables at the placement with the planned tree and
at the global route are those of specification section 20.9: every class
keeps at least 0.067 ns placed and 0.078 ns at the global route (the macro
read class), with no overflow on Metal2 to Metal5, so routing started. The
clock report on the placement read a skew of 0.417 ns, the macro clock pins
at 1.795 to 1.862 ns and the registers at 2.095 to 2.212 ns.

The detailed route left 0 router DRC markers and 0 antenna violations. The
timing ECO, on the layout tool's extraction with the fill allowance,
started at 0.125 ns of setup at the slow corner and 0.009 ns of hold at the
fast corner, and padded the hold of the endpoints that met it too narrowly::

   eco: 75 cells added, 24 resized, 0 removed, 0 moved (0 of them unchanged)
   eco: 0 router DRC markers, 0 antenna violations
   eco: after  slow setup WNS   0.1254 TNS    0.0000  hold WNS   0.2710 TNS    0.0000
   eco: after  fast setup WNS   2.6785 TNS    0.0000  hold WNS   0.0705 TNS    0.0000

The sign-off command's parasitics check passed on the DEF as the router
wrote it, so the build runs no wire order step. To check finding 37 again,
the tall derivative was rebuilt with rows 2.0 um from the macros: its
parasitics check failed as in R36 (``1 of 33313 loaded nets have no or
partial parasitics (unrouted or open?): spare_cluster56_low1``) and passed
after ``scripts/def_wire_order.py`` wrote that net again, while the released
tall layout's net passes either way (design review, finding 48).

The routed layout is shown below (``make routed-picture
ANALYSIS_LAYOUT=build/pnr_2k/eco MACRO_MASTER=RM_IHPSG13_1P_512x64_c2_bm_bist
ROUTED_PICTURE=doc/pictures/2k_routed.png``).

.. image:: ../doc/pictures/2k_routed.png
   :width: 480
   :alt: Routed layout of the 2,048-binding derivative

3. Sign-off
===========

Excerpts of the sign-off report::

   PASS  slack        setup/func/slow   0.095357 ns, g_way[1].u_way.u_word1.u_macro/A_DOUT[18] to g_way[1].u_way.read_data[82]
                      hold/func/fast    0.049522 ns, u_engine.write_data[13] to g_way[3].u_way.u_word0.u_macro/A_DIN[13]
                      removal/shift/fast 0.29646 ns, rst_n to u_core_reset.stage1/RESET_B
   PASS  clocks       port_skew clk 0.043 ns (at most 0.5), reg_clk 0.020 ns (at most 0.6)
   PASS  ir           drop/VDD 0.63292 % (at most 3), 7.6 mV; drop/VSS 0.57317 %, 6.88 mV
   PASS  drc          ran 862 KLayout rules, 0 faults; the macros black boxes
   PASS  lvs          0 opens, 0 shorts
   PASS  rtl          note: not a full proof: 1 of 19098 compare points rest on 20000 random cycles (u_engine.write_data[63])
   figures: power_mw=108.5 setup_slack_ns=0.095357 hold_slack_ns=0.049522 synth_cells=21974
            cell_area_um2=6.4597e+05 wire_length_um=3.1478e+06 die_area_um2=3.2327e+06
   SIGNOFF PASS ipsg_2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of the derivative are listed below.

=====================================  ===================================================
Figure                                 R40
=====================================  ===================================================
Setup, slow / typical / fast           0.095 / 2.451 / 2.793 ns (func mode)
Hold, least                            0.050 ns (fast, macro write data)
Mean clock arrival, ``clk``            2.086 / 1.331 / 0.916 ns (slow / typical / fast)
Mean clock arrival, ``reg_clk``        0.695 / 0.441 / 0.298 ns
Insertion and skew over every sink     2.278 ns and 0.488 ns slow, 1.003 and 0.213 ns fast
Macro clock lead                       0.243 ns slow, 0.103 ns fast before the first register
With 20% more wire capacitance         setup 0.123 ns, hold 0.066 ns, insertion 2.406 ns,
                                       skew 0.552 ns
Power of the workload                  108.50 mW (macros 76.10 mW, clock 8.31 mW)
Static drop                            VDD 0.63% (7.6 mV), VSS 0.57% (6.9 mV)
Cells                                  21,974 synthesized; 33,800 placed, fill left out,
                                       1,641 of them spares
Utilization of the core                58.5% with the macros (52.07% at the floorplan)
Placed density                         lower band 36.2%, central column 41.9% (bar 60%)
Wire length                            3.15 m
Die                                    2,127.38 x 1,519.56 um, 3,232,682 um2 (goal at most
                                       3,250,000 um2)
=====================================  ===================================================

The plan's estimates were about 107 mW, a drop of 0.6 to 0.7%, an
insertion of 2.1 to 2.3 ns and a utilization of about 52% at the start.

4. Own checks
=============

Each passed on the layout of this run:

- ``make 2k-floorplan``: 27 of 27 (outline against the plan, rows with the
  2.5 um halo, macro columns, order and master, regions, keep-outs, pins by
  edge and layer with the verdicts under the central column, no north pin,
  layers, nine chains and their ends, densities above).
  ``make 2k-floorplan-bad`` failed it on a key pin on the north edge, a
  register pin on the west edge, a verdict pin west of the keys, a macro
  moved out of its column and one moved 10 um south, and a 10% bar.
- ``make 2k-clock``: the figures above, inside 2.7 and 0.6 ns.
- ``make 2k-fill-margin``: 0 of 8 items failed with 20% more wire
  capacitance.
- ``make 2k-scan-shift``: 9 chains, 1,434 shift cycles.
- ``make 2k-four-state``: 599 verdicts (43 hits), 8 register reads, no
  unknown output.
- ``make 2k-spares``: 93 clusters and the banks, 0.67% of the core, every
  logic cell within 148 um of a cluster or bank (reach 150 um).

5. Not run, and weaknesses
==========================

The least setup, 0.095 ns, and the skew with the fill allowance, 0.552 ns,
are the thinnest margins of any configuration, both set by the macro lead;
a later capture clock on the read registers was not tried. The least hold,
0.050 ns at the fast corner, is on a macro's write data, as in the other
configurations. The register-to-RTL check rests one compare point,
``u_engine.write_data[63]``, on 20,000 random cycles rather than a proof. The
0.4 and 0.3 ns builds are scratch builds whose databases are not kept. The
hand-off views and the release run are R41's.
