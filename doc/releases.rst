==========================================
Releases
==========================================

Each release of Arabis-IPSG is the set of its configurations built and signed off
from one commit. The releases are listed below, newest first, each with its
changes against the release before it.

1. Release 1.5
==============

1.1 Changes
-----------

Release 1.5 (commit 0600b06) adds the 2,048-binding derivative,
``ipsg_2k``, with four ways of 512 buckets in eight 512x64 macros, signed
off beside the five released configurations, whose netlists, DEF and GDS
stay release 1.4's. Against release 1.4 (commit 8435243):

- ``make signoff`` builds and signs off ``ipsg_2k`` after the five
  configurations, with its own checks (floorplan and scan targets of its
  outline, macro columns, pins by edge and layer, regions, chains and their
  ends, and placed density; clock; scan shift; four-state; spares; fill),
  and checks the five configurations' files against release 1.4's sums
  (``signoff/release_1_4.sha256``, which adds the tall derivative's files),
  which ``make tall-released-bad`` sees fail on a changed tall DEF.
- The derivative's RTL, testbench, model and case generator are patches in
  ``2k/`` on top of the monitor revision's copy, and its cases are in
  ``tests/cases/ipsg_2k``. The model and generator take the bucket count,
  check the 9-bit hashes' ranks and loading, and give the usable load.
- The synthesis, equivalence and simulator scripts take the macro that the
  design description names, and the layout flow takes the macro master as
  a setting; the released builds are unchanged. The floorplan check gains
  the derivative's arrangement, and ``make handoff`` writes and checks its
  views (integration notes, section 12).
- The wire order step stops on an open net and has cases of its own
  (``make wire-order-bad``); the tall derivative's build keeps its named net.
- CI runs the derivative's case, hash and function checks and its flow
  through the planned tree with the sign-off command's early check.
- The README's power row gives R31's figures for the three 140 MHz
  configurations. Specification section 3.5 gives four places for the
  bindings of one port and /24, not eight.
- Specification section 20, interface section 11, review findings 41 to
  49, records R38 to R41.

1.2 Status at release
---------------------

Release 1.5 rests on commit 0600b06. From a clean clone of that commit,
with an empty build folder and home, ``make signoff`` with the sign-off
command's release bars (run R41, 48.6 minutes) gave SIGNOFF PASS
for the six configurations, and every one of the project's own checks
passed. ``make handoff`` then wrote and checked the views of all six
(144 s). The pending list is empty.

The five earlier configurations are those of release 1.4: their
synthesized netlists and DEF equal R37's byte for byte and their GDS record
by record, the dates aside (15 of 15 files), and their figures are R31's,
R33's and R36's.

The 2,048-binding derivative (specification, section 20) carries the
monitor revision's function at 7.14 ns with 9-bit buckets, new hashes of
rank 9 each and 18 together, a 512-cycle clear, and COMMAND, PARITY_STATUS
and PARAMS widened as the interface document's section 11 lists. Its
testbench passes with 100% of lines and 99.6% of branches covered and 30 of
30 and 19 of 20 mutants caught, at 15 lookups in 16 cycles and a latency of
5 (R38). The model gives a usable load of 76.9% of 2,048 entries, 79.6% of
1,024. Its outline, 2,127.38 x 1,519.56 um, is sized from its netlist at
52% in a 1.4:1 die, with the base arrangement of the taller macros (R39).
The macro read class, 1.27 ns longer than the 256x64's, keeps 0.067 ns at
the placement and 0.078 ns at the global route with the macro clock pins
planned 0.35 ns ahead of their registers. Signed off (R40, R41): setup
0.095 ns, hold 0.050 ns, insertion 2.278 ns and skew 0.488 ns over every
``clk`` sink (2.406 and 0.552 ns with the fill allowance, setup 0.123 ns),
108.50 mW, drop 0.63% on VDD and 0.57% on VSS, 33,800 placed cells, 58.5%
of the core.

1.3 Closed work
---------------

Closed, beyond release 1.4's: the derivative's specification section and
interface section; its model, case generator, cases and testbench as
patches, with the rank check and its failure on a dependent row, the
loading bars, the 256-bucket comparison and the usable load; its RTL patch,
synthesized whole and proved equal; its floorplan, pins and grid derived
from the netlist; the trials at the placement and the global route with the
macro lead; its whole build with the timing ECO, spares at a reach of
150 um, own checks, sign-off (R40, R41) and hand-off views with the abstract
and RTL checks; the release sums of 1.4; the README's power row; the
specification's pair limit; review rows for the plan's findings and those
found while building.

1.4 Open items at release
-------------------------

Open, each with its figure and the run that gave it:

- The items of release 1.4 (section 2.4), unchanged, apart from the wire
  order step: it still names its one net by hand. No rule read from the
  DEF picks out the nets that the sign-off extraction leaves apart; the
  released tall layout's net is joined either way, and finding 37's rule
  flags 31,754 nets that sign-off joins (R40, finding 48). A layout that
  brings such a net fails the parasitics check, which names the net.
- The derivative's least setup, 0.095 ns on the macro read, and its skew
  with the fill allowance, 0.552 ns, are the thinnest margins of any
  configuration, both set by the macro lead (R40). A later capture clock on
  the read registers was not tried.
- The usable load of the model is 2 to 3 points below the plan's (finding
  46), and a structured address plan (52 ports with 40 consecutive /24s)
  was first refused at about half the table in a scratch run of the model,
  not a committed target (finding 49).
- The pair limit runs on the derivative's testbench only, since the
  released testbench and cases are locked (finding 41); the derivative's
  cases follow released runs because the sign-off command allows twelve
  runs (finding 47).
