==========================================
Arabis-IPSG layout runs
==========================================

1. Runs
=======

Each run that decided something has a record in this folder. Setup and hold
are at the slow and fast corners with 5% OCV, 0.2 ns setup and 0.05 ns hold
uncertainty, from the layout flow's constraints. Before the clock tree the
clocks are ideal, and every figure rests on parasitics estimated from the
placement or the global route, except where a record names the sign-off
run. The DRC column counts the router's markers.

The runs are listed below. The commit is the one whose files the run used,
and the record is named by its title.

===  =======================  =======  ===================  ========  ========  =========  =====================  ===  =================
Run  Record                   Commit   Stage reached        WNS (ns)  TNS (ns)  Hold (ns)  Global-route overflow  DRC  Area (um2, util.)
===  =======================  =======  ===================  ========  ========  =========  =====================  ===  =================
R1   First placement          note 1   repair               -1.24     -39.84    .          .                      .    .
R2   RTL timing changes       43e2259  repair               0.00      0.00      .          .                      .    1,341,297 (58%)
R2   RTL timing changes       43e2259  trial global route   -0.18     -0.93     -0.24      12 tracks at a mouth   .    1,364,097 (59%)
R3   Trial tree and hold      43e2259  trial hold repair    -0.24     -1.64     0.00       .                      .    .
R4   Stash depth              59d59df  repair               0.00      0.00      .          .                      .    1,323,383 (58%)
R4   Stash depth              59d59df  trial global route   -0.57     -4.25     -0.20      9 tracks at a mouth    .    1,346,842 (59%)
R5   Stash region             note 3   trial global route   -1.47     -22.03    -0.86      97 tracks at a mouth   .    .
R6   Planned tree, routed     b0240ad  repaired tree        0.45      0.00      0.10       .                      .    1,353,515 (60%)
R6   Planned tree, routed     b0240ad  global route         -0.04     -0.07     0.00       0                      .    1,353,515 (60%)
R6   Planned tree, routed     b0240ad  detailed route, GDS  .         .         .          .                      0    1,353,515 (60%)
R7   First sign-off           b0240ad  sign-off             -0.086    -0.21     0.039      0                      0    1,353,515 (59.6%)
R8   ECO and sign-off         fda356e  sign-off, PASS       0.131     0.00      0.075      0                      0    (59.6%)
R9   Clean-checkout sign-off  a5607fa  sign-off, PASS       0.131     0.00      0.075      0                      0    (59.6%)
R10  Parity revision          9b9325c  ECO sign-off         0.237     0.00      0.075      0                      0    (59.8%)
R11  Parity revision, record  2c7627e  ECO sign-off, PASS   0.237     0.00      0.075      0                      0    (59.8%)
R12  Parity patch, gate list  c6812fb  ECO, checks in part   0.040     0.00      0.075      0                      0    (59.6%)
R13  Both revisions           5548b83  base sign-off, PASS   0.131     0.00      0.075      0                      0    (59.6%)
R13  Both revisions           5548b83  ECO sign-off, PASS    0.040     0.00      0.075      0                      0    (59.6%)
R14  Release 1.0              580b9dd  base release, PASS    0.131     0.00      0.075      0                      0    (59.6%)
R14  Release 1.0              580b9dd  ECO release, PASS     0.040     0.00      0.075      0                      0    (59.6%)
R15  Timing closed for fill   1aaccc5  base sign-off, PASS   0.623     0.00      0.038      0                      0    (60.0%)
R15  Timing closed for fill   1aaccc5  ECO sign-off, PASS    0.576     0.00      0.038      0                      0    (60.1%)
R16  Release 1.1              fe71d15  base release, PASS    0.623     0.00      0.038      0                      0    (60.0%)
R16  Release 1.1              fe71d15  ECO release, PASS     0.576     0.00      0.038      0                      0    (60.1%)
R17  Release 1.0 rebuilt      580b9dd  base release, PASS    0.131     0.00      0.075      0                      0    (59.6%)
R17  Release 1.0 rebuilt      580b9dd  ECO release, PASS     0.040     0.00      0.075      0                      0    (59.6%)
R18  Spare cells              266b0bf  base, some checks     0.594     0.00      0.047      0                      0    .
R18  Spare cells              266b0bf  ECO, some checks      0.523     0.00      0.047      0                      0    .
R19  Route with held layers   b23bf29  ECO, some checks      0.512     0.00      0.038      .                      0    .
R20  Monitor revision         b23bf29  monitor sign-off      0.240     0.00      0.043      .                      0    .
R20  Monitor revision         94eb16e  monitor sign-off      0.523     0.00      0.047      .                      0    .
R21  Three revisions          3f6a9c4  base sign-off, PASS   0.594     0.00      0.047      0                      0    (60.9%)
R21  Three revisions          3f6a9c4  ECO sign-off, PASS    0.523     0.00      0.047      0                      0    (60.9%)
R21  Three revisions          3f6a9c4  monitor, PASS         0.523     0.00      0.047      0                      0    (60.9%)
R22  Release 1.2              5e51f75  base release, PASS    0.594     0.00      0.047      0                      0    (60.9%)
R22  Release 1.2              5e51f75  ECO release, PASS     0.523     0.00      0.047      0                      0    (60.9%)
R22  Release 1.2              5e51f75  monitor, PASS         0.523     0.00      0.047      0                      0    (60.9%)
R23  Release 1.1 rebuilt      fe71d15  base release, PASS    0.623     0.00      0.038      0                      0    (60.0%)
R23  Release 1.1 rebuilt      fe71d15  ECO release, PASS     0.576     0.00      0.038      0                      0    (60.1%)
R24  Mutant draws before      9e28bc3  mutant check only     .         .         .          .                      .    .
R25  Release 1.2 checks       998e26e  monitor hold round    0.523     0.00      0.047      .                      0    .
R26  Mutant draws after       bbbd666  mutant check only     .         .         .          .                      .    .
R27  Release 1.2.1            bbbd666  base release, PASS    0.594     0.00      0.047      0                      0    (60.9%)
R27  Release 1.2.1            bbbd666  ECO release, PASS     0.523     0.00      0.047      0                      0    (60.9%)
R27  Release 1.2.1            bbbd666  monitor, PASS         0.523     0.00      0.047      0                      0    (60.9%)
R28  Bench at any period      note 6   bench, six periods    .         .         .          .                      .    .
R29  Grade feasibility        433cf40  grade, trial tree     0.031     0.00      0.095      .                      .    1,384,416 (61%)
R29  Grade feasibility        433cf40  grade, global route   -0.240    -3.51     0.00       0                      .    1,384,416 (61%)
R29  Grade feasibility        433cf40  grade, trial route    0.160     0.00      0.044      0                      0    1,394,315 (61%)
R30  Mutant draws, R28 bench  d1e54f1  mutant check only     .         .         .          .                      .    .
R31  Release 1.2.2            d1e54f1  base release, PASS    0.594     0.00      0.047      0                      0    (60.9%)
R31  Release 1.2.2            d1e54f1  ECO release, PASS     0.523     0.00      0.047      0                      0    (60.9%)
R31  Release 1.2.2            d1e54f1  monitor, PASS         0.523     0.00      0.047      0                      0    (60.9%)
R32  Grade build              74723a3  grade, tree           0.284     0.00      0.070      .                      .    1,392,862 (61%)
R32  Grade build              74723a3  grade, global route   0.097     0.00      0.066      0                      .    1,392,862 (61%)
R32  Grade build              74723a3  grade signoff, PASS   0.412     0.00      0.033      0                      0    1,393,207 (61.3%)
R33  Release 1.3              5604467  base release, PASS    0.594     0.00      0.047      0                      0    (60.9%)
R33  Release 1.3              5604467  ECO release, PASS     0.523     0.00      0.047      0                      0    (60.9%)
R33  Release 1.3              5604467  monitor, PASS         0.523     0.00      0.047      0                      0    (60.9%)
R33  Release 1.3              5604467  grade release, PASS   0.412     0.00      0.033      0                      0    1,393,207 (61.3%)
R34  Test mode exception      6c97b8d  base, scratch ECO      0.111     0.00      0.074      .                      0    .
R34  Test mode exception      6c97b8d  grade, scratch ECO     0.080     0.00      0.053      .                      0    .
R35  Tall floorplan trials    e568626  tall, trial 1 route    -1.415    .         .          0                      .    .
R35  Tall floorplan trials    ccd802a  tall, trial 6 tree     0.906     0.00      0.086      .                      .    .
R35  Tall floorplan trials    ccd802a  tall, trial 6 route    0.156     0.00      0.028      0                      .    .
R36  Tall build               ccd802a  tall signoff, PASS     1.068     0.00      0.049      0                      0    645,805 (61.2%)
R37  Release 1.4              8435243  base release, PASS     0.594     0.00      0.047      0                      0    (60.9%)
R37  Release 1.4              8435243  ECO release, PASS      0.523     0.00      0.047      0                      0    (60.9%)
R37  Release 1.4              8435243  monitor, PASS          0.523     0.00      0.047      0                      0    (60.9%)
R37  Release 1.4              8435243  grade release, PASS    0.412     0.00      0.033      0                      0    1,393,207 (61.3%)
R37  Release 1.4              8435243  tall release, PASS     1.068     0.00      0.049      0                      0    645,805 (61.2%)
R38  2k model and bench       a18a56c  2k, bench check        .         .         .          .                      .    .
R39  2k floorplan trials      6a57f8b  2k, trial 1 route      -0.106    .         0.005      0                      .    .
R39  2k floorplan trials      6a57f8b  2k, trial 2 tree       0.086     0.00      0.094      .                      .    .
R39  2k floorplan trials      6a57f8b  2k, trial 2 route      0.085     0.00      0.057      0                      .    .
R40  2k build                 a18a56c  2k, lead 0.4, PASS     0.132     0.00      0.053      0                      0    645,965 (58.5%)
R40  2k build                 8e58b33  2k signoff, PASS       0.095     0.00      0.050      0                      0    645,970 (58.5%)
R41  Release 1.5              0600b06  base release, PASS     0.594     0.00      0.047      0                      0    (60.9%)
R41  Release 1.5              0600b06  ECO release, PASS      0.523     0.00      0.047      0                      0    (60.9%)
R41  Release 1.5              0600b06  monitor, PASS          0.523     0.00      0.047      0                      0    (60.9%)
R41  Release 1.5              0600b06  grade release, PASS    0.412     0.00      0.033      0                      0    1,393,207 (61.3%)
R41  Release 1.5              0600b06  tall release, PASS     1.068     0.00      0.049      0                      0    645,805 (61.2%)
R41  Release 1.5              0600b06  2k release, PASS       0.095     0.00      0.050      0                      0    645,970 (58.5%)
===  =======================  =======  ===================  ========  ========  =========  =====================  ===  =================

