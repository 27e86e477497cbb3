==========================================
R25 Layout checks of release 1.2
==========================================

1. Run
======

R25 measured three things that release 1.2 had left unmeasured, on the
layouts of the release run R22 (commit 5e51f75), copied aside so that no
later build could touch them: the gap between the layout steps' own final
timing and sign-off's, the hold round of the monitor change on a real miss,
and the fill on the layouts with spare cells. The scripts are those of
commits 4de027d (layout steps, ``make timing-gap``) and 998e26e (``make
fill-measure``, whose report step was run again after the change of that
commit). None of the three changed a released layout.

2. Layout step's own timing
===========================

The parity and monitor layout steps end with these lines in the log of
``make signoff``::

   eco: final    slow setup WNS  -0.0156 TNS   -0.0156  hold WNS   0.1971 TNS    0.0000
   eco: final    fast setup WNS   2.4084 TNS    0.0000  hold WNS   0.0773 TNS    0.0000

while the fill check of the same layout, on sign-off's parasitics raised by
the same 20%, reads::

   PASS  setup func slow      0.033 ns  u_engine.captured_entry[68]$_DFFE_PP_/D

``make timing-gap`` timed the endpoint ``u_engine.captured_entry[68]`` of
the parity layout in four sessions, each with the constraints of the func
mode and 5% OCV:

=================================  =================  ==================
Parasitics, all raised by 20%      Slow corner alone  Both corners loaded
=================================  =================  ==================
Layout step's extraction           -0.0156 ns         -0.0156 ns
Sign-off's extraction              0.0330 ns          0.0330 ns
=================================  =================  ==================

The worst path is the same in all four, from
``g_way[2].u_way.read_data[88]`` through the compare stage and the engine's
free-slot logic, so the gap lies in the parasitics and not in the session.
Stage by stage, the launch clock arrives 0.029 ns later on the step's
extraction (2.094 against 2.065 ns), the data path takes 0.046 ns longer
(6.400 against 6.354 ns) and the capture clock gives 0.026 ns back, which
leaves the 0.049 ns. The load on the clock's trunk, column and mouth nets
is 9 to 19% larger on the step's extraction (0.125 against 0.105 pF at
``clock_root12183``), on the leaf nets under 8%, and on the data nets up to
10% (0.0056 against 0.0052 pF at ``remap11854``). The two extractions are
separate runs, and the layout steps scale theirs by sign-off's corner
factors (slow 1.12, fast 0.88), so the difference between the two passes
into the figures unchanged.

Each layout step that changes the routed layout now judges its own final
figures: a negative hold, or a setup below ``STEP_SETUP_FLOOR`` (-0.05 ns),
stops the step, and a setup figure between the floor and zero is printed as
a warning with its endpoint::

   eco: warning: final slow setup WNS -0.0156 ns at u_engine.captured_entry[68]$_DFFE_PP_/D on the layout tool's extraction with the fill allowance, left to the fill check

The parity layout written with the check in place had the same DEF as
release 1.2's (sha256 7761c509...). With the floor set to 0 the step
stopped::

   Error: layout.tcl, 850 eco: final slow setup WNS -0.0156 ns, below the floor of 0 ns

3. Hold round of the monitor change
===================================

The monitor layout step (``make monitor-layout``) was run on a scratch copy
of release 1.2's parity layout folder with ``ECO_HOLD_MARGIN=0.25``, in place
of 0, as the hold target of the change's new paths. The first route left
two of them under it::

   monitor: round1   verdict_data[0]                              setup  1.9629 hold  0.2169 ns
   monitor: round1   spare_verdict_flop0/D                        setup  1.8098 hold  0.2289 ns
   monitor: hold at verdict_data[0], spare_cluster36_delay0 rewired before it, 106.3 um away
   monitor: hold at spare_verdict_flop0/D, spare_verdict_delay0 rewired before it, 27.9 um away
   monitor: round2   verdict_data[0]                              setup  1.2201 hold  0.4894 ns
   monitor: round2   spare_verdict_flop0/D                        setup  1.0909 hold  0.4765 ns
   monitor: 105904 cells, fill included, as in eco_parity