- One compare point of the derivative's register-to-RTL check,
  ``u_engine.write_data[63]``, rests on 20,000 random cycles (R40).
- Before the workload case was changed, the derivative's testbench was seen
  to fail on the released RTL and on four scratch faults; those runs were
  not repeated with the final cases (R38).
- The largest gap between the derivative's timing views and its sign-off
  figures is 0.104 ns (output setup at ``scan_out[0]``, slow corner), inside
  the hand-off check's 0.15 ns, which was derived from the 140 MHz block's
  clock arrival (integration notes, section 3.3).

2. Release 1.4
==============

2.1 Changes
-----------

Release 1.4 (commit 8435243) adds the tall derivative, ``ipsg_tall``, laid
out for a slot 1 wide to 1.4 tall and signed off beside the four released
configurations, whose netlists, DEF and GDS stay release 1.3's. Against
release 1.3 (commit 5604467):

- ``make signoff`` builds and signs off ``ipsg_tall`` after the four
  configurations, with its own checks (floorplan and scan targets of its
  own outline, macro column, pins by edge, chain ends and the placed
  density of the lower band and the logic column; clock; scan shift;
  four-state; spares; fill), and checks the four configurations' files
  against release 1.3's sums (``signoff/release_1_3.sha256``), the grade's
  included.
- The layout flow takes a fixed outline, one macro column at the east
  edge, a fence width at the mouths, the order and ends of the south pin
  groups, a spread register port, and unit guides that hold whole units
  during global placement only. The released layouts take none of them and
  rebuild byte for byte.
- The derivative's layout constraints give ``test_mode`` its mode values by
  an exception and keep the removal checks of ``rst_n`` and ``reg_rst_n``
  that the shift mode times (R34, design review, finding 36). The released
  layouts keep their constraints.
- ``scripts/def_wire_order.py`` writes the paths of named nets in a joined
  order for the sign-off extraction (finding 37).
- ``make handoff`` writes and checks the derivative's views, with an
  abstract check against the base's pins and against its own outline and
  pin edges; the integration notes gain section 11.
- CI runs the derivative's flow through the planned tree with the sign-off
  command's early check (``tall-early``).
- The README is cut to one table of targets, and the release notes and
  older builds moved into this document.
- Specification section 19, review findings 34 to 40, records R34 to R37.

2.2 Status at release
---------------------

Release 1.4 rests on commit 8435243. From a clean clone of that commit,
with an empty build folder and home, ``make signoff`` with the sign-off
command's release bars (run R37, 39.9 minutes) gave SIGNOFF PASS for the
five configurations, and every one of the project's own checks passed.
``make handoff`` then wrote and checked the views of all five (123 s). The
pending list is empty.

The four earlier configurations are those of release 1.3: their
synthesized netlists and DEF equal R33's byte for byte and their GDS record
by record, the dates aside, and their figures are R31's and R33's.

The tall derivative (specification, section 19) carries the monitor
revision's function at 7.14 ns in an outline of 1,292.76 x 1,809.86 um: the
eight macros in one column at the east edge, the logic column west of them
and the lower band below. Six trials at the placement and the global route
(R35) set its pins and regions: the verdict pins west of the key pins, the
counters in the band and the stash in the column, the engine guided into the
column's west part, and rows 2.5 um from the macros. Every class keeps
0.906 ns at the placement and 0.156 ns at the global route. Signed off
(R36, R37): setup 1.068 ns, hold 0.049 ns, insertion 1.933 ns and skew
0.320 ns over every ``clk`` sink (2.017 and 0.351 ns with the fill
allowance, setup 0.362 ns), 85.79 mW, drop 0.90% on VDD and 0.93% on VSS,
33,442 placed cells, 61.2% of the core.

2.3 Closed work
---------------

Closed, beyond release 1.3's: the tall derivative's specification section,
floorplan, pins, grid, layout steps and trials, its whole build with the
timing ECO, spare cells at a reach of 150 um, own checks, sign-off (R36,
R37) and hand-off views with the abstract and RTL checks; the layout
constraints' ``test_mode`` exception with the base's and the grade's
figures before and after (R34); the release sums of 1.3 with the grade's
files; the README's new shape.

2.4 Open items at release
-------------------------

Open, each with its figure and the run that gave it:

- The items of release 1.3 (section 3.4), unchanged, apart from the grade's
  ECO warning on the ``test_mode`` path: its cause is the layout
  constraints, the exception removes it on a scratch copy (R34), and the
  released grade keeps its constraints and the warning.
- The released layouts' constraints still time ``rst_n`` and ``reg_rst_n``
  with no removal check, so their removal margins at the reset
  synchronizers are not repaired, only met at sign-off (finding 36). A
  scratch grade with the ``test_mode`` exception missed it by 0.006 ns
  (R34).
- The wire order step names its one net by hand (finding 37); a layout
  that brings another such net fails sign-off's parasitics check until the
  net is named.
- The derivative's resolve is the class nearest the band at the global
  route, 0.156 ns (R35); its least hold is 0.049 ns at a macro's write data
  and its least removal 0.099 ns in shift (R36).
- The plan's regions (stash in the band, counters in the column) cost 30%
  of wire length and were not kept (R35, finding 39); the floorplan check
  holds densities against a bar of 60%, the global placement's target,
  not a figure derived from routing.
- The derivative's chain-end check allows a chain to end up to 10 um
  farther from its pin than the nearest flop, for the moves of detailed
  placement after stitching (R36: at most 5.2 um).
