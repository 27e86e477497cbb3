==========================================
R29 Feasibility of the 156.25 MHz grade
==========================================

1. Run
======

R29 synthesized the monitor revision's function at a ``clk`` period of
6.4 ns, with no RTL change, and placed it on the released floorplan with
scan flops, clock gates, the spare stage and the planned clock tree. Paths
were classed at the slow corner with 5% OCV, 0.2 ns of setup uncertainty and
the 20% fill allowance on every wire, on the placement (``cts`` stage) and
on the global route (``groute`` stage). Because the placed slack was at
least zero in every class, the layout was then routed once as a trial, with
the flow's timing ECO, and timed by the sign-off command's slack, clock,
electrical, power and drop checks and by the fill check. None of this is a
sign-off or a release of the grade.

The files are those of commit 433cf40 (``make grade-build``, ``make
grade-classes``, ``make grade-trial``, ``make grade-trial-fill``), run on
8 threads. Synthesis took 20 s and the layout to the tree under a minute;
the trial route with the ECO took 1 minute and the sign-off checks 3. The same
class script was run on the base layout of commit bbbd666 at 7.14 ns, at
the same stages, for comparison.

2. Build
========

The grade's copy is the monitor revision's patched sources with the design
description's period set to 6.4 ns and its constraints to
``constraints/ipsg_156``, whose crossing and reset bounds are one ``clk``
period. The floorplan is sized from the base netlist, so the plan file of
the grade equals that of the base layout byte for byte: outline
1809.86 x 1292.76 um, pins, macro places and orientations, channels, grid
and spare stage. ``signoff run signoff/ipsg_156.toml --early`` on the
placed DEF (its own output folder, ``build/signoff/grade_early``)::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 28 s
   PASS  constrained  19 of 19 items passed, 28 s
   PASS  sdc          21 of 21 items passed, 29 s
   SIGNOFF PARTIAL ipsg_156 (not signed off): 4 passed; not applicable: placement; ...

Size and utilization are compared below with the monitor revision's
synthesis at 7.14 ns and the base layout of bbbd666.

==============================  ======================  ======================
Figure                          Grade, 6.4 ns           140 MHz
==============================  ======================  ======================
Synthesized cells               21,983 (5,622 flops)    22,043 monitor revision
Synthesized area, macros too    1,185,473 um2           1,185,913 um2
Utilization of the core         52.2% synthesized,      60.9% base (R27)
                                61.3% after the ECO
Placed cells, tree included     33,018 at the tree      32,371 base at the tree
Cells after the ECO, without    30,149                  28,860 base
fill, ties, diodes and macros
Power (sign-off, workload)      94.81 mW                85.23 mW monitor (R27)
Static drop                     0.53%                   0.48% (R27)
==============================  ======================  ======================

The placement at the tree is shown below, drawn by ``make window-picture
WINDOW_DEF=build/pnr_156/cts.def WINDOW_AREA="0 0 1809.86 1292.76"
WINDOW_CELLS="u_engine.* g_way*.u_way.read_data* u_registers.*"``, with the
engine, the read registers and the configuration registers highlighted. The
read registers fill the four channels and a row south of each lower macro.
The engine and the registers lie in the lower band below the central
column, 300 to 600 um south of the lower mouths.

.. image:: ../doc/pictures/grade_placed.png
   :width: 560
   :alt: Placement of the 156.25 MHz grade at the trial tree

3. Paths by class
=================

The classes below follow the plan's budget at 6.4 ns. Each endpoint's worst
path is put in the first class whose start and end match
(``scripts/path_classes.tcl``). "Near" counts endpoints under 0.32 ns (5% of
the period) and "below" those under zero. The base layout at 7.14 ns, timed
the same way, is given for comparison.

======================  =========  ===============  ===============  ===========  ===========
Class                   Endpoints  Placed (near,    Global route     Base placed  Base global
                                   below)           (near, below)    7.14 ns      route
======================  =========  ===============  ===============  ===========  ===========
Macro read              512        0.031 (192, 0)   0.114 (81, 0)    0.811        0.858
Read data to engine     203        0.056 (77, 0)    -0.240 (114,34)  0.575        0.003
Engine, other starts    516        0.483 (0, 0)     -0.066 (55, 6)   0.906        -0.162
Register read mux       64         0.450 (0, 0)     0.794 (0, 0)     1.118        1.501
Way compare, parity     152        2.281 (0, 0)     2.138 (0, 0)     2.907        2.372
Stash compare, hit      286        0.635 (0, 0)     0.698 (0, 0)     0.909        1.477
Stash entries           3,368      0.243 (1, 0)     1.169 (0, 0)     0.896        1.666
Resolve to verdict      66         0.245 (3, 0)     -0.055 (7, 4)    1.056        -0.237
Macro inputs            600        2.790 (0, 0)     2.656 (0, 0)     3.174        3.586
Key capture             113        2.523 (0, 0)     2.534 (0, 0)     2.685        3.118
Outputs                 68         0.213 (1, 0)     0.426 (0, 0)     0.815        1.058
Counters                3,442      0.191 (6, 0)     0.758 (0, 0)     0.817        1.041
Key pipeline            873        1.167 (0, 0)     1.255 (0, 0)     1.993        2.045
Configuration           710        1.142 (0, 0)     1.031 (0, 0)     2.012        2.143
Way address, control    731        1.111 (0, 0)     0.440 (0, 0)     1.803        1.218
Register port           145        3.205 (0, 0)     3.394 (0, 0)     4.448        4.455
Crossing into clk       46         4.839 (0, 0)     5.269 (0, 0)     6.305        6.321
Crossing into reg_clk   33         5.506 (0, 0)     5.524 (0, 0)     6.305        6.311
Reset recovery          4,054      2.466 (0, 0)     2.495 (0, 0)     3.109        2.991
Register port inputs    47         9.112 (0, 0)     9.472 (0, 0)     9.192        9.641
Test inputs             9          1.153 (0, 0)     2.073 (0, 0)     2.029        2.762
Other (spare flops)     93         4.483 (0, 0)     4.556 (0, 0)     5.240        5.048
======================  =========  ===============  ===============  ===========  ===========

