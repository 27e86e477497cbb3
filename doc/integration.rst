==========================================
Arabis-IPSG integration notes
==========================================

1. Block
========

Arabis-IPSG (``ipsg``) is the IP source guard lookup of the switch. It is one
hard block in IHP SG13G2 that takes keys from the parser, returns a verdict
for each of them to the policy stage, and is programmed through a register
port on a second clock. The chip sees a rectangle of 1,809.86 x 1,292.76 um
with signal pins on its south, east and west edges, two clock pins, one
supply pair on TopMetal1 straps, and nothing on TopMetal2. The function and
the ports are those of the specification (Arabis-IPSG IP source guard lookup,
sections 2 to 7) and of the interface (Arabis-IPSG interface).

The block is handed over in three revisions with the same outline, pins,
power grid and clock tree, as release 1.2. The three were built and signed
off in one make signoff in run R21, with their timing closed for the chip's
metal fill (section 5), and again from a clean clone with the release bars
in run R22. The fail-closed parity revision (Arabis-IPSG fail-closed parity
revision) is the base layout with a patch of 62 cells. The monitor revision
(Arabis-IPSG monitor revision) is the parity layout with 16 spare cells
rewired, which changes the metal and via masks from Metal2 to Metal4 only.
Section 8 lists what differs between them, and section 9 the spare cells
that every revision carries for later changes. Section 10 describes the
156.25 MHz speed grade, which takes the same place in the chip, section 11
the tall derivative, which has the same function and ports on an outline
turned on its side, for the slot of another chip, and section 12 the
2,048-binding derivative, which doubles the table on a larger outline of its
own. The runs are recorded in Arabis-IPSG layout runs.

``make handoff`` writes the views of each revision, listed below, into a
separate folder under ``build/handoff``. The views of one revision are
written from its signed-off layout and are used together.

=========  ===================================================================
View       Contents
=========  ===================================================================
GDS        Layout, without metal fill (section 5)
LEF        Outline, signal pins, supply straps and obstructions
Liberty    Timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
Netlist    Verilog of the routed layout with its scan chains, without fill and
           decap cells
SPEF       Parasitics extracted from the routed layout, for the slow and fast
           corners
SDC        Constraints of the func and shift modes
Pin order  Edge, order, layer and position of each signal pin
=========  ===================================================================

2. Clocks
=========

2.1 Entry points
----------------

The clock pins are listed below.

===========  =====  =============  ======  ==========  ==========
Pin          Edge   Position (um)  Layer   Func        Scan shift
===========  =====  =============  ======  ==========  ==========
``clk``      South  x = 20.16      Metal2  140 MHz     25 MHz
``reg_clk``  East   y = 31.50      Metal3  50 MHz      25 MHz
===========  =====  =============  ======  ==========  ==========

``clk`` enters 20 um from the southwest corner, where the chip's clock spine
ends, and the block's tree carries it to the macros and the stash in the
north and east. ``reg_clk`` enters at the south end of the east edge. The two
clocks have no phase relation. In functional mode ``clk`` must run more than
1.5 times as fast as ``reg_clk`` (specification, section 7.3).

2.2 Insertion delay
-------------------

Both clocks are buffered inside the block. The port delays of section 3
count from the mean arrival of the pin's clock at the block's registers, and
the timing views carry the delay from the clock pin to those registers in
their arcs. The chip therefore treats ``clk`` and ``reg_clk`` as sinks whose
registers lie the mean insertion delay behind the pin, and balances the
chip registers that face the block against that delay.

The mean arrivals of the sign-off runs are listed below, in ns. They lie
midway between the early and late arrivals, with the parasitics extracted
from the routed layout and the ``sg13g2_buf_8`` driver that the constraints
put on both clock pins.

=======  ==========  ==========  ==========  ===========  ===========  ===========
Corner   ``clk``     ``clk``     ``clk``     ``reg_clk``  ``reg_clk``  ``reg_clk``
         base        revised     monitor     base         revised      monitor
=======  ==========  ==========  ==========  ===========  ===========  ===========
slow     1.791       1.792       1.792       0.770        0.770        0.770
typical  1.155       1.155       1.156       0.491        0.491        0.491
fast     0.802       0.803       0.803       0.335        0.335        0.335
=======  ==========  ==========  ==========  ===========  ===========  ===========

The figures are those of the record run R21. The
spread of ``clk`` over every sink, the eight macro clock pins included, is
listed below as late arrivals with the 5% late derate, in ns. The project's
clock check of R21 times each routed layout with the parasitics that its
sign-off run extracted, and its fill check with their capacitance raised by
the fill allowance of 20% (section 5). Every figure is within the
specification's limits of 2.7 ns for the insertion delay and 0.6 ns for the
skew.

=======  ==================  ==================  ==================  ==================
Corner   Routed base         Routed revised      Routed monitor      Each, 20% more
         (R21)               (R21)               (R21)               wire capacitance
=======  ==================  ==================  ==================  ==================
slow     1.634 to 1.970      1.634 to 1.970      1.634 to 1.970      at most 2.096,
                                                                     skew 0.404
fast     0.721 to 0.905      0.721 to 0.906      0.721 to 0.906      at most 0.946,
                                                                     skew 0.200
=======  ==================  ==================  ==================  ==================

The macro clock pins arrive first, because they are set to lead the
registers of their channel (specification, section 11.2). The sign-off
clock check reads a skew of 0.17 ns in each revision.

3. Ports
========

3.1 Pins
--------

The pins lie on the die edge in the order and at the positions of the
specification (section 10.4), and the pin order view lists them one by one.
Each pin is a rectangle of 0.20 x 0.72 um on a routing track, on Metal2
along the south edge and on Metal3 along the east and west edges. The north
edge has no pins.

3.2 Budgets
-----------

The port delays of the functional mode are listed below. Each counts from
the mean arrival of the port's clock at the block's registers (section 2.2),
so the chip has the stated time before an input and after an output at its
registers balanced to that arrival. The registers on the port paths lie
within 0.085 ns of the mean (R21). The minimum delays are 0 ns, so the block's
hold checks assume that an input changes no earlier than that clock edge.

==============================================  ===========  =========  ==========  ====================
Ports                                           Clock        Input      Output      Driver or load
                                                             (ns)       (ns)
==============================================  ===========  =========  ==========  ====================
``key_valid``, ``key_data``                     ``clk``      2.5        .           ``sg13g2_buf_2``
``key_ready``, ``verdict_valid``,               ``clk``      .          3.6         15 fF
``verdict_data``
``reg_req``, ``reg_write``, ``reg_addr``,       ``reg_clk``  9.0        .           ``sg13g2_buf_2``
``reg_wdata``
``reg_ack``, ``reg_rdata``                      ``reg_clk``  .          8.0         20 fF
``scan_in[7:0]``, ``scan_out[7:0]``             ``clk``      2.5        3.6         ``sg13g2_buf_2``,
                                                                                    15 fF