- The hand-off abstract check's rule for a pin group moved to another edge
  has run only on a hand-edited plan, since the derivative moves no group.
- The trials varied the thread count only between 4 and 8.

3. Release 1.3
==============

3.1 Changes
-----------

Release 1.3 (commit 5604467) adds the 156.25 MHz speed grade, built and
signed off beside the three 140 MHz revisions, which keep the netlists, DEF
and GDS of release 1.2.2. Against release 1.2.2 (commit d1e54f1):

- ``make signoff`` builds and signs off ``ipsg_156`` after the three
  revisions, with its own checks (floorplan and scan targets with the base
  layout's outline, rows, pins, macros and grid, clock, scan shift,
  four-state, spares, fill), and checks the three revisions' files against
  release 1.2.2's sums (``signoff/release_1_2_2.sha256``).
- The layout flow takes steps of a configuration's own after global
  placement and ahead of setup repair, and can end each core chain at its
  scan output pin. The grade uses them to put its read registers beside
  their macro pins, to give drive 2 to every drive-1 cell of a long run or a
  wide fanout, and to end its chains at their pins (specification, section
  18.5, R32). The base layout takes none of them.
- The grade's spare cells use the reach of 133 um derived for 6.4 ns: 92
  clusters (specification, section 18.6).
- ``make handoff`` writes the grade's views, its RTL as written from the
  committed patches, and checks each later revision's abstract against the
  base revision's and the grade's RTL against the patches (integration
  notes, section 10).
- ``make sync-mtbf`` simulates the synchronizers' flop and gives their MTBF
  at both periods (specification, section 18.7).
- Review findings 32 and 33, and ``runs/signoff.csv`` holds the grade's
  recorded figures (R32).

3.2 Status at release
---------------------

Release 1.3 rests on commit 5604467. From a clean clone of that commit,
with an empty build folder and home, ``make signoff`` with the sign-off
command's release bars (run R33) gave SIGNOFF PASS for the four
configurations, the base revision, the fail-closed parity revision, the
monitor revision and the 156.25 MHz speed grade, and every one of the
project's own checks passed: floorplan and scan targets, clock insertion
and skew over every ``clk`` sink, scan shift through the nine chains and
four-state reset simulation for each, the spare checks of the base layout
and the grade, the grid checks of the two later revisions, the mask check
of the monitor revision, the grade's footprint against the base layout,
the fill check of each, and the 140 MHz revisions' netlists, DEF and GDS
against release 1.2.2. ``make handoff`` then wrote and checked the views of
all four. The pending list is empty. The commits after 5604467 hold records
and documents only, and none changes what ``make signoff`` builds.

The three 140 MHz revisions are those of release 1.2.2: their synthesized
netlists and DEF equal R31's byte for byte and their GDS record by record,
the dates aside (``make released-layouts``), and their figures are R31's.

The speed grade (specification, section 18, and Arabis-IPSG 156.25 MHz speed grade, section 1) is
the block at a ``clk`` period of 6.4 ns with the monitor revision's
function, synthesized and laid out whole with no RTL change, in the outline,
pins, macro places and grid of the 140 MHz block. Its layout takes three
steps of its own before routing: read registers beside their macro pins,
drive 2 on every drive-1 cell of a long run or a wide fanout, and scan
chains ending at their pins. These lifted the worst path class at the
placement from 0.031 to 0.284 ns and at the global route from -0.240 to
0.097 ns, and the timing ECO then added 38 cells where R29's trial added
700 (R32). The synchronizers of the register port keep an MTBF of 5.4e10
years at 6.4 ns at the slow corner, from a transistor-level simulation of
their flop (specification, section 18.7).

The base layout carries 1,319 spare cells: 70 clusters that put a spare of
every kind within 150 um of each logic cell, and banks beside the compare
stage, the register read data and the verdict register (specification,
section 16). The monitor revision is a late change made with them on the
parity layout. It adds the CONTROL register, whose MONITOR bit lets every
guarded key through while the deny counters still count the parity
revision's denies (interface, section 9), and it changes only the masks of
Metal2 to Metal4 and Via1 to Via3: no cell is added, removed, resized or
moved, and the layers from Metal5 up are held.

All four configurations keep their timing under the chip's metal fill. The timing
keeps an allowance of 20% more capacitance on every wire: the layout is
closed to it, and the fill check times each configuration with its sign-off
parasitics so raised (specification, section 10.6).

The targets of the specification and the figures of the 140 MHz revisions
in R33, which equal R31's, are listed below.
Timing is at the slow, typical and fast corners with 5% OCV, the
specification's uncertainties and parasitics extracted from the routed
layout. The function figures come from the same runs' bench, coverage and
mutant checks.

=================================  ======================  ======================  ======================  ======
Target                             Specification           Base revision (R33)     Parity revision (R33)   Status
=================================  ======================  ======================  ======================  ======
Setup, func mode                   7.14 ns, 0.2 ns         0.594 ns slow, 2.109    0.523 ns slow, 2.107    met
                                   uncertainty             typical, 2.583 fast     typical, 2.579 fast
Setup, shift mode                  40 ns                   6.337 ns slow           6.337 ns slow           met
Hold, both modes                   0.05 ns uncertainty     0.047 ns (fast)         0.047 ns (fast)         met
Key input / verdict output delay   2.5 ns / 3.6 ns         sdc, constrained,       sdc, constrained,       met
                                                           clocks pass             clocks pass
Register port in / out             9 ns / 8 ns of 20 ns    as above                as above                met
Clock insertion delay              at most 2.7 ns          1.970 ns slow, 0.905    1.970 ns slow, 0.906    met
                                                           fast                    fast
