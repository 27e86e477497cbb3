==========================================
R21 Three revisions with spare cells
==========================================

1. Run
======

R21 ran ``make signoff SIGNOFF_FLAGS=--record`` in the checkout at commit
3f6a9c4, 8 threads for the layout and 4 for the monitor revision's layout
step. It rebuilt the base layout from the spare stage on, the parity
revision by its layout ECO on it, and the monitor revision by its
metal-only layout step on the parity layout, ran the sign-off command with
the kit's extra DRC rules on each revision, and then every own check. It
took 4,211 s (70.2 minutes) and wrote the record of sign-off figures that
later runs compare with (commit 5e51f75).

2. Results
==========

Every check passed::

   signoff      SIGNOFF PASS ipsg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pnr-check    PASS
   pnr-clock    PASS
   scan-shift   PASS
   four-state   PASS
   fill-margin  PASS
   spares       PASS
   eco-signoff  PASS   (SIGNOFF PASS ipsg_eco: 30 passed; not applicable: rebuilt, levels, faults, record)
   eco-clock, eco-floorplan, eco-grid, eco-scan-shift, eco-four-state, eco-fill-margin  PASS
   monitor-signoff PASS (SIGNOFF PASS ipsg_monitor: 30 passed; not applicable: rebuilt, levels, faults, record)
   monitor-clock, monitor-floorplan, monitor-grid, monitor-scan-shift, monitor-four-state,
   monitor-fill-margin, monitor-masks  PASS

The base layout is that of R18 to the byte, and its DEF has the same die
area, pins, macro places and orientations and grid as release 1.1's. The
figures are listed below against release 1.1 (R16). The rows at 20% come
from the fill check, and the clock rows from the project's clock check over
every ``clk`` sink with the sign-off parasitics.

===================================  =============  =============  =============  =============  =============
Figure                               Base, R16      Base, R21      Parity, R16    Parity, R21    Monitor, R21
===================================  =============  =============  =============  =============  =============
Setup, slow, sign-off (ns)           0.623          0.594          0.576          0.523          0.523
Setup, slow, 20% more C (ns)         0.118          0.107          0.060          0.033          0.033
Hold, fast, sign-off (ns)            0.038          0.047          0.038          0.047          0.047
Hold, fast, 20% more C (ns)          0.064          0.079          0.064          0.078          0.078
Insertion, slow, sign-off (ns)       1.580 - 1.963  1.634 - 1.970  1.580 - 1.963  1.634 - 1.970  1.634 - 1.970
Skew, slow / fast, sign-off (ns)     0.383 / 0.168  0.336 / 0.183  0.383 / 0.168  0.336 / 0.184  0.336 / 0.184
Insertion and skew, slow, 20% (ns)   2.084, 0.442   2.095, 0.404   2.084, 0.442   2.096, 0.404   2.096, 0.404
Placed cells                         31,074         32,431         31,136         32,493         32,493
Cell area (um2)                      618,785        638,275        620,238        639,728        639,728
Power, typical (mW)                  82.82          85.04          82.99          85.22          85.23
Static IR drop, VDD / VSS            0.46 / 0.44%   0.48 / 0.46%   0.46 / 0.45%   0.48 / 0.46%   0.48 / 0.46%
Coverage, lines / branches           100 / 99.2%    100 / 99.2%    100 / 99.2%    100 / 99.2%    100 / 99.2%
Mutants, all / control               30 / 19 of 20  30 / 19 of 20  30 / 19 of 20  30 / 19 of 20  30 / 19 of 20
===================================  =============  =============  =============  =============  =============

The worst setup path of each revision ends at the engine's capture, as in
release 1.1: from bit 15 of way 2's read data to
``u_engine.captured_entry[68]`` in the base revision (0.594 ns, against 0.623
ns from bit 89 to ``captured_entry[3]`` in R16), and from bit 88 to the same
register in the parity and monitor revisions (0.523 ns, against 0.576 ns).
The worst path with the allowance ends at ``u_engine.slot_address_b[0]`` in
the base revision and at ``captured_entry[68]`` in the others.

3. Cost of the spares
=====================

The spare cells of the base layout are drawn in yellow below, by ``make
window-picture WINDOW_AREA="0 0 1809.86 1292.76" WINDOW_CELLS="spare_*"
WINDOW_PICTURE=doc/pictures/spare_cells.png`` on the layout of R21: the
clusters in the channels, the central column and the lower band, the
compare bank at the top of the central column, the register bank on the
register side and the verdict bank at the south edge.

.. image:: ../doc/pictures/spare_cells.png
   :width: 560
   :alt: Spare cells of the base layout

The 1,319 spare cells take 16,870 um2, 0.74% of the core, and the cell area
grew by 19,490 um2 (3.1%) against release 1.1. The other 2,620 um2 is repair
that placed differently around them. The workload power of the base
revision rose by 2.22 mW (2.7%), of which the clock network took 1.55 mW
(7.01 to 8.56 mW), the flops 0.39 mW and the logic 0.27 mW, by sign-off's
power report against R16's. The 87 spare flops sit on ungated leaves and
are clocked on every edge, and their clock pins and the leaf buffers that
serve them are the likely cause of the clock's share. Their part was not
measured apart. Setup fell by 0.029 ns in the base revision and 0.053 ns in
the parity revision, within the spread that small changes to the placement
give (R18). Hold rose by 0.009 ns, and the tree's skew fell from 0.383 to
0.336 ns at the slow corner.

4. Monitor revision
===================

The layout step mapped the gate list onto 16 spares: ten of the verdict
bank (both its flops among them) and six of clusters 44, 51 and 59. It
routed 43 nets, 14 of them new, with Metal5, Via4, TopVia1 and TopMetal1
held, and sign-off counted 46 nets rerouted and 0 cells added, removed,
resized or moved. The mask check gave::

   ALLOWED   10/0   Metal2.drawing                     138.6495 um2       0 texts
   ALLOWED   19/0   Via1.drawing                         1.1205 um2       0 texts
   ALLOWED   29/0   Via2.drawing                         4.8165 um2       0 texts
   ALLOWED   30/0   Metal3.drawing                     379.3533 um2       0 texts
   ALLOWED   49/0   Via3.drawing                         1.5162 um2       0 texts
   ALLOWED   50/0   Metal4.drawing                     332.7930 um2       0 texts
   PASS  34 layers, differences only on allowed layers (108 s)

so six masks change, Metal2 to Metal4 and Via1 to Via3. The longest new
net, ``monitor_page`` of the address decode, runs 474 um, and the branch of
``deny_valid``'s output to the verdict bank 350 um. Every net's wire is
within 1.2 times its pins' half perimeter but four short ones, whose excess
is under 10 um. The endpoints of the change keep, at the slow corner with
the allowance in the layout step's timing, 0.475 ns at
``u_registers.read_data[0]``, 1.114 ns at ``read_data[5]``, 1.963 ns at the
port ``verdict_data[0]`` and 1.810 ns at the CONTROL flop. No new path
needed a delay cell: the least hold slack of the change, at the fast corner,
is 0.217 ns at the port.

5. Not checked
==============

The spare cells themselves are not simulated in any function: the bench
runs on the netlists, where they have tied inputs, and the monitor
revision's bench on its own netlist, which uses 16 of them. ``make
monitor-masks-bad`` ran outside the run, on the same layouts, and failed as
it should on Activ, GatPoly, Cont, pSD, NWell, Metal1 labels, Via4 and Metal5
between the base and parity GDS.
