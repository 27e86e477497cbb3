==========================================
R28 Bench at any core period
==========================================

1. Run
======

The bench takes the period of ``clk`` from the design description and keeps
``reg_clk`` at 20 ns. R28 ran the bench of each revision (sign-off's checks
``design`` and ``bench``) at 7.14, 6.4, 7.0, 6.67, 6.25 and 6.0 ns with
``make bench-periods``, each period in its own copy of the sources in which
only the period of ``clk`` in ``design.json`` differs, three benches side by
side at 2 threads each. It ran once on the bench of release 1.2.1 (the
files of commit ab4be08) and once on the bench as changed below. Nothing of
the RTL, the constraints or the layouts changed.

2. Failures and their causes
============================

On the bench of release 1.2.1, two runs failed, in every revision that has
them. Both were faults of the bench. The design's edges were the same at
every period.

The release trial of ``reg_reset`` repeats a read one common period of both
clocks after ``reg_rst_n`` is released, so that the repeat sees the same
edges. It assumed that period outlasts the first read. That holds at
7.14 ns (7,140 ns) and 6.67 ns (13,340 ns), but not at 7.0, 6.4, 6.25 or
6.0 ns (140, 160, 100 and 60 ns), where the first read alone takes nine
edges of ``reg_clk``. The trial found the instant already past, as below at
6.4 ns. The acknowledge edges themselves agreed.

::

    CHECK FAIL cycle 15248 (97588000) step 326: reg_clk fell at 97587.900 ns, not at the repeat 97507.900 ns
    register release (test_mode 0): reg_ack at edge 9 after the release, 9 for the idle port

The monitor run failed at 6.4 ns alone, on two of its twelve CONTROL writes
in traffic.

::

    CHECK FAIL cycle 12150 (77763000) step 207: MONITOR 1 over 0: deny verdicts sampled at edges 12117 and 12118 show 0 and 0, expected 0 and 1 (c = 12112)
    CHECK FAIL cycle 12475 (79843000) step 212: MONITOR 0 over 1: deny verdicts sampled at edges 12442 and 12443 show 1 and 1, expected 1 and 0 (c = 12437)

Edge R + 1 of those two writes, at 77,516.8 and 79,596.8 ns, falls exactly on
rising edges 12,112 and 12,437 of ``clk``. The other ten writes, whose R + 1
lies 800 to 5,600 ps after an edge of ``clk``, passed at c + 6. The bench
took c from ``lookup.cycle`` in a process on ``reg_clk``, while the verdict
checker increments it in a process on ``clk``. At that common instant the
simulator ran the ``reg_clk`` process first, so the bench counted that
edge as c. A scratch trace of the first write, with probes inside the design
that are not part of the project, shows the design taking the level one edge
later.

::

    77516.800  rising edge of reg_clk (R + 1) and rising edge 12112 of clk
    77516.801  request_level 1, request synchronizer stage1 still 0, bench's c = 12112
    77523.200  edge 12113: stage1 takes 1
    77548.800  edge 12117: CONTROL takes 1, that is c + 4 with c = 12113
    77561.600  edge 12119: the first deny verdict with permit 1 is sampled, c + 6

The request synchronizer's first flop is clocked by ``clk`` directly, with no
clock gate in the path, so in a simulation with no delays it takes the level
from before that instant. The design's switch edge is w = c + 4 with c
the first edge of ``clk`` strictly after R + 1, at 6.4 ns as at 7.14 ns. At
7.14 ns rising edges of both clocks meet only every 7,140 ns, and none of the
twelve R + 1 instants of the monitor run fell on one (the nearest was 40 ps
after an edge), so the race never showed. At 7.0, 6.25 and 6.0 ns the start
offset of that run (6.8 ns) lets no rising edges meet. The counter reads of
``reg_reset`` took their c the same way, and the collide step its first
edge. They did not fail, because in their runs rising edges of both clocks
meet rarely (every 7,140 ns at 7.14 ns, every 13,340 ns at 6.67 ns) or never,
and the collide step's bounds leave room for either count.

The new start offsets then exposed a third race of the same kind, at 6.0 ns
in the monitor run: a core reset asserted 1 ns after a falling edge of
``reg_clk`` fell on a falling edge of ``clk``, where the verdict checker
samples, and the checker saw the reset before the design's outputs had
fallen.

::

    CHECK FAIL cycle 21940 (131643000) step 280: verdict_valid is not low during the core reset

3. Fix
======

The testbench counts every edge from the time and the two periods, never
from the order of processes at one instant. An edge of ``clk`` at the
same instant as R + 1 is not c, as the design's flops have it, and the
interface now states this rule (section 5.2). The changes, all in the bench:

- The clocks start from an offset that the seed sets on the grid of the two
  periods' highest common factor: rising edges that meet, a rising edge of
  ``reg_clk`` on a falling edge of ``clk``, 1 ps after or before a rising
  edge, or between. The periods are those of the design description in
  every run. Every run checks that each clock edge falls where the
  arithmetic puts it, and that the verdict checker's count agrees.
- The release trial repeats its read at the first whole number of common
  periods after the first read has ended, and places each release so that
  the request level rises on an edge of ``clk``, one grid step from one, or
  at another phase.
