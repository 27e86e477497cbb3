==========================================
R3 Trial tree and hold
==========================================

1. Clock tree
=============

The trial tree of R2 is the flow's automatic tree with clusters of six
sinks, without the planned trunk. The clock report measures every sink of
``clk``, the eight macro clock pins included, with propagated clocks and
placement parasitics. The figures are listed below.

======  =========  =====  ==========  ==========  =========  ======
Corner  Sinks      Count  Min (ns)    Max (ns)    Skew (ns)  Result
======  =========  =====  ==========  ==========  =========  ======
slow    all        5675   1.308       2.001       0.692      fail
slow    macros     8      1.308       1.877       0.568      .
slow    registers  5667   1.879       2.001       0.122      .
fast    all        5675   0.604       0.967       0.363      pass
fast    macros     8      0.604       0.882       0.278      .
fast    registers  5667   0.829       0.967       0.138      .
======  =========  =====  ==========  ==========  =========  ======

The insertion delay is within 2.7 ns at both corners. The skew misses 0.6 ns
at the slow corner because the macro clock pins of way 1 arrive up to 0.69
ns ahead of the registers, against the 0.2 ns lead that the specification
plans::

   g_way[1].u_way.u_word1.u_macro/A_CLK    396.6    660.4    1.308    0.604
   g_way[1].u_way.u_word0.u_macro/A_CLK    396.6    792.9    1.544    0.760

The registers alone spread over 0.12 ns. The planned trunk, with a spine in
each channel that sets the macro lead, is the fix, and belongs to the
clock-tree run.

2. Hold
=======

A trial hold repair on the R2 tree (repair_timing -hold with 0.05 ns of
margin, placement parasitics) first read -1.80 ns and inserted 617 hold
buffers. Those misses were mostly at the key and register ports, whose
budgets still counted from the ideal clock. With the constraints read after
the tree (port budgets from the mean clock arrival), hold read -0.09 ns (TNS
-5.87 ns), and 158 hold buffers met it. Setup then read -0.24 ns (TNS -1.64
ns). The count is well under the specification's estimate of about 580 delay
cells, since the macro clock pins of this tree lead the registers by up to
0.69 ns, which eases hold into the macros. The planned tree, with a lead of
0.2 ns, will need more. This repair is not part of the flow yet.

3. Placed size
==============

With the 158 hold buffers, R2 comes to 31,739 placed cells at a stash depth
of 12. The stash depth is set from this count in the record of R4.
