==========================================
R18 Spare cells
==========================================

1. Run
======

R18 built the base layout with the new spare stage from synthesis to the
timing ECO, 8 threads, in a build folder of its own, with the files of
commit 266b0bf, and then the parity revision by its layout ECO on it. Each
revision's routed layout was timed by the sign-off command's parasitics,
slack, electrical and clocks checks (the parity revision's frozen check as
well), and the spare check, the fill check and the floorplan check ran on
it. The whole sign-off run, with DRC, LVS, equivalence and the bench, was
left to the record run R21.

The stage places 70 clusters and three banks, 1,319 cells and 16,870 um2,
0.74% of the core (specification, section 16). The spare check gave::

   PASS  spare clusters     70 clusters, each of flop 1, mux 1, nand 1, nor 1, aoi 1, oai 1, xor 1, inv 2, delay 1
   PASS  spare banks        compare 157 cells; register 56 cells; verdict 56 cells
   PASS  spare ties         every tie net of 1 to 8 loads, as many ties as the limit needs
   PASS  spare inputs tied  1927 inputs tied, flop D low and reset high
   PASS  spare outputs open no spare gate output drives a net
   PASS  spare clocks       87 flops on ungated clk leaves
   PASS  spare scan         87 flops in chains 0 to 7 of clk
   PASS  spare area         1319 cells, 16870 um2, 0.74% of the core (limit 1.0%)
   PASS  spare reach        27893 logic cells within 150 um of one of 73 groups, at most 144 um

The bank counts leave out the tie cells. ``make spares-bad`` failed the
check on a copy with the first spare flop's clock pin moved onto the net of
a clock gate (``FAIL  spare clocks``) and on a copy without cluster 1
(``FAIL  spare clusters ... 69 clusters, not 70``, and the reach item).

2. Development builds
=====================

Three builds of the stage in a working tree came before commit 266b0bf, and
are not reproducible from a commit. A first trial put the compare bank
between the two pairs of mouths, spread over the cells of the global
placement. Legalizing then moved the cells in its square by up to 17 um, and
the engine's capture path, which runs through that part of the column, lost
0.18 ns of setup. The bank was moved above the upper pair of mouths, where
the column is least used. The build that followed had a register bank of
six ``a21oi`` and six ``o21ai``. Its base revision gave 0.633 ns of setup
and 0.040 ns of hold at sign-off, and 0.226 ns of setup with 20% more wire
capacitance, and the parity revision 0.540, 0.043 and 0.053 ns. The design
review showed that the register bank could not carry the parity patch's
read leg of ten AND-OR gates, so the commit has ten ``a21oi`` and two
``o21ai`` there. One trial of that mix had stopped in global route on one
Metal5 gcell at the corner of the mouth of way 1, which release 1.1 already
filled (17 of 17 tracks), while the build of R18 routed with no overflow.
That gcell stays the most crowded of the layout.

3. Results
==========

The figures are listed below against release 1.1. The rows at 20% come from
the fill check.

===================================  =============  =============  =============  =============
Figure                               Base, R16      Base, R18      Parity, R16    Parity, R18
===================================  =============  =============  =============  =============
Setup, slow, sign-off (ns)           0.623          0.594          0.576          0.523
Setup, slow, 20% more C (ns)         0.118          0.107          0.060          0.033
Hold, fast, sign-off (ns)            0.038          0.047          0.038          0.047
Hold, fast, 20% more C (ns)          0.064          0.079          0.064          0.078
Insertion, slow, 20% more C (ns)     2.084          2.095          2.084          2.096
Skew, slow, 20% more C (ns)          0.442          0.404          0.442          0.404
Cells added, changed by the patch    .              .              62, 0          62, 0
Placed cells                         31,074         32,431         31,136         32,493
===================================  =============  =============  =============  =============

The parity patch added its 62 cells with none moved, resized or removed,
and needed no repair. Its worst setup path at 20% more capacitance is the
engine's capture path (``u_engine.captured_entry[68]``), as in R15, and the
parity revision keeps 0.071 ns less setup than the base at sign-off. The
base revision lost 0.029 ns of setup against R16. Its worst path with the
allowance ends at ``u_engine.slot_address_b[0]`` in both layouts.

4. Not checked
==============

DRC, LVS, equivalence, IR drop and the bench on the netlists were not run
in R18, and the spare flops' effect on them rests on R21. The figures of the
development builds came from ``--only`` runs of the sign-off command in a
working tree.
