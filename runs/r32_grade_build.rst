==========================================
R32 Build of the 156.25 MHz grade
==========================================

1. Run
======

R32 built the 156.25 MHz grade whole for the first time: the monitor
revision's function synthesized at 6.4 ns with no RTL change, laid out on
the base layout's floorplan with the cures of R29 as steps of the flow,
routed, repaired by the timing ECO, and signed off with
``signoff run signoff/ipsg_156.toml --record``, the kit's extra DRC rules
included. The files are those of commit 74723a3 (the record line of
``runs/signoff.csv`` is commit 17a6e34). The layout ran on 8 threads in
49 s of stage time, synthesis in 20 s and the sign-off run in 19.5 minutes
beside other work. The own checks ran on the same layout.

The class tables before the cures are those of R29, which the same scripts
gave again byte for byte at the head before the change (``make grade-build
grade-classes``). Each trial below was one rebuild from the placement, a
minute each, judged at the placement and the global route.

2. Cures
========

R29 named the causes: read registers far from their macro pins, and
drive-1 cells on long runs (the read registers' run to the mouth, the
engine's select fanout, the resolve's run to the south pins, the counter
read decode). Placed on the released floorplan, the read registers lay a
median of 80 to 400 um from their ``A_DOUT`` pins and up to 907 um, most of
them at the channel mouths beside the compare stage. The grade's flow takes
three steps for them (specification, section 18.5):

- ``flow/read_registers.tcl`` after global placement: each read register in
  one of two rows beside its pin, past the pin keep-out, with its tie cell,
  FIRM until the repair stage. 512 registers and 512 tie cells.
- ``flow/drive_sizing.tcl`` ahead of setup repair: the read registers take
  ``sg13g2_sdfrbpq_2``, and every drive-1 cell that drives a net longer than
  150 um or more than six loads its drive-2 twin where the kit has one::

     drive sizing: 512 read registers, 1121 logic cells and 660 buffers and inverters take drive 2

- ``SCAN_CHAIN_ENDS = pins`` in the stitch stage: each core chain ends on the
  flop nearest its ``scan_out`` pin (chains of 705 and 706 flops, chain 8
  of 84 unchanged).

The spare stage took the reach of 133 um derived for 6.4 ns (specification,
section 18.6), which gave 92 clusters in place of 70.

The trials that decided the steps are listed below, with the worst class at
the placement and at the global route (near: under 0.32 ns; below: under
zero).

======  ====================================  ========================  ===========================
Trial   Change                                Placed, worst class       Global route, worst class
======  ====================================  ========================  ===========================
1       Read registers at the pins, drive 2   counters 0.202 (82 near)  resolve 0.023 (1 near)
        in the engine, the resolve and on
        buffers; 70 clusters
2       Reach 133 um (92 clusters), drive 2   engine 0.042 (108 near)   engine, other starts -0.160
        in the compare stage too                                        (11 below)
3       92 clusters, drive 2 in the engine    engine 0.350              read data to engine -0.105
        and the resolve only                                            (1 below)
4       92 clusters, drive 2 on every drive-  counters 0.284 (1 near)   resolve 0.097 (1 near)
        1 cell of a long run or wide fanout
======  ====================================  ========================  ===========================

Trial 1 alone took every class above zero at both stages. Trials 2 and 3
changed two things against it, and the second trial's loss in the engine
was not traced further. The worst path of trial 3 at the global route ran
through a drive-1 ``a21oi`` that repair had added outside the engine's names,
driving 0.056 pF with a 0.744 ns transition, so trial 4 widened the sizing
to every cell. Trial 4 is the grade's layout.

3. Classes before and after
===========================

The classes are those of R29 (``scripts/path_classes.tcl``), setup at the
slow corner with 5% OCV, 0.2 ns of uncertainty and the 20% fill allowance on
every wire, on the trial tree's placement and on the global route. The
figures are the worst slack of each class, in ns, with near and below
counts.

======================  ================  ================  ================  ================
Class                   Placed R29        Placed R32        Global route      Global route
                        (near, below)     (near, below)     R29               R32