``scan_in[8]``, ``scan_out[8]``                 ``reg_clk``  7.0        10.0        ``sg13g2_buf_2``,
                                                                                    15 fF
``test_mode``, ``scan_en``                      Static       Held low   .           ``sg13g2_buf_2``
==============================================  ===========  =========  ==========  ====================

``rst_n`` and ``reg_rst_n`` are asynchronous. Only the spread of their
assertion is bounded, to 7.14 ns for ``rst_n`` and 20 ns for ``reg_rst_n``,
and their release is timed inside the block behind its synchronizers
(section 7).

In scan shift both clocks have a period of 40 ns. Each input has 10 ns before
it and each output 10 ns after it, with a load of 15 fF. ``rst_n``, the key
link, the verdict link, ``scan_in[7:0]`` and ``scan_out[7:0]`` are timed on
``clk``, and ``reg_rst_n``, the register port, ``scan_in[8]`` and
``scan_out[8]`` on ``reg_clk``. ``test_mode`` and ``scan_en`` are timed on
both clocks.

3.3 Timing views
----------------

The Liberty views are models of the routed block in functional mode, one for
each corner. They have the following caveats:

- No driving cell. The constraints that the views are written with drop
  ``set_driving_cell``, because the driver of a clock pin would otherwise be
  counted into each arc. The arcs take the transition at the pin, and the
  chip times its drivers of the clocks and the inputs.
- One corner per file. Each file is written in a separate session from the
  parasitics of its corner, and a multi-corner chip session reads each file
  for its corner.
- SRAM corners. The kit gives the views of the SRAM macro at 1.08 V and
  125 C, at 1.20 V and 25 C, and at 1.32 V and -55 C. The fast view pairs
  the cells at -40 C with the macro at -55 C, which is its only fast view.
- Clock tree inside. The arcs of ``clk`` and ``reg_clk`` carry the insertion
  delay of section 2.2, so the setup arcs at the inputs are negative and the
  clock-to-output arcs are long.
- Functional mode only. ``scan_en`` and ``test_mode`` are held low and have
  no arcs, so the views do not time scan shift. The shift-mode SDC with the
  netlist and the SPEF does.
- Resets. ``rst_n`` and ``reg_rst_n`` have setup arcs to their clocks, which
  stand for the bound on the spread of their assertion.
- Area. The outline is the LEF's. The area attribute of the Liberty is not.

In a chip-level timing session the port slacks of the views agree with the
block's own sign-off figures within 0.15 ns. The contributions at the slow
corner, where the difference is largest, are listed below. ``make handoff``
checks the agreement on a test top with a register at each port.

=============================================================  ===========
Cause                                                          Share (ns)
=============================================================  ===========
The chip derates each arc whole, the block's clock tree                0.088
included, where sign-off cancels the derate on the tree that
a port register shares with its reference (5% of 1.762 ns)
Sign-off drives the clock pins from ``sg13g2_buf_8``, whose            0.015
delay is in the mean arrival but not in the arcs
The input driver starts from a 0 ns transition in sign-off             0.020
and from a flop output in the test top
The views' extraction has 1.9% more wire capacitance than              0.010
sign-off's (est.)
Reference register against the mean arrival, and table                 0.005
interpolation (est.)
Sum, rounded up                                                        0.15
=============================================================  ===========

The largest difference measured on the views of the three revisions in the
release run R22 was 0.097 ns, on output hold at ``verdict_valid`` at the slow
corner. The views carry no OCV
inside, so a chip-level session reads input slacks up to 5% of the path from
the pin to the first register optimistic, and output slacks 5% of the
insertion delay pessimistic.

4. Power
========

4.1 Supply pins
---------------

The block has one supply pair, ``VDD`` and ``VSS``, and joins the array
supply of the macros to ``VDD`` inside. The supply pins are the TopMetal1
straps of the grid (specification, section 13), which run north to south
over the whole core. They are listed below, as the LEF of the base revision
gives them. The DEF of every revision holds the same straps.

=======  =====  ======  =============================  ==================
Net      Count  Width   Centre (um)                    Span (um)
                (um)
=======  =====  ======  =============================  ==================
``VDD``  23     2.2     x = 61.48 + 75.6 k, k = 0..22  y = 11.12 to
                                                       1281.64
``VSS``  24     2.2     x = 23.68 + 75.6 k, k = 0..23  y = 10.71 to
                                                       1281.64
=======  =====  ======  =============================  ==================

The workload run draws 85.04 mW at the typical corner in the base revision,
85.22 mW in the revised one and 85.23 mW in the monitor revision (R21). That
is about 71 mA on each rail, or about 3 mA for each ``VDD`` strap (est.).

4.2 TopMetal2 joints
--------------------

TopMetal2 runs east to west in the kit, across the straps. The chip joins
each of its ``VDD`` and ``VSS`` straps on TopMetal2 to the block's straps of
the same net through TopVia2 where they cross. The IR-drop figures of
section 4.3 feed each strap at its south and north ends only (y = 12.0 and
1280.0 um in the analysis). The chip gives that feed with one TopMetal2 strap
of each net across the south end of the block and one across the north end,
each with vias on all straps of its net. A chip strap that crosses the block
in between adds a feed and can only lower the drop. A feed placed 20 um in
from the end of a strap adds about 0.3 mV at 1.5 mA, because 2.2 um of
TopMetal1 has about 0.0095 ohm for each um (est.).

A strap 2.2 um wide takes one column of TopVia2 cuts (0.9 um cuts with
0.5 um of enclosure on each side), so the width of the chip's strap sets the
number of cuts at a joint, about one for each 2 um. The kit's LEF gives each
cut 2.2 ohm. The joints and everything above TopMetal1 belong to the chip's
share of the drop.

4.3 IR-drop share
-----------------

The limit is 3% of the 1.20 V supply on each rail, 36 mV, from the chip's
supply to the cells, and the drops of the chip and the block add. The
block's static drop from the ends of its straps to its cells, at the
workload's power, is listed below with what it leaves to the chip.

=======  ==============  ==============  ==============  ================
Rail     Base (R21)      Revised (R21)   Monitor (R21)   Left to the chip
=======  ==============  ==============  ==============  ================
``VDD``  5.71 mV, 0.48%  5.72 mV, 0.48%  5.72 mV, 0.48%  30.28 mV, 2.52%
``VSS``  5.53 mV, 0.46%  5.55 mV, 0.46%  5.55 mV, 0.46%  30.45 mV, 2.54%
=======  ==============  ==============  ==============  ================

