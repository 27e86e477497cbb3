==========================================
R12 Parity patch from a gate list
==========================================

1. Run
======

R10 built the parity patch by copying re-synthesized cones of the register
read multiplexer into the routed base layout. It came to 563 cells added,
155 removed and 124 resized, 321 of the added cells being repair buffers.
R12 replaced that with a gate list written from the RTL change
(specification, section 15.1): 51 gates and the 11 status flops, each gate
acting at the input of an existing register, with nothing of the base copied
or swept. It ran ``make eco-build`` on copies of the signed-off base layout
of R8 at commit c6812fb and its parents, 8 threads, each layout ECO in under
a minute.

The first placement put every gate at the mean of its pins. The read leg's
AND-OR then stood half way between the status flops and the read-data
registers, so the base read value went out to it and back, and the patch's
endpoints missed setup by 0.497 ns. The repair that followed added 46 buffers
and inverter pairs and resized 15 cells. Each gate that feeds a base register
now stands beside that register, and the patch met timing with no repair::

   eco: 51 gates and 11 flops added
   eco: 138 nets routed, 84 of them from scratch
   eco: round 1, patch endpoints setup 0.5049 hold 0.3055 ns
   eco: 62 cells added, 0 resized, 0 removed, 0 existing cells moved
   eco: 0 router DRC markers, 0 antenna violations

The equivalence check proved the patched layout's netlist equal to the
patched RTL. The scan shift through the nine chains (chain 7 now 702 flops),
the four-state reset simulation, the floorplan check with the macros held to
the base layout, and the grid check passed on it. The 11 flops joined leaves
of the central column at six to eight sinks.

The picture shows the patch's 62 cells, highlighted, in the window from
(850, 50) to (1300, 1050) um of the R12 layout, drawn by ``make
window-picture``: the status flops and their capture beside the compare
stage of ways 0 and 2 at the top, the read leg beside the read-data
registers on the right, and the forced deny beside the verdict registers at
the bottom.

.. image:: ../doc/pictures/parity_patch.png
   :width: 300
   :alt: Cells of the parity patch in the routed layout

2. Metal5
=========

The work asked for the patch's nets below Metal5, with Metal5 and Via4 added
to the frozen layers. Four ways were tried, each judged by the frozen check
or by a comparison of the two DEFs:

=====================================================  ==========================================
Way                                                    Result
=====================================================  ==========================================
Global routes of the patch end at Metal4               290 nets change on Metal5 or Via4: 61 of
                                                       the patch's and 229 others
Router's top layer at Metal4                           4,095 nets with Metal5 wire are routed
                                                       anew, 1,983 extraction faults; stopped
Every net with Metal5 wire held as fixed special       45 pins of new cells left without access;
wiring while the patch routes                          with placement blockages under the held
                                                       wires, new cells moved up to 248 um and the
                                                       router left 17 to 21 faults after 14
                                                       minutes; dropped
A net that only gains pins keeps its wire, and every   No net of the patch on Metal5; 258 nets
net without wire above Metal4 is held below Metal5     change on Metal5 or Via4: 12 base nets
                                                       that had Metal5 wire and gained a pin,
                                                       246 others that the router moved
=====================================================  ==========================================

The last way was kept. No wire of the patch needs Metal5. The Metal5 and
Via4 changes that remain are signal wires of existing nets beside the new
cells, which the router moves to reach their pins. The frozen layers check
compares signal and grid shapes alike, so Metal5 and Via4 stay out of the
frozen layers. The grid check of the project holds the two special nets on
every layer instead::

   PASS  power grid          2 special nets, 39140 shapes unchanged
   PASS  patch nets          62 nets, 0 with wire on Metal5 Via4
   NOTE  signal nets         297 other nets with changed wiring on Metal5 Via4

Both the grid check and the floorplan check's macro comparison were seen to
fail on broken copies of the layouts (``make eco-checks-bad``: a macro moved
by one site, a grid stripe cut short by 2 um).

3. Sign-off checks
==================

The sign-off command's placement, equivalence, RTL, electrical, slack,
routing and clock checks passed on the R12 layout with the revision's
configuration (run folder ``so_ecodev``); the frozen check failed only on
Metal5 and Via4, as above. The worst setup path moved:

::

   Startpoint: g_way[2].u_way.read_data[93]$_DFF_P_
   Endpoint: u_engine.captured_entry[30]$_DFFE_PP_
        4  150.1206    0.9475    0.9915    2.8681 ^ g_way[2].u_way.read_data[93]$_DFF_P_/Q
        1   87.5559    1.1984    1.0783    7.8327 v remap12169/Y (sg13g2_nand3_1)
                                            0.0398   slack (MET)

The path is the engine's capture of way 2's read data, which is the base
revision's worst path too (0.131 ns, from bit 69 of the same register). Bit
93's read-data net runs through the compare stage beside the new status
cells, and the router moved it to make way for their pins. Timed again with
each run's own sign-off parasitics, the worst path through that net's driver
is listed below.

=============================================  ===========  ===========
Figure                                         Base (R8)    R12
=============================================  ===========  ===========
Load of ``read_data[93]`` of way 2 (fF)        133.2        150.1
Its clock-to-output delay (ns)                 0.918        0.992
Worst setup slack through it, slow (ns)        0.154        0.039
=============================================  ===========  ===========

Repair acts on the patch's nets alone, so the path was left, at 0.040 ns.
Giving the nets of the base's paths within 0.55 ns to the router as the last
to give way was tried once and moved the net almost as far (117 against 119
fF of wire in the layout's own extraction), so it was not kept.

4. Before and after
===================

The figures of the two patches are listed below.

===============================  ============  ============
Figure                           R10           R12
===============================  ============  ============
Cells added                      563           62
Cells removed                    155           0
Cells resized                    124           0
Repair buffers                   321           0
Existing cells moved             49            0
Patch endpoints, setup (ns)      .             0.505
Worst setup, slow (ns)           0.237         0.040
Worst hold, fast (ns)            0.075         0.075
Nets of the patch on Metal5      not checked   0
===============================  ============  ============

Not checked here: DRC, LVS, IR drop and the whole sign-off run, which R13
ran on the same layout.
