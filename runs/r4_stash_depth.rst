==========================================
R4 Stash depth
==========================================

1. Placed count by depth
========================

The specification sets ``STASH_DEPTH`` to the value from 8 to 16 whose
placed count lies nearest 31,000. The placed count is the synthesized cells
plus ties, hold delay cells, clock and fanout buffers. Depths 10 and 11 were
run through the trial clock tree from the files of commit 43e2259 with only
the depth changed, with 4 threads, and depth 12 is R2. Each got the trial
hold repair of R3 with the constraints read after the tree.

The counts are listed below (macros and fill not counted).

=====  ===========  =====  ===============  ============  ============
Depth  Synthesized  Flops  After the tree   Hold buffers  Placed count
=====  ===========  =====  ===============  ============  ============
10     21,157       5,467  29,785           170           29,955
11     21,867       5,609  30,789           161           30,950
12     22,543       5,751  31,581           158           31,739
=====  ===========  =====  ===============  ============  ============

Each entry adds about 700 synthesized cells and 800 placed cells, more than
twice the plan's estimate of 320, because each entry carries its own
comparator, clock gate and a leg of the read-back and drain multiplexers.
Depth 11 lies nearest 31,000 and is set in commit 59d59df.

2. Run at depth 11
==================

R4 ran commit 59d59df through the trial clock tree and global route with 8
threads. The floorplan gives a die of 1809.86 x 1292.76 um and a core of
1789.44 x 1270.08 um at 52.0% (438,034 um2 of cells and 745,444 um2 of
macros).

===================  ========  ========  =========  =========
Stage                WNS (ns)  TNS (ns)  Hold WNS   Hold TNS
===================  ========  ========  =========  =========
repair               0.00      0.00      .          .
trial global route   -0.57     -4.25     -0.20      -5.18
===================  ========  ========  =========  =========

After the tree the worst paths end at the engine's slot address::

   u_engine.slot_address_a[7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.29    8.86   -0.57 (VIOLATED)

The flow has no repair after the tree yet, so the setup figure after the
tree is not a closing figure.

The router reported::

   [INFO GRT-9010] 2897 gcell edges exceed the adjusted capacity by 7080 tracks; all have free tracks.

The horizontal use at the channel mouths is listed below.

===  =======  =====  ========
Way  Layer    Share  Overflow
===  =======  =====  ========
0    Metal3   72.6%  0
0    Metal5   84.1%  2
1    Metal3   79.8%  9
1    Metal5   89.9%  8
2    Metal3   69.3%  0
2    Metal5   81.9%  0
3    Metal3   77.9%  4
3    Metal5   86.3%  3
===  =======  =====  ========

The clock report on the trial tree is listed below.

======  =====  ========  ========  =========  ======
Corner  Sinks  Min (ns)  Max (ns)  Skew (ns)  Result
======  =====  ========  ========  =========  ======
slow    5533   1.104     1.826     0.722      fail
fast    5533   0.512     0.874     0.362      pass
======  =====  ========  ========  =========  ======

The registers alone spread over 0.09 ns at the slow corner, and the macro
clock pins lead them by up to 0.72 ns, as in R3.
