=================================================================
R38 2,048-binding derivative: model, case generator and testbench
=================================================================

1. Run
======

R38 ran the derivative's model, case generator and testbench (``ipsg_2k``,
specification, section 20) on the files of commit a18a56c: the RTL patch on
the monitor revision's copy, the model and case generator patch, the
testbench patch and the cases in ``tests/cases/ipsg_2k``. The targets and
their times were ``make 2k-cases`` (35 s), ``2k-cases-256`` (27 s),
``2k-ranks-bad`` (2 s), ``2k-usable-load`` (24 s, 400 fills a size) and
``2k-function`` (2 minutes on 4 threads).

2. Model and case generator
===========================

At 256 buckets the patched generator writes the monitor revision's 24 case
files byte for byte, so the patch leaves the released function alone; with
another seed the same comparison fails. At 512 buckets it checks the hashes
before it writes a case::

   hash ranks over GF(2) of 30 inputs: h0 9, h1 9, pair 18 (needed 9, 9, 18)
   loading of 2048 random port and /24 pairs: fullest bucket h0 11, h1 11 (bar 16), empty buckets h0 5, h1 5 (bar 24), fullest candidate pair 2 (bar 4)
   loading of 2048 pairs of 52 ports and 40 consecutive /24s: fullest bucket h0 7, h1 8 (bar 16), empty buckets h0 192, h1 184 (no bar), fullest candidate pair 1 (bar 4)

With h0's ninth row replaced by the sum of the other eight, the generator
stops before it writes a case (``make 2k-ranks-bad``)::

   dependent row: hash check FAIL: h0 has rank 8, short of 9
   dependent row: hash check FAIL: the pair has rank 17, short of 18
   dependent row: hash check FAIL: h0 leaves 256 buckets empty under the random port and /24 pairs

The usable load, the load at the first refused insert over 400 random fills
with 11 stash entries, is listed below. The plan's estimate was 82.8% and
78.7% (design review, finding 46).

::

   usable load at 1024 entries, STASH_DEPTH 11, 400 fills: median 79.6%, 10th percentile 76.3%, 90th percentile 82.2%, lowest 70.5%, highest 85.8%
   usable load at 2048 entries, STASH_DEPTH 11, 400 fills: median 76.9%, 10th percentile 74.3%, 90th percentile 79.3%, lowest 71.9%, highest 82.3%

3. Cases
========

The sign-off command allows twelve testbench runs and the monitor revision's
testbench holds twelve (design review, finding 47), so each of the
derivative's cases follows the steps of a released run, written at 512
buckets. The runs that carry them are listed below with the generator's
summary.

::

   workload     8885 steps   5641 keys  ... INSERTED 1615, STASHED 27 ... (1536 bindings held, 94 moves in 96 steps)
   capacity     8810 steps   6145 keys  ... FULL 4, INSERTED 1635, STASHED 35 ... (first refusal at 1626 bindings, 79.4% of 2048)

- ``workload``: after the released steps the table is emptied by deletes,
  filled with random bindings to 70% (1,536 bindings), and 96 inserts then
  move entries at that load, each with lookups of the entries in motion,
  while keys arrive at full rate. The first version of this case filled on
  top of the released steps' region, whose entries kept the stash full, and
  made no move in its last 96 steps; it was changed before the run.
- ``capacity``: port 7 in 10.20.30.0/24 gets four bindings inserted and
  eleven stashed, and the next is refused with FULL (design review,
  finding 41); then a core reset and random inserts to the first refusal.
- ``review``: keys whose two candidate buckets differ only in bit 8,
  inserted and moved once from each way.
- ``core_reset``: bucket 511 of every way written and gone after a core
  reset, with a READ_WAY raised in the first cycle after it.
- ``near_miss``: buckets 0x000, 0x0FF, 0x100 and 0x1FF of every way written
  raw and read back, COMMAND bit 16 read back, and READ_STASH ignoring bit 16.
- ``fail_closed``: PARITY_STATUS reads 0xD2C for a failure at way 1 bucket 300,
  the raw write of bucket 300 repairs it and leaves bucket 44 alone, and
  0xFFF for way 3 bucket 511 (finding 43).

4. Testbench
============

The testbench patch sets the table clear to 512 cycles in both bench files
and checks PARAMS (4 ways, 512 buckets, bit 6); the rest is driven by the
cases. ``make 2k-function``::

   PASS  bench        16 of 16 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 126 s
           note: survivor 91 (control): ipsg_engine.sv:637: u_engine.cmd_done is never reset
   figures: bench_latency_cycles=5 bench_lookups_per_16_cycles=15

Lines are covered to 100% (711 of 711) and branches to 99.6% (252 of 253);
the branch left is the engine's count above 15, which 11 stash entries cannot
reach. The mutant check caught 30 of 30 and 19 of 20; the survivor is the
released configurations' (R26). Before the workload case was changed, the
derivative's testbench was seen to fail on the released RTL, at PARAMS and at
the clear ending on cycle 259, and to catch each of four faults put into
scratch copies of the derivative's RTL (PARITY_STATUS bit 11 tied to 0,
COMMAND bit 16 ignored, bucket bit 8 dropped from the move target, the clear
stopping at bucket 255); those runs were not repeated with the final cases,
and the twelve runs in the simulator were not repeated either.

5. Not run, and weaknesses
==========================

The released configurations' testbench and cases are locked, so the pair
limit of finding 41 runs on the derivative only. The empty-bucket bar holds
for random keys only. A structured address plan fills far less (finding 49,
from a scratch run of the model, not a committed target). Gate-level
simulation of the derivative's netlists is part of its sign-off (R40).