The chip's static drop from its supply to the ends of the block's straps,
joints included, must stay within the last column, which holds for every
revision. The block's figures hold only when both ends of each strap are
fed as in section 4.2.

5. Blockages and fill
=====================

The LEF obstructs Metal1 to TopMetal1 over the whole outline. The chip
therefore routes nothing over the block below TopMetal2 and reaches the
signal pins from outside the edge. TopMetal2 over the block is the chip's,
for its supply straps and its wiring. The block's parasitics contain
nothing above TopMetal1, so chip wiring on TopMetal2 over the block is not in
the block's timing.

The block is handed over without metal fill. The GDS of every revision
holds no filler shape and no shape on TopVia2 or TopMetal2. The chip's fill
flow fills Activ, GatPoly, Metal1 to Metal5 and TopMetal1 over the block,
with the rest of the chip, to the kit's density rules. Unfilled, the block
lies under the global minimum of 35% on Activ (33.2%) and Metal1 to Metal5
(27.8, 17.7, 20.9, 20.8 and 13.3%), and under 25% on TopMetal1 (5.6%)
(R15, before the spare cells, which add 0.74% of the core in cells).

The block has been timed with that fill in two ways (specification, section
10.6):

- With an allowance. Every wire's capacitance in the sign-off parasitics is
  raised by 20%, and setup, hold in both modes and the clock limits still
  hold in every revision (R21: setup 0.107 ns in the base revision and
  0.033 ns in the revised and monitor revisions, hold 0.078 ns, insertion
  delay at most 2.096 ns with 0.404 ns of skew).
- With a measured fill. The kit's fill generator, with its metal fill
  spacing at the rule's minimum of 0.42 um, filled a copy of each layout to
  the density minimums (Metal2 to Metal5 at 35.0 to 45.8%, TopMetal1 at
  32.7%). Taken as grounded, that fill raised the capacitance of the signal
  wires by 6.1% and of the clock wires by 9.8%, and left 0.573 ns of setup
  and 0.055 ns of hold in the base revision and 0.528 and 0.055 ns in the
  revised one (R15, on the layouts of release 1.1, before the spare cells;
  not measured again).

A chip fill that adds more than 20% to the capacitance of the block's wires
needs the block timed again with the fill in the chip's extraction. The views of section 1 hold
the parasitics of the unfilled block.

6. Test
=======

6.1 Test controls
-----------------

The block has full scan. The test controls are listed below.

==========================  ===================================================
Pin                         Use in scan test
==========================  ===================================================
``test_mode``               High through the whole test. It bypasses both reset
                            synchronizers, so ``rst_n`` and ``reg_rst_n`` reach
                            their flops straight from the pins.
``scan_en``                 High to shift and low to capture. It drives the
                            scan enable of every flop and the test enable of
                            every clock gate.
``rst_n``, ``reg_rst_n``    Held high while shifting.
``clk``, ``reg_clk``        25 MHz from the tester.
==========================  ===================================================

In functional mode ``test_mode`` and ``scan_en`` are held low, and the
constraints of the func mode take both as constant.

6.2 Scan chains
---------------

The nine chains are listed below, with the flop counts of the layouts of the
record run R21. The counts include the 87 spare flops (section 9), which sit
in chains 0 to 7, and the monitor revision's chains are those of the revised
one.

=====  ===========  ==============  ==============  =============  ============================
Chain  Clock        ``scan_in``     Flops, base     Flops,         Region
                    ``scan_out``                    revised
=====  ===========  ==============  ==============  =============  ============================
0      ``clk``      ``[0]``         701             701            Lower band
1      ``clk``      ``[1]``         702             702            Lower band
2      ``clk``      ``[2]``         701             701            Lower band
3      ``clk``      ``[3]``         702             702            Lower band
4      ``clk``      ``[4]``         701             701            Lower band
5      ``clk``      ``[5]``         702             702            Lower band
6      ``clk``      ``[6]``         701             701            Lower band, central column
7      ``clk``      ``[7]``         702             713            Central column and channels
8      ``reg_clk``  ``[8]``         84              84             Register side
=====  ===========  ==============  ==============  =============  ============================

Position 0 of a chain is the flop next to its ``scan_in`` pin, and the last
flop drives ``scan_out`` through buffers. No chain mixes clocks or inverts
the data between its pins, and no chain ends on the first stage of a
synchronizer. The netlist carries the order, and the layout flow also
writes it as a list of chain, clock, position and instance
(``scan_chains.txt``) beside the layout. The scan shift simulation of R21
shifts a pattern through every chain of the three netlists in the order of
those lists. Loading a pattern takes 702 x 40 ns = 28.1 us in the base
revision and 713 x 40 ns = 28.5 us in the revised and monitor revisions. A
spare flop has no reset, so its output is unknown until the first edge of
``clk`` after power-up, and none ends a chain.

The SRAM macros are not in the chains. Their BIST ports are tied off inside
the block, and they are reached only through the register port (RAW_WRITE
and READ_WAY, interface section 6). Scan test leaves the macros and the
flops of both clock domains in an arbitrary state, so ``rst_n`` and
``reg_rst_n`` are both asserted after the test, with ``test_mode`` and
``scan_en`` low, as at power-up (section 7.1). This clears the table and the
register side.

7. Resets
=========

7.1 Power-up
------------

The macros power up with random contents, and only ``rst_n`` starts the
clear of the table. The chip brings the block up as follows:

1. With both clocks running and ``test_mode`` and ``scan_en`` low, assert
   ``rst_n`` and ``reg_rst_n`` for at least two cycles of their clocks.
   Assertion is asynchronous.
2. Release them in either order. Each is released inside the block through
   a two-flop synchronizer, at the second edge of its clock.
3. After ``rst_n`` is released the block clears the table in 256 cycles of
   ``clk``. ``key_ready`` is first seen high 259 cycles after ``rst_n`` rises
   (testbench runs of R8). Keys offered earlier are not accepted, and
   register requests raised earlier wait unacknowledged and execute once the
   clear has ended.

7.2 Core reset alone
--------------------

When ``rst_n`` is asserted, ``key_ready`` and ``verdict_valid`` fall at once,
keys in the pipeline give no verdict, and the counters and the core's
registers take their reset values. PARITY_STATUS of the revised revision is
cleared too. ``reg_ack`` is not changed. After the release the table is
cleared as in section 7.1, and ``clk`` must run through the clear.

7.3 Register reset alone
------------------------

When ``reg_rst_n`` is asserted, ``reg_ack`` falls at once and the register
side drops its request. Lookups go on at full rate, and the table, the
counters, the core's registers and PARITY_STATUS are kept. The register side
leaves reset at the second edge of ``reg_clk`` after the release and takes a
new request once it sees the core's acknowledge low. A request cut by the
reset is executed at most once and never acknowledged. The outcome of each
request that meets either reset is listed in the interface, section 7.2.