- The counter reads, the release trials and the monitor run's CONTROL writes
  wait for the falling edge of ``reg_clk`` that gives R + 1 its phase: every
  third trial on a rising edge of ``clk``, every third one grid step before
  or after one by turns, and the rest at eighths of the period. Each checks ``reg_ack`` at the edge
  that the two periods give (section 5.2), and each fails when its run's
  offset allows meeting edges and none of its trials met one.
- The monitor run counts a verdict sampled at the instant ``reg_req`` rises
  as before the request, and one sampled at the instant ``reg_ack`` rises as
  after the acknowledge. The collide step counts its landing bounds the same
  strict way and its window of denies on every cycle the wide way.
- A core reset that would assert at the instant of a falling edge of ``clk``
  is moved 1 ps later, so that the checker's sample there comes before it.

The new check of the clock edges also found that in Verilator 5.046 a cast of
an expression holding ``$realtime`` takes whole nanoseconds, so the bench
takes the time through a variable.

4. Results
==========

The bench's results before and after the changes are listed below. Each
cell is one sign-off run of checks ``design`` and ``bench``, with the failing
runs named.

=========  ==========================  ==========================  ==================================
Period     Base (10 runs),             Parity (11 runs),           Monitor (12 runs),
           before, after               before, after               before, after
=========  ==========================  ==========================  ==================================
7.14 ns    PASS, PASS                  PASS, PASS                  PASS, PASS
6.4 ns     FAIL ``reg_reset``, PASS    FAIL ``reg_reset``, PASS    FAIL ``reg_reset`` and
                                                                   ``monitor``, PASS
7.0 ns     FAIL ``reg_reset``, PASS    FAIL ``reg_reset``, PASS    FAIL ``reg_reset``, PASS
6.67 ns    PASS, PASS                  PASS, PASS                  PASS, PASS
6.25 ns    FAIL ``reg_reset``, PASS    FAIL ``reg_reset``, PASS    FAIL ``reg_reset``, PASS
6.0 ns     FAIL ``reg_reset``, PASS    FAIL ``reg_reset``, PASS    FAIL ``reg_reset``, PASS
=========  ==========================  ==========================  ==================================

``make bench-periods`` took 192 s before and 200 s after. After the changes,
the 52 counter reads of ``reg_reset`` had R + 1 on a rising edge of ``clk`` 20
to 25 times a run, and the CONTROL writes of the monitor run 4 to 6 times,
3 or 4 of them changes, at each of the six periods. ``reg_ack`` rose at edge
9 or 10 after the release at 7.14 ns and at edge 9 at 6.4 ns, as section 5.2
of the interface gives. The ``reg_reset`` run now simulates 333 us at 7.14 ns
against 183 us before, and the ten runs of the base revision took 2.9 s of
simulation in ``make function``.

The figures of the function checks at 7.14 ns (``make function``,
``make eco-function`` and ``make monitor-function``, one at a time) are
listed below.

=========  ========  ========  =============  ===================
Revision   Lines     Branches  Mutants, all   Mutants, control
=========  ========  ========  =============  ===================
Base       100%      99.58%    30 of 30       19 of 20
Parity     100%      99.60%    30 of 30       19 of 20
Monitor    100%      99.60%    30 of 30       19 of 20
=========  ========  ========  =============  ===================

The one branch left is the engine's move count above 15, and the control
survivor is ``u_engine.cmd_done`` without reset, both as in R26. The
monitor revision's figure is 252 of 253 branches, 99.605%, which R26 and R27
gave as 99.61%.

The checks were seen to fail on bad inputs. ``make bench-periods-bad`` runs
the base bench at 7.14 and 6.4 ns with the release trial of release 1.2.1
put back, and it failed at 6.4 ns alone ("reg_clk fell at 97622.000 ns, not
at the repeat 97542.000 ns"). A scratch copy that counts an edge of ``clk``
at the instant of R + 1 as after it failed the ``reg_reset`` run of every
revision and the monitor run at 7.14, 6.4 and 6.0 ns. The fault of the
monitor configuration, MONITOR taken at the key's acceptance, is still caught
by the monitor run (sign-off check ``faults``). ``make eco``, ``make monitor``
and ``make cases-check`` passed with the regenerated patches. Twelve more
periods from 6.05 to 7.1 ns passed in all three revisions (36 benches,
355 s).

5. Not run or checked
=====================

- The netlist simulations of the sign-off command (``gatesim``), which repeat
  the runs on the synthesized and final netlists, were not run with the new
  bench, and neither were ``make ci`` nor a full sign-off.
- The bench simulates with no delays. The silicon window of one more edge at
  each crossing (interface, section 5.2) follows from the synchronizers and is
  not exercised.
- The periods between the ones listed were not run, and periods whose common
  period with ``reg_clk`` exceeds 100 us fail the release trial by design.
- A register-port reset that a case asserts 30, 70 or 250 ns after a request
  falls on a rising edge of ``reg_clk`` at every period. That instant lies
  within one clock, does not move with the period of ``clk``, and was not
  examined here.
