==========================================
R30 Mutant draws on the bench of R28
==========================================

1. Run
======

``make mutant-draws`` ran the 30 draws of R24 and R26 again, on commit
d1e54f1, whose bench is the one changed in R28 to serve any core period.
The draws ran two side by side at 4 threads each, beside the release run
R31, in 1,718 s (28.6 minutes). A first attempt on commit 6166bcd stopped
at the first parity draw, since the draws' copies left out the folder
``grade/`` that the Makefile includes. Commit d1e54f1 adds it, to the copies
of ``make bench-periods`` too.

2. Results
==========

Every draw meets both of the sign-off command's bars (26 of 30 and 14 of
20), with the counts of R26 in every draw. The counts are listed below,
alike in the three revisions.

=========  ==============  ==================  ===========
Draw       All, of 30      Control, of 20      Survivors
=========  ==============  ==================  ===========
sign-off   30              19                  1
seed 1     29              20                  1
seed 2     28              18                  4
seed 3     30              20                  0
seed 4     29              20                  1
seed 5     29              20                  1
seed 6     29              20                  1
seed 7     30              20                  0
seed 8     30              20                  0
seed 9     29              19                  2
=========  ==============  ==================  ===========

The 33 survivors are the same 11 distinct changes as in R26, each listed
there with its proof or trace: ``u_engine.cmd_done`` and the request
synchronizer's second stage without reset, ``slot_in_flight_clear``
inverted, ``after_search_insert`` stuck at 1, way 0's ``read_issued``
loaded on every idle cycle, way 2's ``read_issued`` without reset, the
clock gates of stash entries 8 and 2 on an inverted clock, the register
capture gate held open, and two counter bits that change an output only
after 2^30 and 2^31 denies. No new survivor appeared.

3. Not run
==========

The traces and proofs of R26 were not run again, because the survivors
and the RTL are unchanged. The draws run at the design description's
period, 7.14 ns, and not at the other periods of R28.