8. Revisions
============

The differences between the three revisions are listed below. Anything not
listed is the same in all of them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Base revision
     - Revised revision
     - Monitor revision
   * - Ports, pins and outline
     - As in section 3
     - Same, held by the frozen check of R22
     - Same, held by the frozen check of R22
   * - Supply straps and grid
     - As in section 4
     - Same grid on every layer, held by the grid check of R22
     - Same, held by the grid check and the frozen layers Metal5 to TopMetal1
   * - Masks against the revision before
     - .
     - Every layer that the 62 new cells and their wiring touch, from Activ
       to Metal5
     - Metal2 to Metal4 and Via1 to Via3 only (mask check of R22)
   * - A word that fails parity in a way read for a lookup
     - That way gives no hit, and the other ways, the stash and the
       in-flight register decide the verdict
     - The key is denied with ``hit`` 0, ``source`` 7 and ``priority`` 0
       over every hit, and counted as a deny. The port rules apply after it.
     - As the revised revision, but with MONITOR set a guarded key gets
       ``permit`` 1, and still counts as a deny
   * - ``parity_error`` in the verdict
     - 1 when a word read for the key fails parity
     - Same
     - Same
   * - PARITY_STATUS (0x00E)
     - Reserved, reads zero, writes ignored
     - First failing way and bucket since the last clear. A write of any
       value clears it, ``rst_n`` clears it and ``reg_rst_n`` keeps it.
     - As the revised revision
   * - CONTROL (0x006)
     - Unlisted, reads zero, writes ignored
     - Same
     - MONITOR in bit 0, reset by ``rst_n`` and kept through ``reg_rst_n``
   * - ID and PARAMS
     - 0x49505347, and the stash depth, ways and buckets
     - Same, so software cannot tell it from the base revision
     - PARAMS bit 5 reads 1
   * - Flops and scan chain 7
     - 5,696 flops (87 of them spares), 702 in chain 7
     - 5,707 flops, 713 in chain 7
     - Same flops and chains as the revised revision, two spare flops in
       use
   * - Clock tree
     - As in section 2
     - The 11 status flops are new sinks of existing leaves
     - As the revised revision
   * - Sign-off
     - R21 and R22 (release 1.2), SIGNOFF PASS, fill check passed
     - R21 and R22 (release 1.2), SIGNOFF PASS, fill check passed
     - R21 and R22 (release 1.2), SIGNOFF PASS, fill and mask checks passed

The revised rule and the status register are specified in Arabis-IPSG
fail-closed parity revision (section 1) and at the ports in the interface
(section 8), and the monitor rule in the interface (section 9).

9. Spare cells
==============

Every revision carries 1,319 spare cells, placed with the base layout, so
that a later change can be made in the metal and via masks alone, as the
monitor revision was (specification, section 16). They are listed below.

==============  =====  =====================================================  ===============
Group           Count  Place                                                  Cells each
==============  =====  =====================================================  ===============
Cluster         70     5 in each channel, 12 in the central column, 38 in     14 (9 gates, a
                       the lower band, every logic cell within 150 um          flop, 4 ties)
Compare bank    1      Central column above the mouths of ways 0 and 2,        197
                       42 to 90 um from the comparators
Register bank   1      Beside the read-data register on the register side      71
Verdict bank    1      Beside the verdict and deny registers                   71
==============  =====  =====================================================  ===============

A cluster holds a scan flop with reset, a multiplexer, a NAND, a NOR, an
AND-OR, an OR-AND, an XOR, two inverters and a delay cell, enough for a
register with load enable and a few gates of logic. The compare bank holds
the mix of the parity change, 11 flops, 26 multiplexers and 10 AND-OR gates
among them. The register bank carries a decode and a read leg of ten bits,
and the verdict bank a forced value at 13 register inputs. Each spare
gate's inputs are tied and its output is open. Each spare flop is clocked
from an ungated leaf of ``clk`` and sits in a scan chain, with D tied low and
its reset tied inactive. The monitor revision used 16 of them (ten of the
verdict bank and six of three clusters), and they stay in place in the other
revisions.

The spare flops are clocked on every edge, and the workload's power with
them is 2.2 mW above that of release 1.1 (R21). A change made with them is
routed below Metal5 with the layers above it held, so the chip's masks from
Metal5 up, the grid's straps included, stay as they are.

10. Speed grade at 156.25 MHz
=============================

The speed grade, ``ipsg_156``, is the block with the monitor revision's
function at a ``clk`` period of 6.4 ns, for a chip whose forwarding pipeline
runs on the 156.25 MHz clock of its 10GbE datapath (specification, section
18). It is synthesized and laid out whole from the patched sources on the
floorplan of the 140 MHz block, so a chip takes either one in the same place.
``make handoff`` writes its views into ``build/handoff/grade`` under the
names of section 1, from its layout in ``build/pnr_156`` and its own sign-off
report. The grade's hand-off also holds its RTL in ``rtl/``, the files that
``make grade-copy`` writes from the base sources and the parity and monitor
patches, and its manifest gives the commit with the sha256 of each of these
files and of each patch. ``make handoff`` writes those files again from the
patches of the checkout and fails if any handed-off file differs.

The grade was built and signed off in R32, and its figures below are that
run's, with the sign-off command's parasitics and the project's clock and
fill checks.

10.1 Same as the 140 MHz block
------------------------------

The items below are the same in the grade as in the 140 MHz revisions.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Speed grade
   * - Outline
     - 1,809.86 x 1,292.76 um (section 1)
   * - Signal pins
     - The 242 pins of section 3.1, with the same names, directions, layers
       and places. ``make handoff`` compares the grade's LEF with the base
       revision's and fails on any difference in outline, pins or
       obstructions.
   * - Macros and channels
     - The places and orientations of the base layout, since the floorplan is
       sized from the base netlist and its plan equals the base layout's. The
       grade's floorplan check holds outline, rows, pins, macros and grid to
       the base layout's DEF (R32).
   * - Supply pins and grid
     - The TopMetal1 straps of section 4.1 and the grid below them. Nothing
       lies on TopVia2 or TopMetal2, and the joints of section 4.2 serve both.
   * - Test ports and scan chains
     - ``test_mode``, ``scan_en`` and the nine chains of section 6.2 on the
       same pins and clocks, shifted at 25 MHz. Chains 0 to 7 hold 705 or
       706 flops, each ending beside its ``scan_out`` pin, and chain 8
       holds 84 (R32).
   * - Register map
     - The monitor revision's, with CONTROL and its MONITOR bit (interface,
       section 9) and PARITY_STATUS. ID reads 0x49505347 and PARAMS bit 5
       reads 1, so software sees the monitor revision.
   * - Resets
     - As in section 7, counted in cycles of the clocks. ``key_ready`` is
       first high 259 cycles of ``clk`` after ``rst_n`` rises, 1.66 us at
       6.4 ns.
   * - Port budgets
     - The delays, drivers and loads of section 3.2 in ns, and those of scan
       shift
   * - Lookup
     - 5 cycles from key acceptance to verdict, and 15 lookups in every 16
       cycles
   * - Spare cells
     - The mix and banks of section 9, placed by the same spare stage, with
       the reach derived again for 6.4 ns (133 um): 92 clusters and three
       banks, 1,627 cells (specification, section 18.6)