Clock skew                         at most 0.6 ns          0.336 ns slow, 0.183    0.336 ns slow, 0.184    met
                                                           fast                    fast
Fill allowance, 20% more wire      setup, hold and the     setup 0.107 ns, hold    setup 0.033 ns, hold    met
capacitance                        clock limits above      0.079 ns, insertion     0.078 ns, insertion
                                                           2.095 ns, skew 0.404    2.096 ns, skew 0.404
Lookup latency                     at most 7 cycles        5 cycles                5 cycles                met
Throughput                         15 lookups in 16        15.00                   15.00                   met
Starting utilization               52%                     52.0% at the floorplan  same floorplan          met
Die outline                        1.4 wide to 1 tall,     1809.86 x 1292.76 um    same                    met
                                   at most 2,339,715 um2
Placed cells                       about 31,000            32,431, of them 1,319   32,493                  met
                                                           spares
Static IR drop                     at most 3% per rail     VDD 0.48%, VSS 0.46%    VDD 0.48%, VSS 0.46%    met
Signal and power layers            Metal1 to 5; Metal5     routing and grid        same, grid held by the  met
                                   and TopMetal1           checks pass             grid check
DRC and LVS                        clean                   0 and pass              0 and pass              met
Coverage, mutants                  90%, 26 of 30 and       100% lines, 99.6%       100% lines, 99.6%       met
                                   14 of 20                branches; 30 of 30, 19  branches; 30 of 30, 19
                                                           of 20                   of 20
ECO size and disturbance           few dozen gates, 11     .                       51 gates, 11 flops, 0   met
                                   flops, 200 cells moved                          cells moved
=================================  ======================  ======================  ======================  ======

The monitor revision meets the same targets with the parity revision's
figures in every row above but three: setup in shift mode 6.327 ns, 100%
of lines and 99.6% of branches covered with its own bench runs, and its
change, 14 gates and 2 flops, all of them spares, with 0 cells added,
removed, resized or moved and 46 nets routed again (R31, R33). The clock figures
are those of the project's clock check over every sink of ``clk``, macros
included, with the sign-off run's parasitics, and with 20% more wire
capacitance in the fill row. The fill row gives the least slack of both
modes and corners.

The speed grade's targets, which are the 140 MHz block's with a ``clk``
period of 6.4 ns, and its figures in R33 are listed below.

=================================  ======================  ======================  ======
Target                             Specification           Speed grade (R33)       Status
=================================  ======================  ======================  ======
Setup, func mode                   6.4 ns, 0.2 ns          0.412 ns slow, 2.545    met
                                   uncertainty             typical, 2.992 fast
Setup, shift mode                  40 ns                   5.383 ns slow           met
Hold, both modes                   0.05 ns uncertainty     0.033 ns (fast)         met
Key input / verdict output delay   2.5 ns / 3.6 ns         sdc, constrained,       met
                                                           clocks pass
Register port in / out             9 ns / 8 ns of 20 ns    as above                met
Clock insertion delay              at most 2.7 ns          1.961 ns slow, 0.894    met
                                                           fast
Clock skew                         at most 0.6 ns          0.332 ns slow, 0.166    met
                                                           fast
Fill allowance, 20% more wire      setup, hold and the     setup 0.086 ns, hold    met
capacitance                        clock limits above      0.034 ns, insertion
                                                           2.080 ns, skew 0.393
Lookup latency                     at most 7 cycles        5 cycles                met
Throughput                         15 lookups in 16        15.00, 146.5 M          met
                                   cycles                  lookups/s
Die outline                        the 140 MHz block's,    1809.86 x 1292.76 um,   met
                                   at most 2,339,715 um2   pins, macros and grid
                                                           as in the base layout
Utilization of the core            derived, not held       61.3% with macros       .
Placed cells                       at most 62,000          33,267, of them 1,627
                                   synthesized             spares (21,975
                                                           synthesized)
Power of the workload              about 95 mW (plan)      94.51 mW                .
Static IR drop                     at most 3% per rail     VDD 0.55%, VSS 0.49%    met
Signal and power layers            Metal1 to 5; Metal5     routing and grid        met
                                   and TopMetal1           checks pass
DRC and LVS                        clean                   0 and pass              met
Coverage, mutants                  90%, 26 of 30 and       100% lines, 99.6%       met
                                   14 of 20                branches; 30 of 30, 18
                                                           of 20
Synchronizer MTBF at 6.4 ns        given                   5.4e10 years, request   given
                                                           synchronizer, slow
=================================  ======================  ======================  ======

3.3 Closed work
---------------

Closed: the specification with its interface, review and integration
documents, the models of the update protocol, the reference model, the
full-size RTL at a stash depth of 11, the testbench (ten runs, all passing,
and passing on the synthesized and final netlists from random starts) at any
core period from 6.0 to 7.14 ns, with each crossing's edge checked at
coincident and spread phases of the two clocks (R28), its mutant draws with
a test or evidence for every survivor (R24, R26, R30), the
constraints of both modes, synthesis and its equivalence proofs, the
floorplan, pins, power grid and nine scan chains, placement, the spare
cells and their check, the planned clock tree, routing, the timing ECO on
the routed layout, the GDS, the scan shift and four-state simulations, the
sign-off of the three revisions, the parity revision as RTL, model and
testbench patches with a layout ECO of 62 cells written from the RTL change,
the monitor revision as patches on it with a metal-only layout change on
spare cells routed below Metal5 and its switch checked at its edge, with a
deliberate fault that the bench catches, the hold round of that change run
on a real miss (R25), the layout steps' judgement of their own final slack,
the hand-off views of the three revisions with their checks, the
measurement of the chip's fill on releases 1.1 and 1.2 and the timing of
every revision under it, the speed grade's limits, constraints by mode,
sign-off configuration, feasibility study with the review of its plan
(R29), its whole build with its own layout steps, spare reach at 6.4 ns,
own checks and footprint check, its sign-off (R32, R33) and hand-off views
with the abstract and RTL checks, the synchronizers' MTBF at 6.4 ns, and
CI.

