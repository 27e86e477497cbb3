==========================================
R6 Planned tree and first routed layout
==========================================

1. Run
======

R6 ran commit b0240ad from synthesis to the GDS with 8 threads: the planned
clock tree with repair after it, global and detailed routing, antenna
repair, fill and the GDS merge. The stash depth is 11. The stage times were
11.2 s for the tree and its repair, 9.2 s for global routing, 14.7 s for
detailed routing and 1.9 s for fill.

2. Clock tree
=============

The trunk runs from the clock pin at the southwest corner to the foot of the
central column, with branches to the lower band, the column and each
channel, and a spine in each channel that feeds only its two macro clock
pins. The clock report over every sink of ``clk`` is listed below.

======  =========  =====  ========  ========  =========  ======
Corner  Group      Sinks  Min (ns)  Max (ns)  Skew (ns)  Result
======  =========  =====  ========  ========  =========  ======
slow    all        5533   1.534     1.843     0.309      pass
slow    macros     8      1.534     1.675     0.142      .
slow    registers  5525   1.726     1.843     0.117      .
fast    all        5533   0.709     0.862     0.153      pass
fast    macros     8      0.709     0.759     0.050      .
fast    registers  5525   0.787     0.862     0.075      .
======  =========  =====  ========  ========  =========  ======

The macros lead the read-data registers of their channel by 0.15 to 0.24 ns
at the slow corner and by 0.07 to 0.11 ns at the fast corner, since the lead
is made of buffer delay. The trial tree of R4 had a skew of 0.722 ns.

3. Timing after the tree
========================

The repair after the tree reads the constraints with the tree built, so the
port budgets count from the mean clock arrival, and repairs hold with
0.1 ns of margin. The slack with placement parasitics is listed below.

======  =========================  ========================
Corner  Setup WNS / TNS (ns)       Hold WNS / TNS (ns)
======  =========================  ========================
slow    0.45 / 0.00                0.14 / 0.00
fast    2.21 / 0.00                0.10 / 0.00
======  =========================  ========================

Hold repair added 45 delay cells at the macro inputs and 20 elsewhere,
against the specification's estimate of about 580. The repair stage's slew
buffers on the write data and address already cover most of the macro's
hold. After global routing the estimate reads -0.04 ns of setup (TNS -0.07
ns) and no hold miss.

4. Routing
==========

Global routing holds no capacity back on any layer. Any cut of Metal2 or
Metal4 overflowed the central column by about 160 tracks, and any cut of
Metal3 or Metal5 left 3 to 14 tracks at the gcells of the channel mouths
that straddle a macro edge. The final global route has no overflow::

   Total          2105096        403572           19.17%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (777.6, 619.2) (806.4, 648.0) um: 137% of what detailed routing can fill; 3.4% of the die is above 100%.

Detailed routing ended with no violation, and the antenna check found none
after it and after fill::

   [INFO DRT-0199]   Number of violations = 0.
   final: 0 router DRC markers, 0 wiring faults, 0 antenna violations

The GDS merge wrote ``ipsg`` with 207 cells below it and no message other
than the known ones for placement blockages and regions.

5. Size
=======

The layout holds 31,075 cells, macros and 74,912 fill cells aside, in a
design area of 1,353,515 um2 (60% of the core).