======================  ================  ================  ================  ================
Reset recovery          2.466 (0, 0)      2.718 (0, 0)      2.495 (0, 0)      2.781 (0, 0)
Crossing into clk       4.839 (0, 0)      5.210 (0, 0)      5.269 (0, 0)      5.449 (0, 0)
Crossing into reg_clk   5.506 (0, 0)      5.508 (0, 0)      5.524 (0, 0)      5.532 (0, 0)
Key capture             2.523 (0, 0)      2.472 (0, 0)      2.534 (0, 0)      2.626 (0, 0)
Register port inputs    9.112 (0, 0)      9.214 (0, 0)      9.472 (0, 0)      9.365 (0, 0)
Test inputs             1.153 (0, 0)      1.101 (0, 0)      2.073 (0, 0)      1.748 (0, 0)
Outputs                 0.213 (1, 0)      1.308 (0, 0)      0.426 (0, 0)      1.473 (0, 0)
Macro inputs            2.790 (0, 0)      2.277 (0, 0)      2.656 (0, 0)      2.635 (0, 0)
Macro read              0.031 (192, 0)    0.464 (0, 0)      0.114 (81, 0)     0.457 (0, 0)
Register read mux       0.450 (0, 0)      0.745 (0, 0)      0.794 (0, 0)      1.064 (0, 0)
Read data to engine     0.056 (77, 0)     0.306 (5, 0)      -0.240 (114, 34)  0.123 (40, 0)
Engine, other starts    0.483 (0, 0)      0.503 (0, 0)      -0.066 (55, 6)    0.190 (5, 0)
Way compare, parity     2.281 (0, 0)      2.548 (0, 0)      2.138 (0, 0)      2.358 (0, 0)
Stash compare, hit      0.635 (0, 0)      0.493 (0, 0)      0.698 (0, 0)      0.629 (0, 0)
Stash entries           0.243 (1, 0)      0.471 (0, 0)      1.169 (0, 0)      1.199 (0, 0)
Resolve to verdict      0.245 (3, 0)      0.429 (0, 0)      -0.055 (7, 4)     0.097 (1, 0)
Key pipeline            1.167 (0, 0)      1.307 (0, 0)      1.255 (0, 0)      1.299 (0, 0)
Counters                0.191 (6, 0)      0.284 (1, 0)      0.758 (0, 0)      0.636 (0, 0)
Configuration           1.142 (0, 0)      1.090 (0, 0)      1.031 (0, 0)      0.992 (0, 0)
Register port           3.205 (0, 0)      3.704 (0, 0)      3.394 (0, 0)      3.856 (0, 0)
Way address, control    1.111 (0, 0)      1.232 (0, 0)      0.440 (0, 0)      0.657 (0, 0)
Other (spare flops)     4.483 (0, 0)      4.367 (0, 0)      4.556 (0, 0)      4.550 (0, 0)
======================  ================  ================  ================  ================

Near endpoints fell from 280 to 6 at the placement and from 257 (44 below)
to 46 (0 below) at the global route. Every class keeps 0.284 ns or more at
the placement, so detailed routing started. Hold by class at the placement
is 0.206 ns or more at the slow corner and 0.070 ns or more at the fast one.
The global route had no overflow on any layer.

