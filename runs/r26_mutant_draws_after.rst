==========================================
R26 Mutant draws after the bench changes
==========================================

1. Bench changes
================

Each survivor of R24 was read, its effect at the ports worked out, and a
case, a check or a phase added to an existing run where one could show it.
The bench keeps its ten runs (eleven and twelve with the revisions' own
runs), and no run, case, comparison, assertion or watchdog was removed or
loosened. The changes are those of commits 309c7e3 (the monitor switch at
its edge), 487905a (datapath and control) and bbbd666 (resets, test mode,
synchronizers and clock gates), whose messages list what each adds. In
short:

- Every run checks the clk edge at which ``key_ready`` first rises after
  ``rst_n`` (259, or 257 in test mode) and the engine slot's phase after
  each clear.
- ``core_reset`` gains a phase with ``test_mode`` high and ``scan_en`` low,
  driven as the tester does, and groups that leave one operand word
  unwritten across a core reset.
- ``reg_reset`` gains release trials that raise a request as ``reg_rst_n``
  is released, in both modes, a read of every deny counter in a stream of
  its own denies, and a read-back check after a later command.
- ``counters``, ``capacity``, ``parity``, ``near_miss`` and ``stash_rank``
  gain cases for a counter clear, the victim pointer after FULL, the
  read-back registers after every command, an exact PARITY_SEEN in every
  STATUS read, entries of a port one bit away, buckets one address bit
  away, and stash ranks against long prefixes and the in-flight register.
- The monitor run checks the first changed verdict at edge c + 6 of each
  CONTROL write, and a deliberate fault that takes MONITOR at the key's
  acceptance makes it fail.

The interface document gained the edges that the new checks use. The
reference model now also sets PARITY_SEEN when READ_WAY reads a bad word,
as the specification states, and the generator no longer masks PARITY_SEEN
in STATUS reads after a bad word, which had hidden the STATUS address
mutant.

The bench runs take 4.4 s of simulation for the base revision's ten runs.
Coverage is 100% of lines in each revision and 99.58% (base), 99.60%
(parity) and 99.61% (monitor) of branches, against 99.16% (base) and 99.21%
(monitor) before, since the test-mode phase reaches the reset synchronizers'
bypass. The branch left is the engine's move count above 15, which no
insertion reaches.

2. Draws
========

``make mutant-draws`` ran the 30 draws of R24 again on commit bbbd666, two
side by side at 4 threads each, in 28.7 minutes, beside the release run
R27. The caught counts before (R24) and after are listed below.

=========  ========  ==============  ==============  =================
Revision   Draw      All, before     Control,        Survivors after
                     and after       before, after
=========  ========  ==============  ==============  =================
base       sign-off  30 to 30        19 to 19        1
base       seed 1    28 to 29        18 to 20        1
base       seed 2    24 to 28        17 to 18        4
base       seed 3    30 to 30        20 to 20        0
base       seed 4    29 to 29        19 to 20        1
base       seed 5    29 to 29        20 to 20        1
base       seed 6    28 to 29        19 to 20        1
base       seed 7    28 to 30        17 to 20        0
base       seed 8    29 to 30        19 to 20        0
base       seed 9    29 to 29        18 to 19        2
parity     sign-off  30 to 30        19 to 19        1
parity     seed 1    28 to 29        18 to 20        1
parity     seed 2    24 to 28        17 to 18        4
parity     seed 3    30 to 30        20 to 20        0
parity     seed 4    28 to 29        20 to 20        1
parity     seed 5    29 to 29        20 to 20        1
parity     seed 6    28 to 29        19 to 20        1
parity     seed 7    28 to 30        17 to 20        0
parity     seed 8    29 to 30        19 to 20        0
parity     seed 9    29 to 29        18 to 19        2
monitor    sign-off  30 to 30        19 to 19        1
monitor    seed 1    29 to 29        18 to 20        1
monitor    seed 2    24 to 28        17 to 18        4
monitor    seed 3    30 to 30        20 to 20        0
monitor    seed 4    29 to 29        20 to 20        1
monitor    seed 5    29 to 29        20 to 20        1
monitor    seed 6    28 to 29        19 to 20        1
monitor    seed 7    28 to 30        18 to 20        0
monitor    seed 8    29 to 30        19 to 20        0
monitor    seed 9    29 to 29        18 to 19        2
=========  ========  ==============  ==============  =================

Every draw now meets both bars of the sign-off command (26 of 30 and 14 of
20), seed 2 of each revision with 28 and 18. The 33 survivors are 11
distinct changes, each of them listed with its evidence in section 3.
``u_engine.drain_index[1]`` stuck at 1 was proved equivalent in all three
revisions this time, where it had survived in R24.

3. Survivors
============