Note 1: R1 ran the RTL as first written, before the changes of commit
6e19bbb, which were not committed on their own, with the constraints of
commit 7b4f21c. Its figures are those of its repaired placement timed again
with the constraints of commit 43e2259.

Note 2: the trial global route reads the constraints with the tree built and
clocks propagated from commit 59d59df on. R2's figures there were taken with
that change applied by hand to the same database.

Note 3: R5 ran commit 0902524 with a placement region for the stash added
by hand. The change was not kept.

Note 4: R19 routed the parity patch on the layout of R15 with the scripts of
commit b23bf29. The first row of R20 ran those scripts on the development
build of R18 (its record, section 2), and the second the files of commit
94eb16e on the layouts of R18.

Note 5: R24, R26 and R30 ran the sign-off command's mutant check alone, in
30 draws each. R25's row is the monitor change made again on a scratch copy of
release 1.2's parity layout with the hold target of its new paths raised to
0.25 ns (its record, section 3). The released layouts were not changed.

Note 6: R28 ran the sign-off command's ``design`` and ``bench`` checks alone,
at six periods of ``clk``, on the bench of commit ab4be08 and on the changed
bench that is committed with its record.

Note 7: R29's rows are the 156.25 MHz grade at a 6.4 ns period, with the
monitor revision's function and no RTL change. The trial-tree row is the
worst class of the functional constraints with the fill allowance, the
global-route row the flow's own report, and the trial-route row the
sign-off command's slack check. The record lists what was not run, and no
row of R29 is a sign-off of the grade.