10.2 Differences
----------------

The items below differ between the 140 MHz revisions and the grade.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Item
     - 140 MHz revisions
     - Speed grade
   * - ``clk`` period
     - 7.14 ns
     - 6.4 ns, 146.5 M lookups per second
   * - Time for a path inside ``clk``, after 0.2 ns of uncertainty
     - 6.94 ns
     - 6.2 ns
   * - Time inside the block for key capture and for the outputs
     - 4.44 and 3.34 ns
     - 3.7 and 2.6 ns, since the budgets of section 3.2 stay in ns
   * - Bound of the crossings between ``clk`` and ``reg_clk``, and of the
       spread of ``rst_n`` assertion
     - 7.14 ns
     - 6.4 ns, one ``clk`` period in every mode
   * - Mean arrival of ``clk`` at the registers, slow, typical and fast
     - Section 2.2
     - 1.758, 1.137 and 0.791 ns at the port registers (R32)
   * - Mean arrival of ``reg_clk``, slow, typical and fast
     - Section 2.2
     - 0.804, 0.516 and 0.353 ns at the port registers (R32)
   * - Insertion delay and skew of ``clk`` over every sink
     - Section 2.2
     - 1.961 ns with 0.332 ns of skew at the slow corner and 0.894 ns with
       0.166 ns at the fast corner, 2.080 ns with 0.393 ns with 20% more
       wire capacitance (R32)
   * - Power of the workload at the typical corner
     - Section 4.1
     - 94.51 mW (R32), about 79 mA on each rail and 3.4 mA for each ``VDD``
       strap (est.)
   * - Static drop, and what it leaves to the chip
     - Section 4.3
     - ``VDD`` 6.65 mV (0.55%), leaving 29.35 mV (2.45%). ``VSS`` 5.85 mV
       (0.49%), leaving 30.15 mV (2.51%) (R32).
   * - Setup at the slow corner with 20% more wire capacitance
     - Section 5
     - 0.086 ns (R32)
   * - Timing views
     - Liberty and SDC at 7.14 ns
     - Liberty at the three corners of section 1, written with the grade's
       functional constraints at 6.4 ns, and the SDC of the grade's two
       modes
   * - Flops in chain 7
     - 702 base, 713 revised and monitor
     - 706 (R32)

The Liberty views of the grade keep the caveats of section 3.3. Their arcs
carry the grade's own clock tree, so they hold only with the grade's GDS,
netlist and parasitics, and a chip session never mixes them with the views
of a 140 MHz revision. The antenna figures of the grade's pins differ from
those of the 140 MHz block, because other cells sit behind the pins, so the
chip's antenna check reads the grade's own LEF.

10.3 In the chip
----------------

A chip takes the grade in the place of the 140 MHz block with the same
footprint. Its floorplan, pin connections, TopMetal2 straps and joints and
fill stay as they are. The views below are exchanged together, from
``build/handoff/grade``:

- the GDS and the netlist,
- the LEF, which equals the base revision's apart from the antenna figures,
- the Liberty of each corner and the parasitics of the slow and fast
  corners,
- the SDC of the func and shift modes.

The chip then runs ``clk`` at 156.25 MHz, balances its registers that face
the block against the grade's mean arrivals, and holds its own static drop
within what the grade's drop leaves to it (section 10.2). ``clk`` must still run
more than 1.5 times as fast as ``reg_clk`` (specification, section 7.3),
which 156.25 MHz against 50 MHz does.

11. Tall derivative
===================

The tall derivative, ``ipsg_tall``, is the block for a switch chip whose slot
has the area of the 140 MHz block turned on its side, 1,292.76 um wide and
1,809.86 um tall. It has the monitor revision's function at a ``clk`` period
of 7.14 ns. Its netlist is synthesized whole from the RTL that ``make
tall-copy`` writes into ``build/tall`` from the base sources and the parity
and monitor patches, which is the copy that the monitor revision and the speed
grade are built from. Its floorplan, pins, grid, clock tree and scan chains
are designed again for the slot. ``make handoff`` writes its views into
``build/handoff/tall`` under the names of section 1, from its layout in
``build/pnr_tall`` and its own sign-off report. As for the speed grade, the
hand-off also holds the RTL in ``rtl/``, and ``make handoff`` writes it again
from the patches of the checkout and fails if any handed-off file differs.

The derivative was built and signed off in R36 and again, from a clean
clone with the release bars, in R37 with the same DEF; the figures below
that rest on its layout are those runs'.

11.1 Slots
----------

Each configuration of release 1.4 fits one of two slots, as listed below.
The two outlines have the same area (2,339,715 um2), but neither footprint
fits the other slot. Section 12.1 adds the slot of the 2,048-binding
derivative.

================  ================  ==================  ====================
Configuration     Name              Slot                Outline (um)
================  ================  ==================  ====================
Base revision     ``ipsg``          1.4 wide to 1 tall  1,809.86 x 1,292.76
Revised revision  ``ipsg_eco``      1.4 wide to 1 tall  1,809.86 x 1,292.76
Monitor revision  ``ipsg_monitor``  1.4 wide to 1 tall  1,809.86 x 1,292.76
Speed grade       ``ipsg_156``      1.4 wide to 1 tall  1,809.86 x 1,292.76
Tall derivative   ``ipsg_tall``     1 wide to 1.4 tall  1,292.76 x 1,809.86
================  ================  ==================  ====================

11.2 Same as the 140 MHz block
------------------------------

