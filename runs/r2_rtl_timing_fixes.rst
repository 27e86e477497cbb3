==========================================
R2 RTL timing changes
==========================================

1. Result
=========

R2 ran commit 43e2259 through the trial clock tree and global route, with 8
threads. The synthesized netlist has 22,543 cells and 5,751 flops at a stash
depth of 12, and the floorplan utilization is 52.0% on a core of
1789.44 x 1270.08 um. Setup is met after repair with ideal clocks. Hold is
not repaired in this run.

The slack at each stage is listed below. The trial global route was timed
with the tree's clocks propagated and the port budgets counted from the mean
clock arrival (note 2 of the run table).

===================  ========  ========  =========  =========
Stage                WNS (ns)  TNS (ns)  Hold WNS   Hold TNS
===================  ========  ========  =========  =========
detail placement     -116.64   -1.0e6    .          .
repair               0.00      0.00      .          .
trial global route   -0.18     -0.93     -0.24      -8.76
===================  ========  ========  =========  =========

The large figures before repair come from the unbuffered scan-enable and
reset nets, which repair_design buffers. The first timing of the trial route
left the clocks ideal and read -0.02 ns of setup and -0.39 ns of hold, which
is why the route stage now propagates them.

2. Global route
===============

The router reported::

   [INFO GRT-9010] 2712 gcell edges exceed the adjusted capacity by 5945 tracks; all have free tracks.

The layer adjustment is 0.3, so the adjusted capacity is 70% of the tracks.
The horizontal use in the last 21.6 um of each channel is listed below.

===  =======  =====  ========  =================
Way  Layer    Share  Overflow  Worst gcell
===  =======  =====  ========  =================
0    Metal3   72.8%  0         100.0%
0    Metal5   83.0%  0         100.0%
1    Metal3   78.4%  12        123.5%
1    Metal5   88.7%  9         117.6%
2    Metal3   71.5%  0         100.0%
2    Metal5   84.3%  0         100.0%
3    Metal3   83.9%  9         117.6%
3    Metal5   90.8%  8         111.8%
===  =======  =====  ========  =================

The plan sized the channel for 280 nets at no more than 60% of the Metal3
and Metal5 tracks. The channels are 132.30 um, sized for 283 nets at 45%,
yet the mouths reach 72% to 91%. The congestion map shows the hot gcells at
the two pin edges of each channel where they meet the central column: the
read-data registers sit along the pin edges, so their 128 outputs and the
128 write-data nets run along the edge rows instead of spreading over the
channel height. The lower channels (ways 1 and 3) also carry nets between
the lower band and the central column. This stays open for the routing run.
A trial with 170 um channels brought the shares only to 62% to 84%.

3. Size
=======

The cells of R2 after the trial tree are listed below by kind.

=============  ======
Kind           Cells
=============  ======
Logic          13,091
Flops          5,751
Buffers        5,122
Inverters      2,953
Ties           3,219
Clock buffers  1,358
Clock gates    80
Hold delay     7
Total          31,581
=============  ======

The tie cells are placed one per load, beside the load, since a shared tie
net would take channel tracks. Most serve the BIST and bit-mask pins of the
macros and the reset pins of the flops without reset.
