==========================================
R15 Timing closed for the chip's fill
==========================================

1. Cause
========

Release 1.0 (R14) is handed over unfilled, and its setup slack at the slow
corner reached zero at 4.5% more wire capacitance in the base revision and
at 1.4% in the parity revision. The fill that the chip must add to reach the
density minimums raises the capacitance of the block's wires by more than
that (section 3 below). The fill check of section 4 failed on both released
layouts at the fill allowance of 20%::

   FAIL  setup func slow     -0.479 ns  u_stash.macro_hit[3]$_DFF_PN0_/D
           -0.453  u_engine.slot_address_a[4]$_DFFE_PN0P_/D  (clk)
           -0.432  u_engine.captured_entry[30]$_DFFE_PP_/D  (clk)
   FAIL  setup func slow     -0.539 ns  u_engine.captured_entry[30]$_DFFE_PP_/D   (parity)

Both failing paths are driven through long wires by small cells. On the
engine's capture path of the base revision, at 15% more capacitance, a read
data register of way 2 (``sg13g2_sdfrbpq_1``) drove 154 fF with a slew of
0.97 ns, and an ``sg13g2_nand3_1`` before the capture register drove 100 fF
with a slew of 1.36 ns and a delay of 1.22 ns. On the stash compare a
``sg13g2_buf_1`` drove 118 fF, an ``sg13g2_inv_1`` 157 fF and an
``sg13g2_nor3_1`` 72 fF with a delay of 1.19 ns. Repair had sized these
cells for the bare wires and stopped once setup was met there, so the delay
of each path grew with the wire capacitance at about 0.03 ns per percent.

2. Fix
======

Every stage of the layout that estimates wires now raises their
capacitance by the fill allowance (``FILL_CAP_ALLOWANCE``, 20%), and the
timing ECO on the routed layout raises the capacitance of its extraction by
the same share on top of the corner's scale. Repair then sizes and buffers
the long nets for the filled block. The outline, pins, macro places, grid,
RTL and constraints are unchanged.

Three layouts were built on the way, each in under two minutes with 8
threads, and judged by the sign-off command's parasitics, slack, electrical
and clocks checks (3 minutes each):

==============================================  ============  ===========  =========================
Layout                                          Setup (ns)    Hold (ns)    Electrical
==============================================  ============  ===========  =========================
R14, released                                   0.131         0.075        pass
Allowance in the estimates and the timing ECO   0.388         0.027        1 pin over its limit
Repair of slew and load in the timing ECO too   0.397         0.028        1 pin over its limit
Macro Liberty with its A_DOUT limit mended      0.623         0.038        pass
==============================================  ============  ===========  =========================

The second and third rows failed on ``g_way[0].u_way.u_word0.u_macro/A_DOUT[6]``,
which drove 69.22 fF against the limit of 64 fF. Repair had put the pin's
buffer beside its read-data register, 550 um from the pin. The macro's
Liberty gives A_DOUT a max_capacitance of "6.4e-14", a value in farads in a
library whose unit is the picofarad, so the layout tool saw 512 pins that no
load can meet (RSZ-9601) and left them. The layout now reads a copy made at
run time with 0.064, as sign-off does, and the repair holds those wires to
the limit. The timing ECO also runs ``repair_design`` before setup repair,
since the fill's load can push a routed net over a limit.

3. Fill measurement
===================

``make fill-measure`` and ``make fill-measure-parity`` fill a copy of each
revision's GDS with the kit's fill generator and extract the layout with and
without the fill, which is taken as grounded (specification, section 10.6).
A first version ran the generator with its own settings on the layouts of
R14. That fill raised the signal wires' capacitance by 2.2% only, but left
Metal2 to Metal5 at 22 to 29% against the density minimum of 35%, so the
chip must fill denser. With the generator's metal fill spacing at the
rule's minimum of 0.42 um, in a run-time copy of its metal macro, Metal2 to
Metal5 reach 35.0 to 45.8%, and Activ and Metal1 stay 0.7 and 0.1 points
short. The figures of that dense fill on both layouts of R15, about 20
minutes a revision on 2 to 4 threads, are listed below.

==============================================  ==============  ==============
Figure                                          Base            Parity
==============================================  ==============  ==============
Signal wires, all (pF)                          445.7 + 6.07%   452.2 + 5.96%
Clock wires, all (pF)                           26.3 + 9.84%    26.4 + 9.79%
Data nets of the 1,000 worst paths, per net     7.5 / 29.4 /    7.5 / 29.7 /
(mean / 95th / largest)                         74.1%           74.1%
Same, data path as a whole                      10.7 / 33.6 /   10.7 / 33.4 /
                                                60.0%           60.0%
Setup, slow, without and with fill (ns)         0.623, 0.573    0.576, 0.528
Hold, fast, without and with fill (ns)          0.038, 0.055    0.038, 0.055
==============================================  ==============  ==============

On the layout of R14 the same fill left the base revision 0.058 ns of setup
(from 0.130 ns), and the parity revision missed setup by 0.035 ns (from
0.039 ns). The largest
per-net increases fall on short nets beside the macros and on port nets at
the block's edge. The paths whose data nets gain more than 20% have at least
0.94 ns of slack, and the 20 worst paths gain at most 2.9%. The allowance of
20% is derived from these figures in the specification, section 10.6.