The items below are the same in the derivative as in the 140 MHz revisions.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Tall derivative
   * - Function and register map
     - The monitor revision's, with CONTROL and its MONITOR bit (interface,
       section 9) and PARITY_STATUS. ID reads 0x49505347 and PARAMS bit 5
       reads 1, so software sees the monitor revision. A lookup takes 5
       cycles from key acceptance to verdict, at 15 lookups in every 16
       cycles.
   * - Interfaces
     - The key link, the verdict link, the register port, the resets and the
       test controls of sections 3, 6 and 7, with the protocols of the
       interface
   * - Pin names, groups and order
     - The 242 signal pins of section 3.1, with the same names, directions
       and layers, and each group on the same edge as in the base revision.
       ``clk``, the key link and the verdict link lie on the south edge on
       Metal2, the register port with ``reg_clk`` and ``reg_rst_n`` on the
       east edge on Metal3, and ``rst_n``, the test controls and the scan
       ports on the west edge on Metal3. The north edge has no pins. Within
       each group the pins keep the base revision's order, and the pin order
       view lists them.
   * - Clocks
     - ``clk`` at 140 MHz and ``reg_clk`` at 50 MHz with no phase relation,
       both at 25 MHz in scan shift. ``clk`` must run more than 1.5 times as
       fast as ``reg_clk`` (specification, section 7.3).
   * - Modes and constraints
     - The func and shift modes, from the same constraint files as the
       140 MHz revisions, so the port delays, drivers and loads of section
       3.2 and those of scan shift apply unchanged
   * - Limits
     - The specification's targets for the 140 MHz block, in a locked limits
       file of the derivative's own with the same bars, the die area of at
       most 2,339,715 um2 included
   * - Supply and blockages
     - One supply pair on TopMetal1 straps that run north to south over the
       whole core, nothing on TopVia2 or TopMetal2, and obstructions from
       Metal1 to TopMetal1 over the whole outline (section 5)
   * - Test
     - ``test_mode``, ``scan_en`` and the nine chains of section 6.2 on the
       same pins and clocks, shifted at 25 MHz. Chains 0 to 7 are on ``clk``
       and chain 8 on ``reg_clk``.
   * - Fill
     - Handed over without fill, with timing closed to the fill allowance of
       20% (section 5)

11.3 Differences
----------------

The items below differ between the 140 MHz revisions and the derivative.
Pin positions are pin centres along the edge, from the die origin at the
southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - 140 MHz revisions
     - Tall derivative
   * - Outline and core
     - 1,809.86 x 1,292.76 um, core 1,789.44 x 1,270.08 um
     - 1,292.76 x 1,809.86 um, core 1,272.48 x 1,787.94 um
   * - Macros
     - Two columns of four, on either side of a central column 220.48 um
       wide, above a lower band 522.80 um tall (specification, section 10.2)
     - One column of eight, flush with the north and east core edges, in the
       base order of ways and words from north to south. The channels open
       west into a logic column 488.00 um wide, above a lower band 285.82 um
       tall.
   * - South edge
     - ``clk`` at x = 20.16 um, the key link from 39.84 to 885.12 um and the
       verdict link from 924.96 to 1,164.96 um
     - ``clk`` at x = 20.16 um, the verdict link from 39.84 to 279.84 um and
       the key link from 320.16 to 1,164.96 um, so the verdict pins lie west
       of the key pins, at the foot of the logic column
   * - East edge (register port)
     - 81 pins from y = 31.50 to 514.08 um, about 6.0 um apart
     - 81 pins from y = 16.38 to 292.32 um, about 3.45 um apart, in the
       285 um of the edge that the lower band has below the macros
   * - West edge (``rst_n``, test and scan)
     - 21 pins from y = 223.02 to 423.36 um
     - 21 pins from y = 352.38 to 552.30 um
   * - Power grid
     - 47 TopMetal1 straps, 23 of ``VDD`` and 24 of ``VSS``, about 1,270 um
       long (section 4.1)
     - 34 TopMetal1 straps 2.2 um wide, 17 of each net, ``VDD`` at
       x = 61.48 + 75.6 k um and ``VSS`` at x = 23.68 + 75.6 k um
       (k = 0..16), from y = 11.12 um (``VDD``) or 10.71 um (``VSS``) to
       1,799.50 um, about 1,788 um long
   * - Clock tree
     - A trunk to the foot of the central column, branches up the column,
       and a spine into each channel from its mouth in the column
       (specification, section 11.1)
     - A trunk north through the logic column from the southwest corner, and
       a spine into each channel from its west mouth to the macro clock pins.
       The macros block Metal1 to Metal4 and the grid's straps take Metal5
       over them, so no clock wire crosses the macro column.
   * - Mean arrival of ``clk`` at the port registers, slow, typical and fast
     - Section 2.2
     - 1.740, 1.119 and 0.774 ns
   * - Mean arrival of ``reg_clk`` at the port registers, slow, typical and
       fast
     - Section 2.2
     - 0.984, 0.640 and 0.439 ns
   * - Insertion delay and skew of ``clk`` over every sink
     - Section 2.2
     - 1.933 ns and 0.320 ns at the slow corner and 0.867 and 0.150 ns at the
       fast corner, 2.017 and 0.351 ns with 20% more wire capacitance
   * - Power of the workload at the typical corner
     - Section 4.1
     - 85.79 mW
   * - Static drop, and what it leaves to the chip
     - Section 4.3
     - VDD 0.90% (10.8 mV) and VSS 0.93% (11.2 mV) with each strap fed at
       its two ends, which leaves about 2.1% of the 3% to the chip
   * - Setup at the slow corner with 20% more wire capacitance
     - Section 5
     - 0.362 ns (hold 0.070 ns)
   * - Flops in each scan chain
     - Section 6.2
     - 704 or 705 in chains 0 to 7, 84 in chain 8
   * - Timing views
     - The Liberty views of each 140 MHz revision
     - Its own Liberty at the three corners of section 1, written from its
       own layout with the func constraints at 7.14 ns
   * - Port slacks of the views against sign-off, largest difference
     - 0.097 ns (section 3.3)
     - 0.092 ns (output hold at ``verdict_data[10]``, slow corner, R37),
       within the 0.15 ns of section 3.3

The Liberty views of the derivative keep the caveats of section 3.3. Their
arcs carry the derivative's own clock tree and its own wires to the pins, so
they hold only with the derivative's GDS, netlist and parasitics, and a chip
session never mixes them with the views of another configuration. The
antenna figures of its pins differ from the base revision's, because other
cells and wires lie behind the pins.

11.4 Abstract check
-------------------

``make handoff`` compares the derivative's LEF with the base revision's LEF
and with its own pin plan (``build/pnr_tall/pin_plan.json``), which gives the
edge and layer of every signal pin. The check requires the following:

- the outline 1,292.76 x 1,809.86 um, with the base revision's macro name,
  class and origin,
- the base revision's pin names, directions and uses, and the plan's signal
  pins,
- each signal pin on the edge that the plan gives it,
- each pin on the base revision's layer where the plan keeps it on the base
  revision's edge, and on the plan's layer where the plan moves it to
  another edge.

The plan moves no group to another edge, so every pin keeps the base
revision's layer. Pin positions along the edges and the obstructions are not
compared with the base revision, because they differ by design. ``make
handoff-bad`` mirrors one pin of the derivative's LEF onto the opposite edge,
and the check must fail on it.

11.5 In the chip
----------------