Note 8: R32's rows are the grade built whole at 6.4 ns. The tree and
global-route rows are the worst class of the functional constraints with the
fill allowance (``make grade-classes``), and the last row the sign-off
command's slack check of the routed layout, which passed as a whole.

Note 9: R34's rows are the timing ECO of scratch copies of the base layout and
of the grade with the ``test_mode`` exception in their layout constraints, on
the layout tool's extraction with the fill allowance; neither is a released
layout (its record, section 2).

Note 10: R35's rows are the tall derivative's worst class of the functional
constraints with the fill allowance (``make tall-classes``): trial 1 at the
global route, and trial 6, the derivative's layout, with the planned tree and
at the global route. R36's row is the sign-off command's check of the routed
layout, which passed as a whole with the kit's extra DRC rules.

Note 11: R39's rows are the 2,048-binding derivative's worst class of the
functional constraints with the fill allowance (``make 2k-classes``): trial 1
(the base's 0.2 ns macro lead) at the global route, and trial 2, the
derivative's layout with the 0.4 ns lead, with the planned tree and at the
global route.

Note 12: R38's row is the sign-off command's design, bench, coverage and
mutant checks of the derivative's copy. R40's rows are the sign-off
command's checks of the routed derivative, with the 0.4 ns macro lead of
R39 and with the 0.35 ns lead that the derivative keeps; both passed as a
whole with the kit's extra DRC rules.