The round took a spare ``sg13g2_dlygate4sd3_1`` of cluster 36 before the
output buffer of ``verdict_data[0]`` and the one of the verdict bank before
the CONTROL flop's D input, routed again, and closed both misses at the
second round. The changed nets rose from 43 to 47 in the layout step's count
and from 46 to 50 in sign-off's ``nets_rerouted``. The step's own count found no cell
added, removed, resized or moved. Sign-off, run with ``--only
frozen,goals,equiv,parasitics,slack,electrical`` on that layout, passed the
frozen table on all ten items (base layers, placement, pins, pin order,
outline, clock tree, Metal5, Via4, TopVia1, TopMetal1, each 0 changes), the
four cell goals (0 added, removed, resized, moved), equivalence with the
patched RTL, the electrical and slack checks (setup 0.523 ns, hold
0.047 ns). The goals check also reported three figures that need checks
left out of that run (throughput, latency, die area) as not measured, which
is expected of a partial run. The mask check against the parity layout
passed with differences on Metal1 to Metal4 and Via1 to Via3 alone::

   PASS  34 layers, differences only on allowed layers (159 s)

The released monitor layout was not changed, and its step still runs with a
hold target of 0.

4. Fill on release 1.2
======================

``make fill-measure`` ran on the base and parity layouts of R22 (16 and
14 minutes on 3 threads), with the metal fill spacing at 0.42 um as in R15.
The figures against R15's are listed below.

===============================================  ==============  ==============  ==============  ==============
Figure                                           Base, R15       Base, R22       Parity, R15     Parity, R22
===============================================  ==============  ==============  ==============  ==============
Signal wires, all (pF)                           445.7 + 6.07%   449.8 + 6.01%   452.2 + 5.96%   456.4 + 5.90%
Clock wires, all (pF)                            26.3 + 9.84%    27.2 + 9.88%    26.4 + 9.79%    27.3 + 9.80%
Data nets of the 1,000 worst paths, per net      7.5 / 29.4 /    7.2 / 28.1 /    7.5 / 29.7 /    7.0 / 27.6 /
(mean / 95th / largest)                          74.1%           85.3%           74.1%           85.3%
Same, data path as a whole                       10.7 / 33.6 /   10.3 / 31.9 /   10.7 / 33.4 /   10.2 / 31.9 /
                                                 60.0%           72.4%           60.0%           72.4%
The 20 worst paths, largest increase             2.9%            2.7%            .               2.7%
The 100 worst paths, mean / largest              2.6% / .        2.4 / 5.3%      .               1.9 / 5.3%
Paths past 20%, count and least slack (ns)       182, 0.94       177, 0.980      .               177, 0.987
Setup, slow, without and with fill (ns)          0.623, 0.573    0.594, 0.545    0.576, 0.528    0.523, 0.474
Hold, fast, without and with fill (ns)           0.038, 0.055    0.047, 0.062    0.038, 0.055    0.047, 0.062
===============================================  ==============  ==============  ==============  ==============

The dots mark figures that R15 did not report for that revision. The fill
on release 1.2 is the fill of R15 within 0.2 points on every total. No path
that matters exceeds the allowance: the 100 worst paths gain at most 5.3%,
and the 177 paths whose data nets gain more than 20% start from at least
0.98 ns of slack. The measured fill costs the worst path 0.049 ns in both
revisions, against 0.487 ns (base) and 0.490 ns (parity) for the 20% of the
fill check. The allowance therefore stands without a new closure. The
global density after fill is that of R15 within 0.5 points (Metal1 35.0%,
Metal2 34.8%, Metal3 34.8%, Metal4 45.4%, Metal5 41.0%, Activ 34.4%).

Not run: the full rule deck on the filled copy, the shift mode and the clock
limits with the measured fill, and the monitor revision's layout, whose
wiring differs from the parity layout's on 47 nets of Metal2 to Metal4.