4. Results
==========

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 1aaccc5 in the
working build folder (8 threads, 49.8 minutes, the kit's extra DRC rules
included). It rebuilt the base layout from the placement on, built the
parity revision on it by its script, and gave::

   signoff      SIGNOFF PASS ipsg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pnr-check    PASS
   pnr-clock    PASS
   scan-shift   PASS
   four-state   PASS
   fill-margin  PASS
   eco-signoff  PASS   (SIGNOFF PASS ipsg_eco: 30 passed; not applicable: rebuilt, levels, faults, record)
   eco-clock    PASS
   eco-floorplan PASS
   eco-grid     PASS
   eco-scan-shift PASS
   eco-four-state PASS
   eco-fill-margin PASS

It wrote the record that later runs compare with. The fill check of the
base revision gave, with 20% more capacitance on every wire::

   PASS  setup func slow      0.118 ns  u_engine.captured_entry[3]$_DFFE_PP_/D
   PASS  hold func slow       0.272 ns  g_way[1].u_way.read_bucket[7]$_DFF_P_/D
   PASS  hold func fast       0.064 ns  g_way[0].u_way.read_bucket[3]$_DFF_P_/D
   PASS  setup shift slow     6.073 ns  u_reg_port.reg_rdata[28]$_DFF_PN0_/D
   PASS  hold shift slow      0.272 ns  g_way[1].u_way.read_bucket[7]$_DFF_P_/D
   PASS  hold shift fast      0.064 ns  g_way[0].u_way.read_bucket[3]$_DFF_P_/D
   PASS  clock clk slow                 insertion 2.084 ns (limit 2.700), skew 0.442 ns (limit 0.600)
   PASS  clock clk fast                 insertion 0.919 ns (limit 2.700), skew 0.188 ns (limit 0.600)

The figures before and after are listed below. Sign-off's figures are those
of its own slack check, and the rows at 20% come from the fill check. The
clock figures are those of the project's clock check over every ``clk``
sink, macros included.

===================================  =============  =============  =============  =============
Figure                               Base, R14      Base, R15      Parity, R14    Parity, R15
===================================  =============  =============  =============  =============
Setup, slow, sign-off (ns)           0.131          0.623          0.040          0.576
Setup, slow, 20% more C (ns)         -0.479         0.118          -0.539         0.060
Hold, fast, sign-off (ns)            0.075          0.038          0.075          0.038
Hold, fast, 20% more C (ns)          0.058          0.064          0.058          0.064
Hold, slow, sign-off (ns)            0.256          0.197          0.256          0.196
Hold, slow, 20% more C (ns)          0.193          0.272          0.192          0.273
Insertion, slow, sign-off (ns)       1.625 - 2.073  1.580 - 1.963  1.625 - 2.073  1.580 - 1.963
Skew, slow, sign-off (ns)            0.448          0.383          0.448          0.383
Insertion, slow, 20% more C (ns)     2.230          2.084          2.230          2.084
Skew, slow, 20% more C (ns)          0.541          0.442          0.541          0.442
Insertion and skew, fast, 20% (ns)   0.965, 0.211   0.919, 0.188   0.965, 0.211   0.919, 0.188
Placed cells                         31,093         31,074         31,155         31,136
Cell area (um2)                      608,207        618,785        609,660        620,238
Power, typical (mW)                  82.75          82.82          82.93          82.99
Static IR drop, VDD / VSS            0.47 / 0.43%   0.46 / 0.44%   0.48 / 0.43%   0.46 / 0.45%
===================================  =============  =============  =============  =============

The hold figures at 20% are the fill check's worst over every endpoint, and
they lie on other pins than sign-off's. Sign-off's least hold slack, 0.038
ns at the fast corner, is on the write data of way 1 at its macro pin
``A_DIN[2]``. Delay cells now pad 32 of the 600 macro input pins, all of
them ``A_DIN``, with 25 cells (``make macro-hold``), against 69 cells on 56
pins in R14.

The parity patch on the new base layout added the same 62 cells, moved,
resized and removed none, needed no repair (its endpoints kept 0.340 ns of
setup at 20%), and routed 137 nets. Its frozen and goal items passed
(cells_added 62 of at most 74, cells_moved 0). The router moved the Metal5
or Via4 wiring of 226 existing signal nets beside the new cells, against
258 in R12, and the grid check found the grid unchanged.

5. Parity revision's setup
==========================

The parity revision keeps 0.576 ns of setup at sign-off against the base
revision's 0.623 ns, 0.047 ns less, on the same path: bit 89 of way 2's read
data to ``u_engine.captured_entry[3]``. None of the path's 29 nets was
routed again by the patch. Their capacitance rose by 0 to 3.5 fF each, 10
fF over the path, as the patch's wires and the neighbours that the router
moved for them came beside them (``net9927``, the select net of the engine's
capture, gained 3.5 fF of 107 fF). No repair of a moved net's driver
applies, so the path stays as it is, with 0.060 ns of setup left at 20%.
The next paths of the parity revision keep 0.63 ns at sign-off.

6. The check's own failure
==========================

The fill check failed on both layouts of release 1.0 at 20%, as section 1
shows, and ``make fill-margin-bad`` sees it fail on setup at 60% on the new
base layout (-0.884 ns on ``u_engine.captured_entry[3]``).

7. Not checked, and weaknesses
==============================

The fill check raises every wire's capacitance by one share, while the
fill's real increase differs from net to net (section 3). Its timer is the
layout tool's, which reads hold at the output ports about 10 ps lower than
sign-off does, because it takes the port budget's reference clock pin at
its late arrival. Its clock part loads both corners in one session, as the
project's clock check does. The typical corner is not part of the check.
