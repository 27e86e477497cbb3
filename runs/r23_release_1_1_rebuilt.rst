==========================================
R23 Release 1.1 rebuilt
==========================================

R23 checked that release 1.1 still builds from its own commit after release
1.2. A fresh clone checked out at commit fe71d15, with an empty build
folder, an empty home folder and the locked files beside it, ran ``make
signoff SIGNOFF_FLAGS=--release`` (928 s, 15.5 minutes, beside other runs on
the same machine) and then ``make handoff`` (44 s).

Both revisions gave SIGNOFF PASS (30 checks for the base revision and 31
for the parity revision, the record check against that commit's record of
R15 included), and the twelve own checks of that release passed. The
figures are R16's: setup 0.623 and 0.576 ns, hold 0.038 ns, 31,074 and
31,136 placed cells, 618,785 and 620,238 um2 of cells, and 82.82 and 82.99 mW.
The hand-off views of both revisions passed their checks.

The base layout of R23 also served to compare the DEF of release 1.2's base
layout (R21 and R22) with release 1.1's: the die area, the pins, the macro
places and orientations, the rows and the special wiring of the grid are
identical, section by section.
