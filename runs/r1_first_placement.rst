==========================================
R1 First placement
==========================================

1. Result
=========

The first placement of the full-size netlist (22,036 cells, stash depth 12)
missed 7.14 ns after repair at the slow corner. Two groups of paths were
constraint faults and two were RTL paths. The figures below come from the
repaired placement, with placement parasitics and ideal clocks.

2. Constraint faults
====================

With the constraints of commit 7b4f21c, ``scan_en`` and ``test_mode`` had a
``reg_clk`` input delay of 7.0 ns, and their paths into ``clk`` flops fell
under the 7.14 ns crossing bound. The scan-enable and reset-bypass trees
were then asked to settle in 0.14 ns.

::

   u_stash.stage_priority[1]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    6.92    9.44   -2.52 (VIOLATED)
   g_way[0].u_way.address[3]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)        6.76    8.63   -1.87 (VIOLATED)

The layout flow's constraints now time both controls against ``clk`` alone
(commit 43e2259). The func and shift modes of sign-off are unchanged.

3. RTL paths
============

With the test controls fixed, two RTL paths remained.

::

   u_stash.stage_priority[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)     6.49    7.73   -1.24 (VIOLATED)
   u_engine.slot_address_b[6]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)  6.59    7.63   -1.04 (VIOLATED)
   u_engine.captured_entry[63]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   6.60    7.17   -0.57 (VIOLATED)

The stash path ran from the stage-1 key through 13 masked comparators, the
pairwise rank of the hits and the select of priority, action and prefix, all
in the cycle of the macro edge. The engine path ran from the read-data
registers through the 64-bit parity tree, the victim pick, a 128-bit victim
multiplexer and the alternate-bucket hash. The third path was the 13-way
stash read multiplexer in front of the engine's capture register.

Commit 6e19bbb registers each stash hit with its priority, action and prefix
at the macro edge and picks the best one a cycle later, with the latency
kept at 5. The engine hashes the alternate bucket of every way in parallel
with the parity trees and picks among the four 8-bit results, and the stash
entry for a drain or READ_STASH is registered a cycle before it is used. The
changes add 260 flops.

4. Before and after
===================

The worst slack of each path at the slow corner after repair is listed below.

===================================  ==============  ===========
Path                                 R1 (ns)         R2 (ns)
===================================  ==============  ===========
Stash best hit                       -1.24           met
Engine slot address                  -1.04           met
Engine capture of a stash entry      -0.57           met
Whole design, clk group (WNS / TNS)  -1.24 / -39.84  0.00 / 0.00
===================================  ==============  ===========

Not checked in R1: hold, the clock tree and the global route with the fixed
constraints.
