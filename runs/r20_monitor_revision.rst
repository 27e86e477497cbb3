==========================================
R20 Monitor revision
==========================================

1. Runs
=======

R20 built the monitor revision twice on a parity layout with spare cells,
each time by ``make monitor-build`` (the patched copy, its synthesis, the
layout step on a copy of the parity layout and the equivalence proof), then
ran the sign-off command's whole check of the revision and the project's
own checks of it, 4 threads, in build folders of their own.

- R20a used the files of commit b23bf29 on the development build of R18
  (register bank of six ``a21oi``), whose parity revision had 0.540 ns of
  setup at sign-off.
- R20b used the files of commit 94eb16e on the layouts of R18.

2. Verdict term at the register input (R20a)
============================================

The first gate list formed the verdict's ``permit`` input as the parity
revision's permit input or MONITOR and the input of ``deny_valid``. The layout
step mapped its 15 cells onto nine spares of the verdict bank and six of
three clusters, routed the 41 changed nets with the upper layers held, and
the sign-off run passed 30 checks. Only the record check failed, for want of
a row for the revision. The fill check failed::

   FAIL  setup func slow     -0.401 ns  u_resolve.verdict_data[0]$_DFFE_PN0P_/D

and ``u_resolve.deny_valid`` missed by 0.107 ns with the same allowance.

The input of ``deny_valid`` is formed beside that register, about 360 um from
the verdict register, and arrives late. The branch to the verdict bank cost
the verdict input 0.73 ns of slack at sign-off (0.969 to 0.240 ns) and its
load cost ``deny_valid`` 0.29 ns. Three mappings were timed with the
allowance in the layout step's own timing: spares by distance alone (-0.60
ns at the verdict input), by distance weighted by each connection's setup
slack (-0.42 ns, kept), and a pair of spare inverters at the foot of the
branch (``deny_valid`` at 0.08 ns, the verdict input at -0.58 ns). No mapping
of that gate list closes the verdict input, while the verdict port kept
2.78 ns of setup against its output delay.

3. Verdict term at the port (R20b)
==================================

The RTL patch was changed so that the verdict register keeps the parity
revision's permit, a new register samples MONITOR at every edge, and the
port's ``permit`` is the register's permit or the sampled MONITOR and
``deny_valid``. While ``verdict_valid`` is high this equals the first form
exactly, and the bench's 12 runs passed on it unchanged (specification,
section 17.1). The gate list became 14 gates and 2 flops, of which the
verdict port's AND-OR and inverter take over the input of the flow's output
buffer.

Both flops of the verdict bank were used, so the bank's high tie net was
left with its tie cell alone. The fill check then failed every item on one
driver without parasitics (``spare_verdict_tiehigh0/L_HI``) while every
slack was positive. Leaving the tie's output unconnected instead made the
sign-off command count the tie as removed (``cells_removed: 1``). The fill
check now leaves out an output whose net has no load and no port, as it
left out an output on no net. With that rule it passed, and on a copy of
R18's parasitics without one net of three loads (``*245``) it still failed
every item with ``1 drivers have no parasitics or only some``.

The endpoints of the change are listed below, with the parity layout of R18
in brackets, at the slow corner for setup and the fast corner for hold.

===========================================  ================  ================  ========
Endpoint                                     Setup (ns)        20% more C (ns)   Hold (ns)
===========================================  ================  ================  ========
Port ``verdict_data[0]``                     2.093 (2.665)     2.022 (2.656)     0.218
``u_resolve.verdict_data[0]/D``              1.121 (1.120)     0.628 (0.626)     0.306
``u_resolve.deny_valid/D``                   1.071 (1.071)     0.505 (0.505)     0.472
``u_registers.read_data[0]/D``               1.137 (2.282)     0.497 (1.840)     0.347
``u_registers.read_data[5]/D``               1.647 (1.940)     1.182 (1.501)     0.355
CONTROL flop, D                              2.353             1.811             0.214
Sampled MONITOR flop, D                      5.999             5.951             0.243
===========================================  ================  ================  ========

The read leg of bit 0 costs its register input 1.1 ns, since its multiplexer
stands in a cluster 135 um from the pins it joins, and keeps 0.497 ns with
the allowance. The sign-off run passed 30 checks, with setup 0.523 ns and
hold 0.047 ns, equal to the parity revision's, 0 cells added, removed,
resized or moved and 46 nets rerouted. The own checks passed: masks (six
changed: Metal2, Via1, Via2, Metal3, Via3 and Metal4), grid, floorplan (17
of 17), scan shift, four-state, clock, and the fill check with the rule
above.

4. Not checked
==============

The layout step's branch for a port that a register drives with no buffer
between never ran, nor did hold repair at a port, since no new path needed
a delay cell. The record check waited for the record run R21, which signed
the revision off on the committed files.
