==========================================
R34 Test mode exception of the layout flow
==========================================

1. Cause and fix
================

The grade's ECO of R32 ended at -0.0476 ns on ``reg_rdata[28]``'s reset, a
path from ``test_mode`` through the register reset's bypass multiplexer under
the crossing bound. It exists in the flow alone, since both sign-off modes
hold ``test_mode`` by case analysis. ``constraints/ipsg_layout_modes.sdc`` now
holds ``set_false_path -from [get_ports test_mode]`` with its reason, and the
tall derivative's ``constraints/ipsg_tall/flow.sdc`` sources it. The released
layouts keep their constraints, because their netlists, DEF and GDS are held
byte for byte to the release's sums, so the exception goes into the new
derivative's constraints only.

2. Runs
=======

The base layout and the grade were laid out again from the netlists of
commit 6c97b8d on 4 threads, as trial builds, neither committed nor released,
with a flow SDC that sources the released one and the new file. With the
released constraints the same builds gave the released DEF byte for byte, so
every difference below is the exception's. ECO figures are the layout tool's
with the fill allowance, and the released sign-off figures are R32's and R33's.

=================================  ==================  ==================  ===================  ==================
Figure                             Base, released      Base, exception     Grade, released      Grade, exception
=================================  ==================  ==================  ===================  ==================
ECO cells added, resized, moved    58, 30, 5           19, 23, 12          38, 21, 3            832, 830, 342
ECO start, slow setup WNS          -0.0046 ns          -0.0671 ns          -0.3619 ns           -0.0872 ns
Final slow setup WNS, TNS          0.0675, 0 ns        0.1108, 0 ns        -0.0476, -1.4481 ns  0.0797, 0 ns
Final hold WNS, slow and fast      0.1955, 0.0772 ns   0.2402, 0.0741 ns   0.2891, 0.0768 ns    0.2562, 0.0526 ns
Worst endpoint                     captured_entry[68]  captured_entry[63]  reg_rdata[28] reset  slot_address_a[2]
Floor warning                      none                none                yes                  none
``test_mode`` buffers, area        6, 163 um2          18, 200 um2         9, 348 um2           22, 201 um2
Worst slew, cap in that tree       0.056 ns, 54 fF     0.125 ns, 53 fF     0.052 ns, 51 fF      0.103 ns, 26 fF
Sign-off setup, hold               0.594, 0.047 ns     0.602, 0.048 ns     0.412, 0.033 ns      0.372, -0.006 ns
=================================  ==================  ==================  ===================  ==================

The repair stage found the same slew, fanout and capacitance violations as
before (173, 180, 260 in the base, 183, 191, 148 in the grade). ``test_mode``
now keeps repeaters of drive 1 to 8 in place of cells sized for a core
period, and no pin is over its limit at sign-off. ``rst_n`` and ``reg_rst_n``
stay timed through the multiplexers (recovery 0.653 and 16.07 ns in the
base). The grade's ECO, no longer held at that path, repaired 82 engine
endpoints from -0.087 ns, hence its cell counts.

3. Open and not run
===================

The grade's new layout misses removal in scan shift at the fast corner by
0.006 ns, ``rst_n`` to ``u_core_reset.stage1``, where the released one keeps
0.037 ns. The flow does not time hold from ``rst_n`` while the shift mode
does, so that margin is left to chance (design review, finding 36). The
derivative's layout constraints therefore also keep the removal checks of
``rst_n`` and ``reg_rst_n`` as the shift mode times them. A new file in
``constraints/`` reruns synthesis and the base layout's stages, and both
netlists came out unchanged. Sign-off ran only its slack and electrical
checks on these trial layouts, and no GDS was written.