The base layout's own global route reads below zero in two classes, and
that layout was signed off at 0.594 ns (R27): global-route estimates here
read 0.4 to 0.6 ns worse than the routed layout after its ECO. Hold by
class, at the placement with the planned tree, is 0.199 ns or more at the
slow corner and 0.095 ns or more at the fast corner (key capture 0.095, test
inputs 0.096, macro inputs 0.104 ns).

4. Causes and cures
===================

The cause of each tight class is read from its worst paths at the placement
and the global route. Excerpts of the worst engine path at the global route
(slow corner, times from the clock edge)::

   1.866 ^ g_way[1].u_way.read_data[55]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   2.765 ^ g_way[1].u_way.read_data[55]$_DFF_P_/Q   fanout 5, 0.129 pF, slew 0.812
   3.172 ^ g_way[1].u_compare._257_/X (sg13g2_xor2_1)
   4.624 ^ remap15198/Y (sg13g2_xnor2_1)             seventh level of the parity tree
   6.657 v rebuffer14994/X (sg13g2_buf_1)            fanout 6, after the decision
   7.379 ^ u_engine._3991_/Y (sg13g2_a221oi_1)        0.034 pF, slew 0.748
   7.880 v u_engine.captured_entry[50]$_DFFE_PP_/D
                                    -0.240   slack (VIOLATED)

and of the worst resolve path::

   3.040 ^ fanout3506/X (sg13g2_buf_1)                stash prefix, fanout 6, 0.168 pF
   6.248 ^ u_resolve._614_/Y (sg13g2_nand3_1)        end of the priority compare chain
   7.206 ^ load_slew6067/X (sg13g2_buf_1)            0.191 pF toward the south pins
   7.722 ^ u_resolve.verdict_data[7]$_DFFE_PN0P_/D
                                    -0.055   slack (VIOLATED)

The classes are listed below with their cause and the cure that the grade's
build should take.

======================  ===============================================  ===========================================
Class                   Cause                                            Cure for the grade's build
======================  ===============================================  ===========================================
Macro read              The macro arc is 5.44 to 5.46 ns at the slow     Placement: hold each read register in its
                        corner. The macro clock pins lead the read       channel at its pin. Macro clock lead within
                        registers by 0.09 to 0.26 ns at the tree, and    the skew limit (up to 0.34 ns measured after
                        OCV takes 0.09 ns of it. Some read registers     the trial route, skew 0.415 ns with the
                        sit south of their macro past its east end, so   allowance).
                        their data runs 0.4 ns through two inverters.
Read data to engine     The read register (drive 1) drives 0.13 pF       Sizing of the read registers and the select
                        toward the column (0.90 ns). Seven levels of     drivers, the engine nearer the mouths, and
                        XOR in the parity tree (1.86 ns) come before     the late parity select (below). No RTL
                        the decision, and weak drivers on the select     change is needed for 6.4 ns.
                        fanout add 0.7 ns.
Engine, other starts    The key's probe (drive 1 buffer into 0.15 pF,    Sizing, and the engine nearer the mouths.
                        0.92 ns) into the in-flight compare.
Resolve to verdict      An eight-level priority compare chain (2.5 ns)   Sizing of the driver on the 1.2 mm run, or
                        and a drive 1 buffer on the run to the south     the verdict register's input logic placed
                        pins (0.96 ns).                                  at the pins.
Outputs                 scan_out[7] in the func mode: the last flop of   Placement: stitch each chain so that it ends
                        chain 7 is a read register in a channel, about   in the lower band, near its pin.
                        1 mm from its pin.
Counters                The counter read decode: drive 1 NOR3 and NAND4  Sizing.
                        gates into 0.04 to 0.06 pF.
Stash entries           The engine's step decode fans out through        Sizing.
                        drive 1 inverters to the entry selects.
Register read mux       Synthesized whole, the parity and monitor legs   None needed: no register stage in the
                        sit beside the multiplexer.                      handshake.
Other classes           0.44 ns or more at every stage.                  None needed.
======================  ===============================================  ===========================================