3.4 Open items at release
-------------------------

Open, each with its figure and the run that gave it:

- Fill. The block is still handed over unfilled, and the chip's fill flow
  fills it. The allowance of 20% rests on the measured fill of the kit's
  generator at its minimum spacing, grounded and inside the block's outline
  only, on the layouts of release 1.1 (R15) and again of release 1.2 (R25),
  which agree within 0.2 points. It leaves Metal1 to Metal3 and Activ up to
  0.6 points under their minimum of 35%. The fill check raises every wire by
  the same share, while single nets of the worst paths gain up to 85%. The
  177 paths whose data nets together gain more than 20% keep at least
  0.98 ns of slack (R25).
- The parity revision's setup. It keeps 0.523 ns at sign-off against the
  base revision's 0.594 ns, on the same engine capture path, whose nets
  gain coupling from the patch's wires and the moved neighbours beside them
  (R15, run record section 5), and 0.033 ns with the fill allowance (R31,
  R33).
- The layout steps' own timing. The parity and monitor layout steps end at
  -0.016 ns of slow setup on the layout tool's extraction with the
  allowance, where the fill check reads 0.033 ns on sign-off's parasitics.
  The gap is the extraction (R25). The steps print it as a warning, and stop
  only below -0.05 ns or on a negative hold figure (R27, R31, R33).
- Metal5 in the parity revision. No wire of the patch uses Metal5, and the
  grid is unchanged on every layer, but the router moves the Metal5 and Via4
  wires of existing signal nets beside the new cells, so Metal5 and Via4 are
  held by the project's grid check and not by the sign-off command's frozen
  layers. The held-layer route of the monitor revision kept them exactly on
  the parity change too (R19), but its route without timing ran two status
  nets three times longer and broke the slew and load limits, so the parity
  revision keeps its own route.
- The stash. Placement spreads the stash's 1,835 flops from (10, 45) to
  (1160, 529) um, centred west of the key pipeline, not in the planned
  northeast of the lower band, and its worst path keeps about 1 ns of setup
  at sign-off. A placement region for it (R5) made timing and the channel
  mouths worse, so it stays where it is (specification, section 10.2).