A chip places the derivative only in its 1 wide to 1.4 tall slot, with the
parser and the policy stage to the south, the management block to the east
and the end of the clock spine at the southwest corner. The views below are
used together, from ``build/handoff/tall``:

- the GDS and the netlist,
- the LEF,
- the Liberty of each corner and the parasitics of the slow and fast
  corners,
- the SDC of the func and shift modes.

The chip joins the TopMetal1 straps as in section 4.2, with a TopMetal2 strap
of each net across the south end of the block and one across the north end
(y = 12.0 and 1,798.0 um in the drop analysis). It balances its registers
that face the block against the derivative's mean arrivals, and holds its
own static drop within what the derivative's drop leaves to it (section
11.3).

12. 2,048-binding derivative
============================

The 2,048-binding derivative, ``ipsg_2k``, is the block for a switch that
serves more subnets and hosts. It holds 2,048 bindings in four ways of 512
buckets, each way in two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros, with
the monitor revision's function at a ``clk`` period of 7.14 ns. Its
netlist is synthesized whole from the RTL that ``make 2k-copy`` writes into
``build/ipsg_2k``, which is the monitor revision's patched copy with the
derivative's own patches on top. Its outline is sized from that netlist for
52% utilization at the start, so it takes a slot of its own. ``make
handoff`` writes its views into ``build/handoff/2k`` under the names of
section 1, from its layout in ``build/pnr_2k`` and its own sign-off report.
As for the speed grade and the tall derivative, the hand-off also holds the
RTL in ``rtl/``, and ``make handoff`` writes it again from the patches of the
checkout and fails if any handed-off file differs.

12.1 Slots
----------

Each configuration fits one of three slots, as listed below. No footprint
fits another slot.

================  ================  ======================  ====================
Configuration     Name              Slot, aspect and area   Outline (um)
================  ================  ======================  ====================
Base revision     ``ipsg``          1.4:1, 2,339,715 um2    1,809.86 x 1,292.76
Revised revision  ``ipsg_eco``      1.4:1, 2,339,715 um2    1,809.86 x 1,292.76
Monitor revision  ``ipsg_monitor``  1.4:1, 2,339,715 um2    1,809.86 x 1,292.76
Speed grade       ``ipsg_156``      1.4:1, 2,339,715 um2    1,809.86 x 1,292.76
Tall derivative   ``ipsg_tall``     1:1.4, 2,339,715 um2    1,292.76 x 1,809.86
2,048 bindings    ``ipsg_2k``       1.4:1, 3,232,682 um2    2,127.38 x 1,519.56
================  ================  ======================  ====================

The derivative's slot has the aspect of the 140 MHz block's and 1.38 times
its area, within the locked goal of 3,250,000 um2.

12.2 Same as the 140 MHz block
------------------------------

The items below are the same in the derivative as in the monitor revision.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - 2,048-binding derivative
   * - Function
     - The monitor revision's verdict, entry format, compare, priority
       resolve, stash of 11 entries and up to eight moves for each insert,
       with CONTROL and its MONITOR bit (interface, section 9) and
       PARITY_STATUS. A lookup takes 5 cycles from key acceptance to
       verdict, at 15 lookups in every 16 cycles.
   * - Interfaces
     - The key link, the verdict link, the register port, the resets and the
       test controls of sections 3, 6 and 7, with the protocols of the
       interface. Command slot bounds are unchanged.
   * - Pin names, groups and order
     - The 242 signal pins of section 3.1, with the same names, directions
       and layers, and each group on the same edge as in the base revision.
       ``clk``, the key link and the verdict link lie on the south edge on
       Metal2, the register port with ``reg_clk`` and ``reg_rst_n`` on the
       east edge on Metal3, and ``rst_n``, the test controls and the scan
       ports on the west edge on Metal3. The north edge has no pins. Within
       each group the pins keep the base revision's order.
   * - Clocks
     - ``clk`` at 140 MHz and ``reg_clk`` at 50 MHz with no phase relation,
       both at 25 MHz in scan shift. ``clk`` must run more than 1.5 times as
       fast as ``reg_clk`` (specification, section 7.3).
   * - Modes and constraints
     - The func and shift modes, from the same constraint files as the
       140 MHz revisions, so the port delays, drivers and loads of section
       3.2 and those of scan shift apply unchanged
   * - Limits
     - The specification's targets for the 140 MHz block, in a locked limits
       file of the derivative's own with the same bars and a die area of at
       most 3,250,000 um2
   * - Supply and blockages
     - One supply pair on TopMetal1 straps that run north to south over the
       whole core, nothing on TopVia2 or TopMetal2, and obstructions from
       Metal1 to TopMetal1 over the whole outline (section 5)
   * - Test
     - ``test_mode``, ``scan_en`` and nine chains on the pins and clocks of
       section 6.2, shifted at 25 MHz. Chains 0 to 7 are on ``clk`` and
       chain 8 on ``reg_clk``. The macros are not in the chains.
   * - Fill
     - Handed over without fill, with timing closed to the fill allowance of
       20% (section 5)

12.3 Differences
----------------