The read registers beside their pins are drawn below (yellow, in rows
along the macros' pin edges), with the engine and the resolve in the lower
band below the central column (``make window-picture``).

.. image:: ../doc/pictures/grade_cells.png
   :width: 560
   :alt: Read registers, engine and resolve of the grade

4. Route and ECO
================

The ECO began at -0.362 ns (TNS -2.80 ns) at the slow corner on the layout
tool's extraction with the allowance, and added 38 cells, resized 21 and
moved 3 (R29's trial: 700, 896 and 290)::

   eco: 38 cells added, 21 resized, 0 removed, 3 moved (0 of them unchanged)
   eco: 0 router DRC markers, 0 antenna violations
   eco: after  slow setup WNS  -0.0476 TNS   -1.4481  hold WNS   0.2891 TNS    0.0000
   eco: warning: final slow setup WNS -0.0476 ns at u_reg_port.reg_rdata[28]$_DFF_PN0_/RESET_B ...

The warning is a path of the flow's constraints alone: ``test_mode`` runs
from its west pin through the register reset's bypass multiplexer to the
``reg_clk`` registers' resets at the east side, under the crossing bound of
one ``clk`` period. The flow leaves ``test_mode`` free, so that its tree
gets repair, while sign-off's func mode holds it at 0, where the path does
not exist. It lies 0.002 ns above the layout step's floor of -0.05 ns.

The exception that removes the path (R34) was tried on scratch copies of
this layout and of the base's after release 1.3. The grade keeps its
constraints, because its netlist, DEF and GDS are held byte for byte to
release 1.3's sums; the exception went into the tall derivative's layout
constraints, and R34 lists the grade's figures with and without it.

The routed layout is shown below (``make routed-picture``).

.. image:: ../doc/pictures/grade_routed.png
   :width: 560
   :alt: Routed layout of the grade

5. Sign-off and own checks
==========================

The sign-off command, on the files of commit 74723a3
(``build/signoff/ipsg_156``)::

   PASS  bench        16 of 16 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  gatesim      24 of 24 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  slack        42 of 42 items passed, 69 s
   PASS  clocks       16 of 16 items passed, 191 s
   PASS  ir           2 of 2 items passed, 292 s
   PASS  lvs          10 of 10 items passed, 376 s
   PASS  drc          3 of 3 items passed, 1163 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=94.513 period_ns=6.4 setup_slack_ns=0.41216 hold_slack_ns=0.032778 ...
   SIGNOFF PASS ipsg_156: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is a read register into the engine's captured entry
(0.412 ns), and the worst hold path ``scan_in[4]`` into a stash flop's scan
input at the fast corner (0.033 ns). The macro inputs keep 0.180 ns of hold
at the slow corner. Coverage is 100% of lines and 99.605% of branches, and
the mutants 30 of 30 and 18 of 20.

The own checks on the same layout::

   PASS  pins as in base              244 pins with the base layout's layers, shapes and places
   PASS  grid as in base              2 special nets, 39140 shapes as in the base layout
   PASS  spare reach                  28421 logic cells within 133 um of one of 95 groups, at most 124 um
   SCAN PASS: 9 chains, 1428 shift cycles
   FOUR-STATE PASS: 599 verdicts (43 hits), 8 register reads, no unknown output
   PASS  setup func slow      0.086 ns  u_engine.captured_entry[125]$_DFFE_PP_/D
   PASS  hold func fast       0.034 ns  u_stash.g_entry[1].stored[0]$_DFF_PN0_/SCD
   PASS  clock clk slow                 insertion 2.080 ns (limit 2.700), skew 0.393 ns (limit 0.600)

The figures of the grade are listed below beside R29's trial.

==============================  ======================  ======================
Figure                          R29 trial route         R32
==============================  ======================  ======================
Setup at sign-off, slow         0.160 ns                0.412 ns
Setup with the fill allowance   0.141 ns                0.086 ns
Hold at sign-off                0.044 ns                0.033 ns
Insertion delay, skew (slow)    1.753, 0.338 ns         1.961, 0.332 ns
Insertion delay, skew (fast)    0.768, 0.168 ns         0.894, 0.166 ns
Skew with the fill allowance    0.415 ns                0.393 ns
Macro clock pins, registers     1.414 to 1.463, 1.435   1.629 to 1.679, 1.740
(slow)                          to 1.753 ns             to 1.961 ns
Power of the workload           94.81 mW                94.51 mW
Static drop VDD, VSS            0.53%                   0.55%, 0.49%
Synthesized cells               21,983                  21,975 (5,622 flops)
Cells without fill, ties,       30,149                  29,609 (33,267 placed
diodes and macros                                       with ties and diodes,
                                                        1,627 of them spares)
Cell area, utilization of the   1,394,315 um2, 61%      1,393,207 um2, 61.3%
core (macros included)
Spare cells                     1,319 (70 clusters)     1,627 (92 clusters),
                                                        0.92% of the core
DRC, LVS, antennas              not run                 0, pass, pass
==============================  ======================  ======================

The setup with the allowance is lower than the trial's while the sign-off
setup is higher. Both worst paths run from a read register into the engine;
why the allowance costs this layout more was not traced.

6. Found on the way
===================

The grade's clock check first ran ``pnr-clock`` with the final stage as its
target, and make rebuilt that stage with the base layout's settings before
timing it, so its figures and a fill check taken then belonged to another
layout. ``grade-clock`` now names the database with ``-o``, the layout was
rebuilt with the grade's settings (the GDS sum was unchanged, so the
database was the same), and the sign-off run and the checks above were run
again on it. The first sign-off run, stopped in its DRC check, was
discarded.

7. Not run or open
==================

The hand-off views of the grade were not written in this run (see the
release run). The grade's setup with the allowance, 0.086 ns, is the least
of the four configurations. The flow-only ``test_mode`` path sits 0.002 ns
above the layout step's floor. The read registers' tie cells and the drive
sizing add cells that the plan did not count. The synchronizers' MTBF was
derived from simulation (specification, section 18.7); no timing of the
synchronizer flops beyond the path check of that section was run.
