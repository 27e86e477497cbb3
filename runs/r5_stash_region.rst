==========================================
R5 Stash region
==========================================

1. Trial
========

The specification places the stash in the northeast of the lower band,
north and east of the clock's entry at the southwest corner. No constraint
holds it there, and in R4 the placer spread it over the west of the lower
band around (430, 270) um.

R5 ran the files of commit 0902524 with one change in the placement stage:
an inclusive region of 1005 x 270 um under the east column, from the west
edge of the central column to the east edge of the core, that the 6,861
stash cells had to stay in. It ran through the trial tree and global route
with 8 threads.

2. Result
=========

The figures against R4 are listed below.

================================  =============  ===============
Figure                            R4             R5
================================  =============  ===============
Setup after repair (WNS / TNS)    0.00 / 0.00    0.00 / 0.00
Setup after the tree (WNS / TNS)  -0.57 / -4.25  -1.47 / -22.03
Hold after the tree (WNS / TNS)   -0.20 / -5.18  -0.86 / -116.10
Overflow at the mouth of way 1    9 / 8          18 / 17
Overflow at the mouth of way 3    4 / 3          97 / 92
================================  =============  ===============

The overflow pairs are Metal3 / Metal5. The worst paths after the tree are
the scan enable of the stash flops and the stash's exact compare for the
engine::

   u_stash.g_entry[8].stored[119]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)    8.29    9.76   -1.47 (VIOLATED)
   u_stash.engine_equal[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)           8.50    9.93   -1.43 (VIOLATED)

The packed stash drew its key, operand and scan-enable nets across the
channel of way 3, and its compare results back to the engine in the central
column. The change was not kept. The stash position stays open against the
specification's floorplan, for a run that also moves the key pipeline and
the resolve and gives the stash's nets a path that avoids the mouths.