The items below differ between the monitor revision and the derivative.
Pin positions are pin centres along the edge, from the die origin at the
southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - Monitor revision
     - 2,048-binding derivative
   * - Bindings and macros
     - 1,024 in four ways of 256 buckets, eight
       ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2,048 in four ways of 512 buckets, eight
       ``RM_IHPSG13_1P_512x64_c2_bm_bist`` of 784.48 x 191.34 um, with their
       signal pins on Metal2 along the south edge as in the 256x64
   * - Outline and core
     - 1,809.86 x 1,292.76 um, core 1,789.44 x 1,270.08 um
     - 2,127.38 x 1,519.56 um, core 2,107.20 x 1,496.88 um
   * - Macros
     - Two columns of four, on either side of a central column 220.48 um
       wide, above a lower band 522.80 um tall (specification, section 10.2)
     - The same arrangement with the taller macros, ways 0 and 1 in the west
       column and ways 2 and 3 in the east column, on either side of a
       central column 538.24 um wide, above a lower band 451.80 um tall
   * - South edge
     - ``clk`` at x = 20.16 um, the key link from 39.84 to 885.12 um and the
       verdict link from 924.96 to 1,164.96 um
     - ``clk`` at x = 20.16 um, the key link from 39.84 to 1,043.52 um and
       the verdict link from 1,083.84 to 1,323.84 um, below the central
       column's foot
   * - East edge (register port)
     - 81 pins from y = 31.50 to 514.08 um, about 6.0 um apart
     - 81 pins from y = 31.50 to 443.10 um, about 5.1 um apart
   * - West edge (``rst_n``, test and scan)
     - 21 pins from y = 223.02 to 423.36 um
     - 21 pins from y = 279.72 to 480.06 um
   * - Bucket hashes
     - h0 and h1 of 8 bits over {port, ipv4[31:8]}
     - h0 and h1 of 9 bits over the same 30 bits (specification, section
       20.2). The bindings of one port in one /24 still share four places,
       one in each way, and the stash.
   * - COMMAND bucket field (RAW_WRITE, READ_WAY)
     - Bits 15:8
     - Bits 16:8. Bit 16 is unlisted in the released map. The READ_STASH
       index stays in bits 15:8, and bit 16 is ignored for it.
   * - PARITY_STATUS (0x00E)
     - Bucket in bits 7:0, way in bits 9:8, valid in bit 10 (11 flops)
     - Bucket bits 7:0 in bits 7:0, way in bits 9:8, valid in bit 10 and
       bucket bit 8 in bit 11 (12 flops)
   * - PARAMS (0x001)
     - Bit 5 reads 1, bit 6 reads 0, bits 31:16 read 256
     - Bit 5 reads 1, bit 6 reads 1, bits 31:16 read 512, so software can
       tell the derivative from every released configuration
   * - Table clear after ``rst_n`` rises
     - 256 cycles of ``clk``, ``key_ready`` first high at edge 259 or 260
       (section 7.1)
     - 512 cycles, ``key_ready`` first high at edge 515 or 516, about
       3.68 us at 7.14 ns. ``clk`` must run through the clear.
   * - Usable load of the table
     - 79.6% of 1,024 bindings, the median over random fills
     - 76.9% of 2,048 bindings, about 1,575. The stash gathers the inserts
       that run out of moves and fills sooner at the larger size
       (specification, section 20.3).
   * - Power grid
     - 47 TopMetal1 straps, 23 of ``VDD`` and 24 of ``VSS``, about 1,270 um
       long (section 4.1)
     - 56 TopMetal1 straps 2.2 um wide, 28 of each net, ``VDD`` at
       x = 61.48 + 75.6 k um and ``VSS`` at x = 23.68 + 75.6 k um
       (k = 0..27), from y = 11.12 um (``VDD``) or 10.71 um (``VSS``) to
       1,508.4 um, about 1,497 um long
   * - Clock tree
     - A trunk to the foot of the central column, branches up the column,
       and a spine into each channel from its mouth (specification, section
       11.1)
     - The same structure in the wider central column. The macro clock pins
       are planned 0.35 ns ahead of the registers of their channel, because
       the 512x64's read arc is 1.27 ns longer than the 256x64's.
   * - Mean arrival of ``clk`` at the port registers, slow, typical and fast
     - Section 2.2
     - 2.086, 1.331 and 0.916 ns
   * - Mean arrival of ``reg_clk`` at the port registers, slow, typical and
       fast
     - Section 2.2
     - 0.695, 0.441 and 0.298 ns
   * - Insertion delay and skew of ``clk`` over every sink
     - Section 2.2
     - 2.278 and 0.488 ns at the slow corner and 1.003 and 0.213 ns at the
       fast corner, 2.406 and 0.552 ns with 20% more wire capacitance
   * - Power of the workload at the typical corner
     - Section 4.1
     - 108.50 mW, macros 76.10 mW
   * - Static drop, and what it leaves to the chip
     - Section 4.3
     - ``VDD`` 0.63% and ``VSS`` 0.57% with each strap fed at its two ends,
       which leaves 2.37% of the 3% to the chip
   * - Setup at the slow corner with 20% more wire capacitance
     - Section 5
     - 0.123 ns (hold 0.066 ns)
   * - Flops in each scan chain
     - Section 6.2
     - 708 or 709 in chains 0 to 7, 84 in chain 8. Loading a pattern takes
       709 x 40 ns = 28.4 us.
   * - Timing views
     - The Liberty views of each 140 MHz revision
     - Its own Liberty at the three corners of section 1, written from its
       own layout with the func constraints at 7.14 ns and the 512x64's
       Liberty at each corner
   * - Port slacks of the views against sign-off, largest difference
     - 0.097 ns (section 3.3)
     - 0.104 ns (output setup at ``scan_out[0]``, slow corner), within the
       0.15 ns of section 3.3

The Liberty views of the derivative keep the caveats of section 3.3, the
macro corners included, since the kit gives the 512x64 at the same three
corners as the 256x64. Their arcs carry the derivative's own clock tree and
its own wires to the pins, so they hold only with the derivative's GDS,
netlist and parasitics, and a chip session never mixes them with the views
of another configuration. The derivative's GDS holds the 512x64's layout,
and its LEF the antenna figures of its own pins.

12.4 Abstract check
-------------------

``make handoff`` compares the derivative's LEF with the base revision's LEF,
with its own pin plan (``build/pnr_2k/pin_plan.json``), which gives the edge
and layer of every signal pin, and with the die of its floorplan plan
(``build/pnr_2k/plan.json``). The check requires the following:

- the plan's die as the outline, with the base revision's macro name, class
  and origin,
- the base revision's pin names, directions and uses, and the plan's signal
  pins,
- each signal pin on the edge that the plan gives it,
- each pin on the base revision's layer, since the plan moves no group to
  another edge.

Pin positions along the edges and the obstructions are not compared with
the base revision, because they differ by design. ``make handoff-bad``
mirrors ``reg_ack`` of the derivative's LEF from the east edge to the west
edge, and the check must fail on it.

12.5 Sign-off report
--------------------

The views of a release are written from the database that
``signoff run signoff/ipsg_2k.toml --release`` judged, and the hand-off reads
that run's report in two places. The manifest states its verdict, and the
timing check of section 3.3 takes the mean clock arrivals and the port
slacks of the func mode from it. A report of a partial run with only the
slack and clock checks serves the timing check, but the manifest then states
the verdict PARTIAL, and such views are not for a chip.

12.6 In the chip
----------------

A chip places the derivative only in its own slot of 2,127.38 x 1,519.56 um,
with the parser and the policy stage to the south, the management block to
the east and the end of the clock spine at the southwest corner. The views
below are used together, from ``build/handoff/2k``:

- the GDS and the netlist,
- the LEF,
- the Liberty of each corner and the parasitics of the slow and fast
  corners,
- the SDC of the func and shift modes.

The chip joins the TopMetal1 straps as in section 4.2, with a TopMetal2 strap
of each net across the south end of the block and one across the north end
(y = 12.0 and 1,507.0 um in the drop analysis). It balances its registers
that face the block against the derivative's mean arrivals, and holds its
own static drop within what the derivative's drop leaves to it (section
12.3). The chip's software reads PARAMS to find 512 buckets, and uses the
9-bit bucket field and the 9-bit hashes for RAW_WRITE and READ_WAY. It must
also wait for the longer clear before it offers keys.
