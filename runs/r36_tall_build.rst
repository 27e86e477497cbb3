====================================
R36 Build of the tall derivative
====================================

1. Run
======

R36 built the tall derivative (``ipsg_tall``, specification, section 19)
whole and signed it off with ``signoff run signoff/ipsg_tall.toml --record``,
the kit's extra DRC rules included: SIGNOFF PASS, 29 checks. The files are
those of commit ccd802a, whose layout is trial 6 of R35; the record line of
``runs/signoff.csv`` is this run's. ``make tall-build-all`` synthesized the
monitor revision's copy in 20 s (22,043 cells, byte for byte the monitor
revision's netlist) and laid it out on 8 threads in 33 s of stage time; the
sign-off run took 16 minutes beside other work. The project's own checks
ran on the same layout, the fill and clock checks with the run's parasitics.

2. Layout
=========

The layout took the grade's steps: 512 read registers and their tie cells
beside their ``A_DOUT`` pins, drive 2 on the 512 read registers, 1,059 logic
cells and 989 buffers and inverters, and chains 0 to 7 ending at their pins.
The spare stage placed 83 clusters and the three banks (1,501 cells). The
planned tree took 25 buffers of the trunk, level, mouth and spine, with 159
sinks in the band, 1,395 in the column and 7 to 9 in each channel.

The global route had no overflow on Metal2 to Metal5. The detailed route
left 0 router DRC markers and 0 antenna violations after its repair rounds.
The timing ECO, on the layout tool's extraction with the fill allowance,
started at 0.367 ns of setup at the slow corner and 0.019 ns of hold at the
fast corner, and padded the hold of the endpoints that met it too narrowly::

   eco: 18 cells added, 4 resized, 0 removed, 0 moved (0 of them unchanged)
   eco: 0 router DRC markers, 0 antenna violations
   eco: after  slow setup WNS   0.3673 TNS    0.0000  hold WNS   0.2113 TNS    0.0000
   eco: after  fast setup WNS   2.7199 TNS    0.0000  hold WNS   0.0722 TNS    0.0000

``scripts/def_wire_order.py`` then wrote the paths of one spare tie net,
``spare_cluster56_low1``, in a joined order (design review, finding 37).

The routed layout is shown below (``make routed-picture
ANALYSIS_LAYOUT=build/pnr_tall/eco``).

.. image:: ../doc/pictures/tall_routed.png
   :width: 420
   :alt: Routed layout of the tall derivative

3. Sign-off
===========

Excerpts of the sign-off report::

   PASS  slack        setup/func/slow   1.0684 ns, u_reg_port.access_addr[0] to u_counters.counter_value[31]
                      hold/func/fast    0.048949 ns, u_engine.write_data[81] to g_way[2].u_way.u_word1.u_macro/A_DIN[17]
                      removal/shift/fast 0.098557 ns, rst_n to u_core_reset.stage2/RESET_B
   PASS  clocks       port_skew clk 0.074 ns (at most 0.5), reg_clk 0.017 ns (at most 0.6)
   PASS  ir           drop/VDD 0.89583 % (at most 3), 10.8 mV; drop/VSS 0.932 %, 11.2 mV
   PASS  drc          ran 862 KLayout rules, 0 faults; the macros black boxes
   PASS  lvs          0 opens, 0 shorts
   PASS  parasitics   3 of 3 items
   figures: power_mw=85.785 setup_slack_ns=1.0684 hold_slack_ns=0.048949 synth_cells=22035
            cell_area_um2=6.458e+05 wire_length_um=3.2158e+06
   SIGNOFF PASS ipsg_tall: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of the derivative are listed below.

=====================================  ===================================================
Figure                                 R36
=====================================  ===================================================
Setup, slow / typical / fast           1.068 / 2.449 / 2.772 ns (func mode)
Hold, least                            0.049 ns (fast, macro write data)
Mean clock arrival, ``clk``            1.740 / 1.119 / 0.774 ns (slow / typical / fast)
Mean clock arrival, ``reg_clk``        0.984 / 0.640 / 0.439 ns
Insertion and skew over every sink     1.933 ns and 0.320 ns slow, 0.867 and 0.150 ns fast
Macro clock lead                       0.109 ns slow, 0.042 ns fast before the first register
With 20% more wire capacitance         setup 0.362 ns, hold 0.070 ns, insertion 2.017 ns,
                                       skew 0.351 ns
Power of the workload                  85.79 mW (macros 53.06 mW, clock 8.04 mW)
Static drop                            VDD 0.90% (10.8 mV), VSS 0.93% (11.2 mV)
Cells                                  22,035 synthesized; 33,442 placed, fill left out,
                                       1,501 of them spares
Utilization of the core                61.2% with the macros (52.13% at the floorplan)
Placed density                         lower band 52.8%, logic column 52.7% (bar 60%)
Wire length                            3.22 m
=====================================  ===================================================

4. Own checks
=============

Each passed on the layout of this run:

- ``make tall-floorplan``: 21 of 21 (outline, rows with the 2.5 um halo,
  the macro column, keep-outs, pins by edge and layer, no north pin,
  layers, nine chains, chain ends within 5.2 um of the nearest flop,
  densities above). ``make tall-floorplan-bad`` failed it on a key pin on
  the north edge, a macro moved 100 um west, a chain end moved 200 um and a
  10% bar.
- ``make tall-clock``: the figures above, inside 2.7 and 0.6 ns.
- ``make tall-fill-margin``: 0 of 8 items failed with 20% more wire
  capacitance.
- ``make tall-scan-shift``: 9 chains, 1,426 shift cycles.
- ``make tall-four-state``: 599 verdicts (43 hits), 8 register reads, no
  unknown output.
- ``make tall-spares``: 83 clusters and the banks, 0.85% of the core, every
  logic cell within 146 um of a cluster or bank (reach 150 um).

5. Not run, and weaknesses
==========================

The sign-off of trial 4's layout first failed DRC on one NW.b1 fault (R35,
finding 40) and, before the wire order step, its parasitics check on one
spare tie net (finding 37); both were fixed in the layout and neither fault
is waived. The wire order step names its net by hand, so a layout that
brings another such net fails sign-off until the net is named. The least
removal margin, 0.099 ns at the fast corner in shift, is on the path that
the derivative's layout constraints now time (finding 36). The resolve is
the class nearest the band at the global route (0.156 ns). The hand-off
views and the release run are R37's.