- Mutants. Eleven distinct mutants survive in the 30 draws of R26, and the
  same eleven in those of R30 on the bench of R28, each
  with evidence that no test at the ports tells it apart in the bench's
  time: two proved equivalent (``u_engine.cmd_done`` and the request
  synchronizer's second stage without reset), two counter bits that change
  an output only after 2^30 and 2^31 denies, and seven whose net differs
  in traces of every bench run while no output ever does. The register
  capture gate held open is among the seven and was not proved: its proof
  was stopped undecided after 30 minutes. The traces and proofs were run
  once for R26, with harnesses that are not part of the project (R26,
  section 3).
- The bench's timing checks. The checks of ``key_ready``'s first rise, the
  counter read edge, the release of ``reg_rst_n``, the ``reg_ack`` edge and
  the monitor switch hold in simulation with no delays, at six core periods
  and at coincident edges of the two clocks (R28). The window of one more
  edge that silicon allows at each crossing (interface, section 5.2) is not
  exercised. The runs at coincident edges rest on the seeds of
  ``reg_reset`` and ``monitor``, whose start offsets let rising edges meet:
  another seed there would drop them without a failure. A period whose
  common period with ``reg_clk`` exceeds 100 us fails the release trial by
  design. The explicit counter reads near the end of the ``core_reset`` run
  pass because of how its random keys fall (R26, section 4).
- Hold at the macro inputs. The least hold slack, 0.047 ns at the fast corner
  (R31, R33), is on a macro's write data. Hold repair times the wires with the
  fill allowance, which slows the write data more than the macro clocks, so
  it pads few pins (specification, sections 10.6 and 12.2).
- The spares. The 87 spare flops are clocked on every edge, which costs
  about 1.5 mW of clock power (R21). A spare flop has no reset, so its output
  is unknown from power-up to the first clock edge. The bank that a change
  uses follows from where its inputs lie: the monitor change took its decode
  from the verdict bank, beside the register port's access registers, and
  none from the register bank. The hold round of a metal-only change has run
  on a real miss only on a scratch copy with a raised hold target (R25).
- The speed grade's margins. Its setup with the fill allowance is 0.086 ns,
  the least of the four configurations, on a read register into the
  engine, and its hold 0.033 ns at the fast corner on a scan input into a
  stash flop (R32, R33). The layout step's ECO ends at -0.048 ns on a path
  of the flow's constraints alone (``test_mode`` into the ``reg_clk``
  registers' resets under the one-period crossing bound), 0.002 ns above
  the step's floor of -0.05 ns; sign-off's func mode holds ``test_mode`` at
  0, where the path does not exist (R32, section 4). Why the allowance costs
  the grade more than R29's trial was not traced.
- The synchronizers' MTBF rests on one flop simulated at the slow corner
  with a clean supply, no mismatch and no wire, and on an assumed rate of
  one reset release a millisecond (specification, section 18.7).
- The grade's spares. The reach of 133 um at 6.4 ns takes 92 clusters,
  1,627 cells and 0.92% of the core, near the 1% share of the
  specification (section 18.6).

4. Release 1.2.2
================

Release 1.2.2 (commit d1e54f1) keeps the layouts, RTL, constraints,
outline, pins, macros and grid of releases 1.2 and 1.2.1. Against release
1.2.1 (commit bbbd666):

- The testbench runs at any core period. It counts every clock edge from
  the time and the two periods, starts ``reg_clk`` at an offset that the
  seed sets, with rising edges of both clocks meeting in the ``reg_reset``
  and ``monitor`` runs, repeats its release trial a whole number of common
  periods after the first access has ended, and checks the counter read,
  release, ``reg_ack`` and monitor switch edges at coincident and spread
  phases. No run, case or check was removed or loosened (R28).
- ``make bench-periods`` runs the bench of the three revisions at 7.14,
  6.4, 7.0, 6.67, 6.25 and 6.0 ns, and all pass (R28). Before the change,
  the release trial failed at four of them and the monitor switch check at
  6.4 ns, both faults of the bench.
- The interface gives each crossing's edge as simulated and the window of
  one more edge that silicon allows, for 7.14 and 6.4 ns, and how an edge at
  the same instant as an edge of the other clock is counted (section 5.2).
- The 156.25 MHz speed grade gains its locked limits
  (``signoff/ipsg_156.limits.toml``), constraints by mode with the crossing
  bound at one ``clk`` period (``constraints/ipsg_156``), a sign-off
  configuration, a build on the released floorplan (``grade/``), a path
  class report, section 18 of the specification, findings 27 to 31 of the
  design review and a feasibility study (R29). CI runs the sign-off
  command's early check of the grade's placed layout.
- Synthesis reads the constraints that the design description names, and
  the floorplan stage reruns when its netlist changes. The base netlist
  and every layout are unchanged.
- The power of the workload moved from 85.04 to 85.02 mW in the base
  revision with the bench's changes, whose workload run starts ``reg_clk``
  at another offset. Every other figure of R27 is unchanged (R31).

5. Release 1.2.1
================

Release 1.2.1 (commit bbbd666) keeps the layouts, RTL, constraints, outline,
pins, macros and grid of release 1.2 and strengthens its verification.
Against release 1.2 (commit 5e51f75):

- ``make mutant-draws`` runs the mutant check of the three revisions in
  sign-off's draw and with seeds 1 to 9, each draw in its own copy. Before
  the bench changes, seed 2 of each revision caught 24 of 30, under the bar
  of 26 (R24). After them, every draw meets both bars, seed 2 with 28 of 30
  and 18 of 20, and each of the 11 distinct survivors has a proof or a trace
  in its record (R26).
- The testbench gains checks and cases, none removed: ``key_ready``'s first
  rise and the engine slot's phase after each clear in every run, a
  test-mode phase driven as the tester does, release trials of
  ``reg_rst_n``, counter reads inside a stream of denies, an exact
  PARITY_SEEN in every STATUS read, entries of a port one bit away, buckets
  one address bit away, stash ranks against long prefixes and the in-flight
  register, and the read-back registers after every command. Branch
  coverage rose from 99.16% to 99.58% in the base revision.
- The monitor revision's bench checks the first changed verdict of each
  CONTROL write at edge c + 6 (interface, section 9.3), and its
  configuration carries a deliberate fault, MONITOR taken at the key's
  acceptance, which the bench must catch.
- Each layout step that changes the routed layout judges its own final
  slack: it stops on a negative hold figure or a setup figure below
  -0.05 ns, and warns of one between that floor and zero.
- The fill was measured again on release 1.2's layouts, and the monitor
  change's hold round was run on a scratch copy with a raised hold target
  (R25).

6. Release 1.2
==============

Release 1.2 (commit 5e51f75) adds spare cells to the base layout and a third
revision made with them. Against release 1.1 (commit fe71d15):

- A layout stage after global placement places 70 clusters and three banks
  of spare cells, 1,319 cells and 16,870 um2 (0.74% of the core), whose
  flops join the ungated ``clk`` tree and chains 0 to 7. ``make signoff``
  checks their count, mix, ties, clocks, chains and reach (``make spares``).
- The monitor revision (``signoff/ipsg_monitor.toml``) adds CONTROL (0x006)
  and its MONITOR bit on the parity revision, as RTL, model and bench patches
  and a gate list of 16 spare cells, routed below Metal5 with the layers
  above held. ``make signoff`` builds and signs it off with its own checks,
  the mask check among them, and ``make handoff`` writes its views.
- The base revision's setup slack at sign-off went from 0.623 to 0.594 ns,
  and the parity revision's from 0.576 to 0.523 ns. Hold went from 0.038 to
  0.047 ns. With 20% more wire capacitance setup went from 0.118 to 0.107 ns
  and from 0.060 to 0.033 ns.
- Cell area grew by 3.1% (618,785 to 638,275 um2 in the base revision), the
  placed cells from 31,074 to 32,431, and the power of the workload from
  82.82 to 85.04 mW.
- The fill check no longer counts an output whose net has no load, such as
  a spare tie net that a change emptied, as a driver without parasitics.
- The RTL, testbench, constraints, outline, pins, macro places, power grid
  and the parity patch's gate list are unchanged.

7. Building an earlier release
==============================

Each earlier release is built from its own commit: ``git checkout``
the commit, then ``make signoff`` and ``make handoff`` as in the README, section 3.
Release 1.4 is built from commit 8435243 (run R37); R41 built its five
configurations again and they equal it, dates in the GDS aside.
Release 1.3 is built from commit 5604467 (run R33); R37 built its four
configurations again and they equal it, dates in the GDS aside.
Release 1.2.2 is built from commit d1e54f1 (run R31); R33 built release
1.3's 140 MHz layouts again and they equal it, dates in the GDS aside.
Release 1.2.1 is built from commit bbbd666 (run R27). For R31 its three
layouts were built again from that commit, with ``make signoff-build`` in
a clean clone (208 s), and release 1.2.2's layouts equal them. Release 1.2
is built from commit 5e51f75 (run R22), and its layouts are the ones that
R27 rebuilt from release 1.2.1. Release 1.1 is built from commit fe71d15: a clean clone did
so after release 1.2 was committed (run R23, 15.5 minutes with the release
bars), with SIGNOFF PASS for both of its revisions, every own check passing
and R16's figures. Release 1.0 is built from commit 580b9dd (run R17 did so
after release 1.1, with R14's figures). Each release's record of sign-off
figures is the one committed with it.

8. RTL freeze
=============

The RTL is frozen at commit 59d59df, with a stash depth of 11. Its
synthesized area is 1,183,352 um2 (437,908 um2 of standard cells and
745,444 um2 of macros), which at 52% utilization and 1.4:1 gives a die of
1809.86 x 1292.76 um (2,339,714.7 um2) and a core of 1789.44 x 1270.08 um.
The locked limits hold the die area as a goal. From here on an RTL change
needs a reason from a report, a review or a failing test.

9. Tools, test command and make targets
=======================================

The project needs the tools that Tools of the flow lists (synthesis,
layout, simulation and equivalence), OpenROAD and KLayout, Verilator, Python
3, the IHP SG13G2 kit in ``$PDK_ROOT``, ngspice for ``make sync-mtbf``, and
the sign-off command ``signoff``.
The Murphi models need the Debian package rumur, which ``make model``
installs when it is missing, and the pictures need the Debian package
pngquant.

The test command is ``make ci``, which ``.ci/run`` calls on a clean checkout.
It regenerates the testbench cases from the reference model and compares
them with the committed ones, runs the sign-off command's lock, design,
bench, coverage and mutant checks, takes the layout through detailed
placement with its floorplan and scan checks (and their check on a bad
layout), proves the placed netlist equal to the RTL, and runs the sign-off
command's early check on the placed layout. It also applies the parity
revision's patches to a copy and runs its bench, coverage and mutant checks,
and the same for the monitor revision's patches on top of them, and it
builds the speed grade's placement, with its own layout steps, and runs the
sign-off command's early check of the grade's configuration on it, and the
same for the tall derivative's placement and configuration. For the
2,048-binding derivative it writes the cases again with the patched
generator at 512 buckets and at 256 (where they must equal the monitor
revision's), sees the hash check stop on a dependent row, runs the copy's
bench, coverage and mutant checks, and builds its placement with the
planned tree for the early check; it also runs the wire order step on its
small cases. It took 8.8
minutes (527 s, "ci: 13 passed, 0 failed") on a clean clone of commit
1af9f93 with an empty home folder, on the 15 cores of the machine that ran
R36 and R37, and 9.5 minutes on commit ccd802a beside R36. With the
derivative's checks it took 12.3 minutes (735 s, "ci: 19 passed, 0 failed")
on a clean clone of commit 8e58b33 beside R40's sign-off run.

The hand-off is built by ``make signoff`` and then ``make handoff``, which
writes the views of each configuration into ``build/handoff/base``,
``build/handoff/parity``, ``build/handoff/monitor``, ``build/handoff/grade``
and ``build/handoff/tall`` and ``build/handoff/2k`` and checks them. Other targets are listed below.

===========================  ==================================================================
Target                       Result
===========================  ==================================================================
``make bench``               Testbench runs on the RTL, as the sign-off command runs them
``make function``            Bench, coverage and mutants
``make mutant-draws``        Mutant check of the three revisions in sign-off's draw and seeds
                             1 to 9, outside CI and ``make signoff`` (R24: 24 minutes,
                             three draws side by side; R26 and R30: 29 minutes, two side
                             by side)
``make bench-periods``       Bench of the three revisions at 7.14, 6.4, 7.0, 6.67, 6.25 and
                             6.0 ns, each period in its own copy, outside CI and
                             ``make signoff`` (R28: 3 minutes, three side by side)
``make bench-periods-bad``   The release trial of release 1.2.1 at 7.14 and 6.4 ns, which
                             must fail at 6.4 ns
``make grade-build``         Speed grade's copy, netlist and placement with the tree in
                             ``build/grade/`` and ``build/pnr_156/`` (about a minute)
``make grade-build-all``     The grade's whole layout and GDS, part of ``make signoff``
``make grade-classes``       The grade's setup and hold by path class (R29, R32)
``make grade-checks-bad``    The grade's footprint check on a moved pin and a moved macro,
                             and the release sum check on a changed grade DEF, which must
                             fail
``make grade-trial``         Trial route of the grade and the sign-off command's timing,
                             power and drop checks on it (R29: 4 minutes)
``make grade-bench``         The testbench of the grade's copy at its period
``make released-layouts``    The 140 MHz revisions', the grade's and the tall derivative's
                             files against release 1.4's sums
``make tall-released-bad``   The release sum check on a changed tall DEF, which must fail
``make wire-order-bad``      The wire order step on a dogleg, which it must rewrite, and on
                             an open net, on which it must fail
``make 2k-build``            The 2,048-binding derivative's copy, netlist and placement with
                             the tree in ``build/ipsg_2k/`` and ``build/pnr_2k/``
``make 2k-build-all``        The derivative's whole layout and GDS, part of ``make signoff``
``make 2k-classes``          The derivative's setup and hold by path class (R39, R40)
``make 2k-floorplan-bad``    The derivative's floorplan check on broken pins, macros and a
                             10% bar, which must fail
``make 2k-cases``            The derivative's cases written again and compared, with the
                             hash ranks and loading (``make 2k-cases-256`` at 256 buckets,
                             ``make 2k-ranks-bad`` on a dependent row)
``make 2k-usable-load``      Load at the first refused insert at 1,024 and 2,048 entries
                             (R38: 24 s)
``make 2k-function``         The derivative's bench, coverage and mutants
``make tall-build``          Tall derivative's copy, netlist and placement with the tree in
                             ``build/tall/`` and ``build/pnr_tall/`` (about a minute)
``make tall-build-all``      The derivative's whole layout and GDS, part of ``make signoff``
``make tall-classes``        The derivative's setup and hold by path class (R35)
``make tall-pictures``       The derivative's placement and congestion pictures
``make tall-floorplan-bad``  The derivative's floorplan check on a pin on the north edge, a
                             macro out of the column, a moved chain end and a 10% bar,
                             which must fail
``make sync-mtbf``           Transistor-level simulation of the synchronizers' flop and their
                             MTBF, outside CI and ``make signoff`` (3.4 minutes on 3
                             threads); ``make sync-mtbf-bad`` must fail three ways
``make synth``               Synthesized netlist in ``build/synth/``
``make pnr-gds``             Base layout through routing and the GDS in ``build/pnr/``
``make eco-build``           Parity revision's layout in ``build/pnr_parity/``
``make monitor-build``       Monitor revision's layout in ``build/pnr_monitor/``
``make signoff``             The six configurations built and signed off, with the project's own
                             checks (R21: 70 minutes, the kit's extra DRC rules included;
                             R27: 28 minutes with ``SIGNOFF_FLAGS=--release``,
                             which leaves them out, beside R26's draws; R31: 26
                             minutes, beside R30's draws; R33: 32 minutes for four,
                             beside a CI run; R37: 40 minutes for five; R41:
                             48.6 minutes for six)
``make handoff``             Views of the six configurations and their checks (83 s for
                             four in R33, 123 s for five in R37, 144 s for six in
                             R41)
``make handoff-bad``         Each view check on a broken view, which must fail
``make eco-checks-bad``      The floorplan and grid checks on broken layouts, which must fail
``make spares``              Spare check of the base layout, part of ``make signoff``
``make spares-bad``          The spare check on a gated spare clock and a missing cluster,
                             which must fail
``make monitor-masks-bad``   The mask check on the base and parity GDS, which must fail
``make held-route``          Route of a changed layout with the layers from Metal5 up held
``make fill-margin``         Fill check of the base revision, part of ``make signoff``
                             (``make eco-fill-margin`` for the parity revision)
``make fill-margin-bad``     The fill check at 60%, which must fail on setup
``make fill-measure``        The chip's fill on a copy of the layout: capacitance, density
                             and timing with the fill (R25: 16 minutes on 3 threads;
                             ``make fill-measure-parity`` for the parity revision)
``make fill-sweep``          Worst slacks at several shares of added wire capacitance
``make fill-density``        The kit's density rules on the unfilled GDS (about 5 minutes)
``make timing-gap``          One endpoint's setup on the layout step's parasitics and on
                             sign-off's, with the fill allowance (R25)
``make stash-box``           Position and worst paths of the stash
``make macro-hold``          Hold at the macro inputs
``make routed-picture``      Picture of the routed layout
``make window-picture``      Picture of a window of a layout, with cells highlighted
``make pnr-pictures``        Layout and congestion pictures of the flow's stages
``make model``               Model checking of the update protocol (outside CI, about 7 minutes)
``make cases``               Testbench cases from the reference model
``make eco-function``        Parity revision: patched copy, bench, coverage and mutants
``make monitor-function``    Monitor revision: patched copy, bench, coverage and mutants
===========================  ==================================================================

10. Folders
===========

The folders are listed below.

==================  ===============================================================
Folder              Contents
==================  ===============================================================
``doc/``            Specification, interface, integration notes, design review, releases
``rtl/``            SystemVerilog, one module per file
``tb/``             Self-checking testbench
``model/``          Reference model, case generator, Murphi models of the protocol
``tests/cases/``    Generated testbench cases (``ipsg_2k/`` the derivative's), a bad
                    layout for the floorplan check and the wire order step's cases
``constraints/``    SDC of the func and shift modes and of the layout flow, in
                    ``constraints/ipsg_156/`` those of the speed grade, and the
                    derivatives' layout constraints
``flow/``           Layout stages and the speed grade's own steps (Tcl), and floorplan
                    and pin scripts (Python)
``scripts/``        Floorplan, clock, congestion, hand-off view and release sum checks,
                    the synchronizers' MTBF, analyses, pictures
``signoff/``        Sign-off configuration and the specification's limits
``runs/``           Table of layout runs and their records
``eco/``            Patches and gate list of the fail-closed parity revision, its
                    layout ECO, grid check and make include, the held-layer route,
                    and in ``eco/monitor/`` the monitor revision's patches, gate list,
                    layout step and make include
``grade/``          Make include and notes of the 156.25 MHz speed grade
``tall/``           Make includes and notes of the tall derivative
``2k/``             Patches, make includes and notes of the 2,048-binding derivative
``tools/``          Everything that names the synthesis, layout, simulation and
                    equivalence tools
==================  ===============================================================
