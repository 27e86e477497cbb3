==========================================
R7 First whole sign-off run
==========================================

1. Verdict
==========

``make signoff`` ran on commit b0240ad: it found synthesis and the layout of
R6 up to date, then ran the sign-off command on the routed DEF and GDS in
both modes at the slow, typical and fast corners, and the project's own
checks. The run took 29.5 minutes, 29 of them in DRC with the extra rules.

::

   signoff      SIGNOFF FAIL ipsg (not signed off): 28 passed; failed: slack; open: record; not applicable: frozen, rebuilt, levels, faults
   pnr-check    PASS
   pnr-clock    PASS
   scan-shift   PASS
   four-state   PASS

Every check but slack and record passed, DRC and LVS among them. The one
slack item that failed::

   fail setup/func/slow_1p08V_125C: -0.085807 ns (at least 0), g_way[1].u_way.read_data[115]$_DFF_P_/Q to u_engine.captured_entry[20]$_DFFE_PP_/D; 4 of 11896 endpoints miss, by 0.2118 ns in all

2. Figures
==========

The slack by mode and corner is listed below, with parasitics extracted
from the routed layout.

=====  ===============  ==========  =========
Mode   Corner           Setup (ns)  Hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  -0.086      0.243
func   typ_1p20V_25C    2.089       0.112
func   fast_1p32V_m40C  2.560       0.039
shift  slow_1p08V_125C  6.170       0.243
shift  typ_1p20V_25C    6.573       0.112
shift  fast_1p32V_m40C  6.780       0.039
=====  ===============  ==========  =========

The other main figures of the run are listed below.

==================================  ==========================
Figure                              Value
==================================  ==========================
Clock latency, skew (sign-off)      1.83 ns, 0.25 ns
Port skew                           0.15 ns
Static IR drop                      VDD 0.47%, VSS 0.43%
Power on the workload               82.7 mW (53.0 mW macros)
Placed cells, utilization           31,075, 59.6%
Router violations, DRC, LVS         0, 0, pass
Wire length                         2,934,131 um
Coverage                            100% of lines, 99.2% of branches
Mutants                             30 of 30, 19 of 20
==================================  ==========================

3. Cause and next step
======================

The failing path runs from a read-data register of way 1 through the parity
tree to the engine's capture register, which the placer put in the lower
band. One ``sg13g2_nand3_1`` drives 108 fF there with a slew of 1.47 ns and
1.29 ns of delay::

   1  107.9008    1.4651    1.2920    7.9351 v remap12156/Y (sg13g2_nand3_1)

The repair after the tree saw this net with placement parasitics, and the
route took it across the central column. The fix is a repair with the
routed parasitics, as a scripted ECO stage on the routed database.
