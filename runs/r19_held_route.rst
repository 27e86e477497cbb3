==========================================
R19 Route with held layers
==========================================

1. Run
======

R19 tried a way to route a change without touching Metal5 and the layers
above, before any metal-only revision relied on it. It took the parity
patch's 62 cells as placed by the layout ECO on the signed-off base layout
of release 1.1 (R15), before routing, and routed the 137 nets whose pins
changed (62 new, 75 existing) on Metal2 to Metal4, 4 threads, in a build
folder of its own. The scripts are those of ``make held-route`` (commit
b23bf29).

2. Attempts
===========

Three ways were tried.

- Every net with wiring on the held layers made special, all its shapes
  held as special wiring. The router stopped with DRT-0073: 53 pins of new
  cells had no access point, shut in by the held nets' own wiring on Metal1
  to Metal4, as the third way of R12 had found.
- The held wiring of each net kept as one fixed pin of many shapes. The
  router does not take a pin's shapes as joined, so the layout had 4,382
  opens before routing, and the router then joined them on Metal1 to Metal4
  with 28,962 markers.
- Each net's wiring on the held layers taken out of a scratch DEF, and what
  lies below cut into parts, each a net of its own pinned on the Metal4 pads
  of its held vias (4,263 nets, 15,743 parts, 21,170 pad pins). The router
  may move a part below Metal5 but must keep it on its pads. The new wiring
  is then spliced back beside the held wiring, which is copied unchanged.
  This way was clean.

3. Results
==========

The third way is compared below with the parity layout ECO's own route.

=========================================  ==================  ==================
Figure                                     Held route (R19)    Layout ECO (R15)
=========================================  ==================  ==================
Metal5 shapes against the base             69,094, unchanged   608 gone, 1,136 new
Via4 shapes against the base               32,676, unchanged   217 gone, 346 new
TopVia1 and TopMetal1 against the base     unchanged           unchanged
Router markers, antennas, wiring faults    0, 0, 0             0, 0, 0
Existing nets moved below Metal5           566                 588
Detailed route                             6 s                 .
Setup, slow, sign-off (ns)                 0.512               0.576
Hold, fast, sign-off (ns)                  0.038               0.038
=========================================  ==================  ==================

The frozen check passed on all eight items, and the GDS of the held route
differed from the base's in no shape of Metal5, Via4, TopVia1 or TopMetal1.
The electrical check failed: 12 pins over the slew limit (the worst
``eco_parity_gate_read_0/A2``, 3.581 ns against 2.507) and 10 over the
capacitance limit (the worst ``parity_status_bucket[0]/Q``, 551.6 fF against
300). The scratch route runs without timing and without Metal5, and two
status bucket nets ran 3,110 and 2,897 um, against 939 and 1,004 um in the
layout ECO's route.

4. On the base with spare cells
===============================

The same scripts (``make held-route`` and ``make held-compare``, commit
616572e) routed the parity patch again on the base layout of R21, with its
spare cells, after the monitor revision had been built. The patch's cells
were placed by the parity layout ECO's own steps, stopped before its route.
The route changed 136 nets, cleared 29 nets or parts, and took 7.3 s::

   PASS  Metal5       70671 shapes in the base,   70671 in the revision, 0 gone, 0 added
   PASS  Via4         33176 shapes in the base,   33176 in the revision, 0 gone, 0 added
   PASS  TopVia1       6218 shapes in the base,    6218 in the revision, 0 gone, 0 added
   PASS  TopMetal1     6265 shapes in the base,    6265 in the revision, 0 gone, 0 added
   NOTE  wiring moved     786 existing nets without pin changes, 136 changed nets

with 0 router markers, 0 antenna violations and 0 wiring faults. Sign-off's
slack check passed (setup 0.473 ns, hold 0.047 ns) and its electrical check
failed as in R19, on the long status nets (the worst
``u_registers.parity_status_bucket[3]`` at 411 fF against 300, and 6 pins
over the slew limit). The method holds the layers on the new base too. This
second run came after the monitor revision was built, not before.

5. Decision
===========

The held route keeps the upper layers exactly, so the monitor revision,
whose change is small and local, is routed that way (R20). The parity
revision keeps its layout ECO's route and the project's grid check, since
its long status nets need Metal5 or a timing-driven route to meet the
limits, and neither was tried.