Every survivor of R24 is listed below with the test that now catches it or
the evidence that no test at the ports can tell it apart within the bench's
time. Each catch was seen in the mutant check of its draw, or in the draw's
mutated design run against the new bench with that mutant selected.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor (draws)
     - Caught by, or evidence
   * - ``counter_clear`` stuck at 1 in counter 24's clear (B1 P1)
     - ``counters``: each port's count read, two denies, read again
   * - ``macro_prefix``, ``~prefix[3]`` stuck at 1 (B2 P2 M2)
     - ``stash_rank``: a stash entry of prefix code 9 to 15 tied with a
       /32 entry of way 0, for every stash index
   * - ``winner``, stash entry against the in-flight register (B2 P2 M2)
     - ``stash_rank``: members of an eight-move insert in flight beside a
       wide stash entry, keys streaming
   * - ``any_free_entry`` stuck at 1 (B4)
     - ``capacity``: two inserts after FULL, READ_WAY of all four places
   * - ``read_back_load``, READ_STASH compare stuck at 1 (B6 P6 M6)
     - ``capacity`` and ``reg_reset``: read-back registers read after
       every command
   * - ``access_addr[4]`` stuck at 1 in the STATUS compare (B7 P7 M7)
     - ``parity``: PARITY_SEEN checked exactly, bit 16 written to the
       addresses one bit from STATUS
   * - Entry-port compare stuck at 1, way 2 (B7 P7 M7) and way 0 (B9 P9 M9)
     - ``near_miss``: entries of a port one bit away in the bucket a key
       reads
   * - Way 1 address bit 2 stuck at 1 (P4)
     - ``near_miss``: the eight buckets one address bit from a base bucket
   * - ``u_reg_reset.rst_in_n`` stuck at 0 in the test bypass (B1 P1 M1)
     - ``core_reset`` test-mode phase: no ``reg_ack``
   * - ``test_mode`` stuck at 1, stuck at 0 or inverted at either reset
       synchronizer (B2 P2 M2, B6 P6 M6, B8 P8 M8)
     - ``key_ready``'s first edge in every run, the test-mode phase, and
       the release trials of ``reg_reset``
   * - ``u_core_reset.stage1`` stuck at 1 (B7 P7 M7)
     - ``key_ready`` rises at edge 258, not 259, in every run
   * - ``slot_count`` without reset (B1 P1 M1)
     - The slot-phase check after each clear
   * - ``u_ack_sync.stage1`` without reset (B2 P2 M2)
     - ``reg_reset`` release trials: the request is taken two edges early
   * - ``operand_written`` without reset (B2 P2 M2)
     - ``core_reset``: operand words left unwritten across a reset
   * - Counter 23's clock gate on an inverted clock (B7 P7 M7)
     - ``reg_reset``: a counter read inside a stream of its own denies
   * - ``cmd_done`` without reset (sign-off's draw, all revisions)
     - Proof: a miter of the engine and the register block with every
       clock and reset modelled as logic, proved equal by induction in
       8 s; the same set-up finds the difference of a caught control
       mutant
   * - ``u_request_sync.stage2`` without reset (B9 P9 M9)
     - Proof as above, at the boundary of the register port, registers,
       engine and counters, in 98 s
   * - ``slot_in_flight_clear`` inverted (B2 P2 M2)
     - Trace: the mutated net differs in 5,946 to 82,401 cycles a run, no
       output and no 128-bit register ever differs
   * - ``after_search_insert`` stuck at 1 (B2 P2 M2)
     - Trace: the mutated term differs in up to 163,547 cycles a run and
       ``slot_stash_write`` in up to 45,330, outputs never
   * - ``drain_index[1]`` stuck at 1 (B7 P7)
     - Trace: differs in up to 141,079 cycles a run, outputs never; every
       delete resets the index before a drain uses it
   * - Way 0 ``read_issued`` loaded on every idle cycle (B9 P9 M9)
     - Trace: differs in up to 151,567 cycles a run, outputs never
   * - Way 2 ``read_issued`` without reset (B2 P2 M2)
     - Trace: the window is reached 33 times in ``core_reset``, outputs
       never differ; the stale data is reloaded before any use
   * - Stash entry 8 or 2 clock gate on an inverted clock (B2 P2 M2,
       B4 P4 M4)
     - Trace: the entry differs after falling edges only, up to 44 times a
       run, outputs never; stash writes fall on the engine's own macro edges
   * - Register capture gate held open (B6 P6 M6)
     - Trace: ``access_*`` differ 105 and 174 times, outputs never. Not
       proved: with ``scan_en`` at 0 the solver found no difference in 19
       steps and was stopped undecided after 30 minutes
   * - Counter 26 bit 30 stuck at 0 (B1 P1 M1) and counter 46 bit 31 stuck
       at 0 in the read multiplexer (B5 P5 M5)
     - Trace: with the counter preset inside the design, it reads
       ``3fffffff`` then ``00000000`` (``7fffffff`` then ``00000000``)
       where the design reads ``40000000`` (``80000000``). At the ports
       that needs 2^30 (2^31) denies, 7.7 s (15.3 s) of the block's time,
       about 7,700 s (15,300 s) of simulation against the bench's 40 s

The traces come from a harness that runs the unchanged bench with the
mutant as the design and an unmutated copy beside it on the same inputs,
compares every output at every edge of both clocks, and counts the cycles
in which the mutated net differs. It reported differences on mutants that
the bench catches. The project's equivalence tool gave no verdict on four
of the traced mutants ("INCONCLUSIVE", after 563 to 1,181 s), and was not
tried on the two proved ones. Those two proofs were run with Yosys and ABC
(a miter, clocks and resets turned into logic, then induction) on
hand-mutated copies of the RTL. The harness and the proof scripts read the
sign-off command's mutated designs or hand-mutated copies, so they were run
once for this record and are not part of the project. The traces cover
only the bench's own stimuli.

The proofs start from all-zero state, and they model the clock-gate cell
as a latch and an AND gate.

4. Weaknesses found
===================

- The generator had masked PARITY_SEEN in STATUS reads once a bad word had
  existed since the last clear, so no test checked that the clear works.
- The explicit counter reads near the end of ``core_reset`` expect counts
  that leave out the denies of the keys streamed beside them, and pass
  because of how the random keys fall. New groups were appended after them
  for that reason.
- The new edge checks (``key_ready``'s first rise, the counter read edge,
  the release trials and the monitor switch) rely on simulation with no
  delays, and the interface states them as such. The silicon edge of the
  monitor switch, one edge later, is not exercised.
- A survivor whose equivalence proof takes about a minute can be proved or
  left standing depending on the machine's load (``drain_index[1]``, R24).