**Engine decision in one cycle.** The worst engine path at the global route
spends 0.90 ns on the read register's wire, 1.86 ns in the parity tree,
2.03 ns in the decision and 1.22 ns in the select fanout and final
multiplexer. A late select on the per-way parity results takes the parity
tree out of the chain ahead of the decision and leaves a 2:1 select at the
end, which reaches up to about 1.6 ns, bounded by the decision's own leg. A
drive 2 read register or a buffer at the pin and a stronger select driver
reach about 0.4 ns each (estimates from the cells' tables at these loads).
Later capture clocks on the engine's registers reach up to 0.26 ns, the
skew left under the 0.6 ns limit after the trial route (0.18 ns with the
allowance), where the paths that start at them allow it: the write data into the macros keeps 2.6 ns. The
alternate hashes in parallel ahead of the victim select were not measured
separately, since the hash gates are not apart in the flat netlist. Any one
of these covers the 0.24 ns that the global route estimate lacks, with the
decision kept in one cycle.

5. Trial route
==============

The placed slack with the allowance and the planned macro lead is 0.031 ns
or more in every class, so the trial went on through global and detailed
routing and the timing ECO. The global route had no overflow. The ECO
began at -0.528 ns (TNS -36.9 ns) on the layout tool's extraction with the
allowance, and added 700 cells, resized 896 and moved 290, with no router
DRC marker and no antenna violation::

   eco: after  slow setup WNS   0.0384 TNS    0.0000  hold WNS   0.2165 TNS    0.0000
   eco: after  fast setup WNS   1.6608 TNS    0.0000  hold WNS   0.0296 TNS    0.0000

The sign-off command's checks on that layout (``build/signoff/grade_trial``)::

   PASS  parasitics   3 of 3 items passed, 68 s
   PASS  electrical   19 of 19 items passed, 69 s
   PASS  corners      12 of 12 items passed, 69 s
   PASS  slack        42 of 42 items passed, 69 s
   PASS  power        4 of 4 items passed, 87 s
   PASS  clocks       16 of 16 items passed, 140 s
   PASS  ir           2 of 2 items passed, 176 s
   figures: power_mw=94.807 period_ns=6.4 setup_slack_ns=0.15976 hold_slack_ns=0.0439

and the fill check with sign-off's parasitics raised by 20%::

   PASS  setup func slow      0.141 ns  g_way[3].u_way.read_data[99]$_DFF_P_/D
   PASS  hold func fast       0.052 ns  spare_cluster32_flop0/SCD
   PASS  clock clk slow                 insertion 2.086 ns (limit 2.700), skew 0.415 ns (limit 0.600)

Insertion delay is 1.753 ns at the slow corner with skew 0.338 ns (macro
clock pins 1.414 to 1.463 ns, registers 1.435 to 1.753 ns), and 0.768 ns
with 0.168 ns at the fast corner. The worst setup path after the ECO is a
macro read, not the engine.

6. The plan against the measurements
=====================================

The plan's budget at 6.4 ns is compared below with what was measured.

=============================  ===================================  =========================================
Item                           Plan                                 Measured (R29)
=============================  ===================================  =========================================
Macro read                     No margin without help               0.031 ns placed with the trial tree's
                                                                    lead; the binding class after the ECO
                                                                    (0.160 ns, 0.141 ns with the allowance)
Engine                         -0.22 ns, -0.71 ns with the          0.056 ns placed with the allowance,
                               allowance                            -0.240 ns at the global route; passes
                                                                    after the ECO
Register read mux              -0.27 ns on spare wiring             0.450 ns placed, synthesized whole
Resolve run to the south pins  The first to watch                   0.245 ns placed, -0.055 ns at the global
                                                                    route, from one weak buffer
Macro lead with the allowance  0.404 ns (R21), to be measured       0.415 ns skew with the allowance
Power                          About 95 mW                          94.81 mW
Static drop                    About 0.55%                          0.53%
=============================  ===================================  =========================================

The plan took the 140 MHz layout's slack less 0.74 ns. That holds for a
layout left as it is, but synthesis and repair at 6.4 ns size and buffer
the tight paths again (the ECO alone resized 896 cells), so the engine and
the register read multiplexer were overestimated, and the register stage in
the handshake is not needed. The plan's power and drop figures hold.

**Verdict.** 6.4 ns can be met within the requirements, with the engine's
decision in one cycle and no RTL change: placed slack with the allowance
and the planned lead is at least zero in every class, and the trial route
meets setup, hold, the clock limits, power and drop at sign-off, with the
fill allowance too. The margin at the placement is thin (0.031 ns, 280
endpoints within 5% of the period), so the grade's build should take the
placement and sizing cures above before routing, and the late parity select
is held in reserve.

7. Not run
==========

The trial layout was not checked for DRC, LVS, routing, antennas by the
sign-off command, equivalence, the testbench on its netlists, scan shift or
the spare reach, which the plan derives again for 6.4 ns. The mean time
between failures of the register port's synchronizers at 6.4 ns was not
worked out. The testbench was not run on the grade in this record (see the
bench at six periods, R28). No grade is released.
