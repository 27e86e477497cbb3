==========================================
Arabis-IPSG IP source guard lookup
==========================================

1. Overview
===========

Arabis-IPSG checks the source of every ingress packet of a 52-port access
switch (48 x 1GbE, 4 x 10GbE) against up to 1,024 bindings learned by DHCP
snooping. A key of port, VLAN, MAC and IPv4 source is hashed twice, read from
four ways of 256 buckets held in eight single-port SRAM macros and from a
stash held in flops, compared under each entry's masks, and resolved by
priority into a permit or deny verdict. No match gives deny. An update engine
inserts and deletes bindings through the register port while lookups
continue.

The block is one flat level, ``ipsg``, in IHP SG13G2. The core clock ``clk``
runs at 140 MHz (7.14 ns) and the register port runs on its own clock
``reg_clk`` at 50 MHz. The design has full scan and clock gating.

The block sustains 15 lookups in every 16 cycles, which is 131 M lookups/s
against the 130.9 Mpps that the ports reach at minimum frame size. The
latency from key acceptance to verdict is 5 cycles, against a limit of 7.

1.1 Units
---------

The block is built from the units below, one module per file.

=================================  ==============================================================
Module                             Contents
=================================  ==============================================================
``ipsg``                           Top level
``ipsg_pkg``                       Entry format, hash functions, compare functions
``ipsg_key_stage``                 Key capture, h0 and h1, lookup/engine address multiplexer, key pipeline
``ipsg_way``                       Two macros of one way and their read-data registers
``ipsg_sram_256x64``               Wrapper of ``RM_IHPSG13_1P_256x64_c2_bm_bist``
``ipsg_compare``                   Masked and exact compare and parity check of one way
``ipsg_resolve``                   Priority resolve and the verdict register
``ipsg_stash``                     ``STASH_DEPTH`` stash entries, their compare, and the in-flight register
``ipsg_engine``                    Update engine
``ipsg_counters``                  52 deny counters
``ipsg_registers``                 Configuration, status, operands, command issue, read multiplexer
``ipsg_reg_port``                  Register port on ``reg_clk`` and its clock-domain crossing
``ipsg_clock_gate``                Wrapper of ``sg13g2_slgcp_1``
``ipsg_sync``                      Two-flop synchronizer
``ipsg_reset_sync``                Reset synchronizer with test bypass
=================================  ==============================================================

2. Ports
========

The ports are listed below. Every key and register-port signal is synchronous
to its clock. ``key_ready`` and every output leave a flop.

==================  =====  ======  ========  ===============================================
Port                Dir    Width   Clock     Description
==================  =====  ======  ========  ===============================================
``clk``             in     1       .         Core clock, 140 MHz
``rst_n``           in     1       async     Core reset, active low
``key_valid``       in     1       clk       Key offered by the parser
``key_ready``       out    1       clk       Key accepted when both are high at an edge
``key_data``        in     112     clk       Lookup key (section 3.1)
``verdict_valid``   out    1       clk       Verdict valid for one cycle
``verdict_data``    out    24      clk       Verdict (section 3.2)
``reg_clk``         in     1       .         Management clock, 50 MHz, asynchronous to ``clk``
``reg_rst_n``       in     1       async     Register-port reset, active low
``reg_req``         in     1       reg_clk   Request, four-phase handshake
``reg_write``       in     1       reg_clk   1 for a write, 0 for a read
``reg_addr``        in     12      reg_clk   Register address (word address)
``reg_wdata``       in     32      reg_clk   Write data
``reg_ack``         out    1       reg_clk   Acknowledge
``reg_rdata``       out    32      reg_clk   Read data, valid while ``reg_ack`` is high
``test_mode``       in     1       static    Scan test mode (bypasses the reset synchronizers)
``scan_en``         in     1       static    Scan shift enable, drives every clock gate's test enable
``scan_in``         in     9       .         Scan chain inputs (chains 0 to 7 on ``clk``, 8 on ``reg_clk``)
``scan_out``        out    9       .         Scan chain outputs, tied low in the RTL
==================  =====  ======  ========  ===============================================

3. Formats
==========

3.1 Key
-------

The key on ``key_data`` has the fields below. The tag is carried to the
verdict unchanged.

=========  ========  ======================================
Field      Bits      Description
=========  ========  ======================================
ipv4       31:0      IPv4 source address
mac        79:32     Source MAC address
vlan       91:80     VLAN
port       97:92     Ingress port, 0 to 51
tag        111:98    Packet tag from the parser
=========  ========  ======================================

3.2 Verdict
-----------

The verdict on ``verdict_data`` has the fields below.

================  ======  =========================================================
Field             Bits    Description
================  ======  =========================================================
permit            0       1 permits the packet, 0 denies it
hit               1       An entry matched and decided the verdict
parity_error      2       A word read for this lookup failed parity
source            5:3     Way 0 to 3 (codes 0 to 3), stash (4), in-flight register (5), no hit (7)
priority          9:6     Priority of the winning entry, 0 with no hit
tag               23:10   Tag of the key
================  ======  =========================================================

3.3 Entry
---------

An entry is 128 bits in two 64-bit words, one in each macro of its way.
Word 0 holds the fields that both hashes need.

=============  ========  ======================================================
Word 0 field   Bits      Description
=============  ========  ======================================================
ipv4           31:0      Address, bits below the prefix stored as zero
port           37:32     Port
vlan           49:38     VLAN, zero when not compared
prefix         53:50     Prefix length minus 24 (0 is /24, 8 is /32); 9 to 15 act as /32
vlan_care      54        The VLAN is compared
valid          55        The entry is valid
unused         62:56     Zero
parity0        63        Even parity over word 0
=============  ========  ======================================================

=============  ========  ======================================================
Word 1 field   Bits      Description
=============  ========  ======================================================
mac            47:0      MAC, zero when not compared
mac_care       48        The MAC is compared
priority       52:49     Priority, higher wins
action         53        1 permit, 0 deny
unused         62:54     Zero
parity1        63        Even parity over word 1
=============  ========  ======================================================

Even parity means that the XOR of all 64 bits of a word, parity bit included,
is 0. An all-zero word is an invalid entry with good parity. A word is called
bad when its parity fails, and an entry is bad when either word is bad.

An entry is free when it is not bad and its valid bit is 0.

3.4 Compare
-----------

An entry E matches a key K (masked mode) when all of these hold:

- E is valid and (for the ways) not bad,
- E.port equals K.port,
- E.ipv4 equals K.ipv4 on bits 31 down to 32 - (24 + min(E.prefix, 8)),
- E.vlan_care is 0 or E.vlan equals K.vlan,
- E.mac_care is 0 or E.mac equals K.mac.

The stash and the in-flight register hold no parity check: their entries left
the macros with good parity and are held in flops.

An entry E equals an operand O (exact mode) when word 0 bits 62:0 and word 1
bits 48:0 are equal. Priority, action and parity are not compared. Because
insert and delete store and search canonical entries (section 5.2), exact
mode finds the entry with the same value and masks.

3.5 Hashes
----------

Both hashes take the 30-bit vector x = {port[5:0], ipv4[31:8]} and give an
8-bit bucket. With a = x[7:0], b = x[15:8], c = x[23:16] and
d = {2'b00, x[29:24]}:

- h0 = a ^ b ^ c ^ d
- h1 = rotl(a, 1) ^ rotl(b, 3) ^ rotl(c, 5) ^ rotl(d, 7)

where rotl(v, n) rotates the 8-bit value v left by n places. h0 indexes ways
0 and 1, h1 indexes ways 2 and 3. Ways 0 and 1 form group A, ways 2 and 3
group B. The alternate bucket of an entry in group A is its h1, and of an
entry in group B its h0.

The hashes see only the port and the top 24 bits of the address, because a
/24 entry does not care about the rest. All bindings of one port in one /24
therefore share two buckets, which give four places (one in each way), and
the stash. A fifth such binding goes to the stash after its moves, and three
such groups of eight bindings fill the 11-entry stash while most of the table
is free. The table's size spreads bindings over port and /24 pairs, not the
bindings of one pair.

4. Lookup
=========

4.1 Pipeline
------------

A key is accepted at edge 0, when ``key_valid`` and ``key_ready`` are both
high. The stages are listed edge by edge.

=====  ===========================================================================
Edge   Stage
=====  ===========================================================================
0      Key captured in the input register
1      h0 and h1 computed and loaded, or the engine's addresses instead, into the
       address registers of the four ways
2      The macros latch the address (the macro edge of the lookup). In the same
       cycle the key is compared with every stash entry and the in-flight register,
       and each hit is registered with the priority, action and prefix of its entry
3      Read data, 512 bits, registered at the macro pins, with the bucket indices.
       The best of the stash and in-flight hits is registered
4      Each way compared under its masks, parity checked, and per-way hit, priority,
       action, prefix and parity result registered with both bucket indices. When the
       read was the engine's, the engine's decision is registered at this edge instead
5      Priority resolve over the four ways, the stash hit and the in-flight hit into
       the verdict register, with ``verdict_valid`` high for one cycle
6      A deny verdict increments its port's counter
=====  ===========================================================================

A lookup sees the table as it stands at its macro edge: the macros after
every write of earlier edges, and the stash and in-flight register as they
were loaded at earlier edges. Section 5.1 shows that every valid entry is then
in exactly one searched place.

4.2 Resolve
-----------

Among the hits the higher priority wins. Between equal priorities deny wins
over permit, and then the longer prefix wins. Between hits that are equal in
all three, the reported source is free: the implementation takes the lowest
source code. With no hit the verdict is deny with ``hit`` 0, ``source`` 7 and
``priority`` 0.

``parity_error`` is set when any of the four entries read for the lookup is
bad. A bad entry never hits.

Two rules override the result of the resolve:

- A key whose port is 52 to 63 is denied with ``hit`` 0, ``source`` 7 and
  ``priority`` 0, and counts in no counter.
- A key whose port has its bit cleared in PORT_ENABLE is permitted with
  ``hit`` 0, ``source`` 7 and ``priority`` 0, and counts nothing.

The resolve reads PORT_ENABLE at the verdict edge. A write to PORT_ENABLE
therefore applies to every verdict registered at an edge after the one at
which the register takes the written value, whatever stage the key was in.

4.3 Throughput
--------------

A free-running 4-bit slot counter, reset to 0, gives the engine one macro edge
in 16. The engine claims a slot three cycles ahead of its address edge, from
the work it has at that time, and work that arrives later waits for the next
slot. In a claimed slot ``key_ready`` is low in the one cycle whose acceptance
edge would load the address registers at the engine's address edge, so no key
is lost. Otherwise ``key_ready`` is high, and the block accepts at least 15
keys in every 16 cycles at any stash depth, and 16 in 16 while the engine is
idle. ``key_ready`` is low while ``rst_n`` is asserted and during the table
clear that follows it.

5. Update engine
================

5.1 Slots and consistency
-------------------------

Only the engine writes the macros, the stash and the in-flight register. In
its slot the engine drives the address, write enable and write data of every
way. At the macro edge of a slot the macros are read or written, and the stash
and the in-flight register are updated at that same edge. The engine's read
data is registered one edge later, and its decision, taken in one cycle from
the registered read data of all four ways, is registered the edge after. The
decision is carried out in the next slot.

A move writes the in-flight entry over the victim in the macro and loads the
victim into the in-flight register at the same edge. Every valid entry
therefore stays in exactly one searched place (a macro word, the stash or the
in-flight register), and a lookup compares the stash and the in-flight
register in the cycle in which the macros latch its address, so it sees one
consistent table.

5.2 Commands
------------

A command is written to COMMAND with its operand in ENTRY_W0_LO to
ENTRY_W1_HI. The register port acknowledges the write only when the command
has finished, so no command meets another one, and the in-flight register is
empty whenever a command starts. STATUS then holds the result.

Insert and delete first make the operand canonical: valid is set, ipv4 bits
below the prefix, vlan when vlan_care is 0, mac when mac_care is 0 and the
unused bits are cleared, and both parity bits are computed. An operand whose
port is 52 to 63 or whose prefix is 9 to 15 is refused with BAD_ENTRY.

============  ======  ===================================================================
Command       Code    Action
============  ======  ===================================================================
INSERT        1       Insert or update the binding in the operand
DELETE        2       Delete every entry equal to the operand, then drain the stash
RAW_WRITE     3       Write the operand as given, parity bits included, to way and bucket
READ_WAY      4       Copy the entry at way and bucket to READ_W0_LO to READ_W1_HI
READ_STASH    5       Copy stash entry (bucket field) to READ_W0_LO to READ_W1_HI
============  ======  ===================================================================

Any other code finishes at once with BAD_COMMAND. INSERT, DELETE and
RAW_WRITE need every operand register written since the last ``rst_n``, or
they finish with NO_OPERANDS and change nothing. NO_OPERANDS is checked
before BAD_ENTRY. READ_STASH of an index at or above ``STASH_DEPTH`` returns
zero.

5.3 Insert
----------

1. Read slot. The engine reads bucket h0 of ways 0 and 1 and bucket h1 of
   ways 2 and 3, and compares the operand in exact mode with the four entries
   (bad ones never equal) and the stash.
2. If an equal entry is found, it is rewritten in place with the canonical
   operand in the next slot (a way in the lowest-numbered way first, then the
   stash entry of lowest index). Result UPDATED.
3. Else if a candidate entry is free, the operand is written to the free entry
   of lowest way number in the next slot. Result INSERTED with 0 moves.
4. Else if no stash entry is free, the insert is refused. Result FULL.
5. Else if all four candidates are bad, the operand goes to the free stash
   entry of lowest index. Result STASHED.
6. Else a victim is picked among the four candidates that are not bad, by a
   2-bit rotating pointer (the first way at or after the pointer that is not
   bad). The pointer is 0 after ``rst_n`` and advances by one after every
   pick. In the next slot the operand is written over the victim and the
   victim is loaded into the in-flight register. In the same slot the engine
   reads the victim's alternate bucket in the two ways of the other group.
7. From that read, a free entry in the other group (lowest way first) takes
   the in-flight entry in the next slot, and the in-flight register is emptied
   at that edge. Result INSERTED with the number of moves.
8. Else, if fewer than eight moves were made and one of the two entries is not
   bad, the next victim is the first of the two entries that is not bad at
   or after the pointer, counting through the four ways, and step 6 repeats
   for the in-flight entry.
9. Else the in-flight entry goes to the free stash entry of lowest index, and
   the in-flight register is emptied, at one edge. Result STASHED.

A free stash entry exists at step 9 because step 4 found one and no other
command runs. A bad word is never free, never a victim and never equal. It
stays in place, sets PARITY_SEEN in STATUS, and is repaired by RAW_WRITE.
Stored parity bits move unchanged with an entry.

5.4 Delete and stash drain
--------------------------

Delete reads both candidate buckets and compares in exact mode with the four
entries and the stash. In the next slot every equal way entry is written to
zero and every equal stash entry is cleared. Result DELETED, or NOT_FOUND when
nothing was equal.

After every DELETED result the engine drains the stash once. For each valid
stash entry, in index order, it reads the entry's two candidate buckets in one
slot. If a candidate is free, the entry is written there (lowest way first) in
the next slot, and its stash entry is cleared at the same edge. The command
finishes after the last stash entry, and STATUS.moves gives the number of
entries drained, held at 15 when more are drained.

5.5 Table clear
---------------

After ``rst_n`` is released the engine writes zero to all 256 buckets of all
eight macros, one bucket of every way each cycle, because the macros power up
with random contents. ``key_ready`` first rises after the clear, and register
requests wait unacknowledged until it ends. ``reg_rst_n`` never clears the
table.

6. Registers
============

The registers are listed below. The register port carries word addresses.
Reads of unlisted addresses return zero and writes to them are ignored.

=========  ================  ======  ============  ==================================================
Address    Name              Access  Reset         Description
=========  ================  ======  ============  ==================================================
0x000      ID                R       0x49505347    Block identifier
0x001      PARAMS            R       .             [4:0] STASH_DEPTH, [15:8] 4 ways, [31:16] 256 buckets
0x004      PORT_ENABLE_LO    RW      0xFFFFFFFF    Guard enable of ports 0 to 31
0x005      PORT_ENABLE_HI    RW      0x000FFFFF    Guard enable of ports 32 to 51 in bits 19:0
0x008      ENTRY_W0_LO       RW      0             Operand word 0, bits 31:0
0x009      ENTRY_W0_HI       RW      0             Operand word 0, bits 63:32
0x00A      ENTRY_W1_LO       RW      0             Operand word 1, bits 31:0
0x00B      ENTRY_W1_HI       RW      0             Operand word 1, bits 63:32
0x00C      COMMAND           RW      0             [3:0] code, [5:4] way, [15:8] bucket or stash index
0x00D      STATUS            R/W1C   0             [3:0] result, [7:4] moves, [12:8] stash entries in use,
                                                   [16] PARITY_SEEN (write 1 to clear)
0x00E      PARITY_STATUS     R       0             Reserved, reads zero
0x010      READ_W0_LO        R       0             Read-back word 0, bits 31:0
0x011      READ_W0_HI        R       0             Read-back word 0, bits 63:32
0x012      READ_W1_LO        R       0             Read-back word 1, bits 31:0
0x013      READ_W1_HI        R       0             Read-back word 1, bits 63:32
0x100      DENY_COUNT[0]     R/W     0             Deny count of port 0, cleared by a write
...        ...               ...     ...           ...
0x133      DENY_COUNT[51]    R/W     0             Deny count of port 51
=========  ================  ======  ============  ==================================================

The results in STATUS are listed below.

=====  ==============  ==============================================
Code   Result          Meaning
=====  ==============  ==============================================
0      NONE            No command since reset
1      INSERTED        Placed in a way, after STATUS.moves moves
2      STASHED         Placed in the stash
3      UPDATED         An equal entry was rewritten in place
4      FULL            No free place, the insert changed nothing
5      DELETED         Deleted, then STATUS.moves stash entries drained
6      NOT_FOUND       Nothing equal to delete
7      BAD_ENTRY       Port 52 to 63, or prefix 9 to 15
8      NO_OPERANDS     An operand register was not written since reset
9      DONE            RAW_WRITE, READ_WAY or READ_STASH done
10     BAD_COMMAND     Unknown command code
=====  ==============  ==============================================

STASHED gives the moves made before the entry went to the stash. After any
result other than INSERTED, STASHED and DELETED, the value of moves is free.

The deny counters are 32 bits and wrap. A counter write in the same cycle as
an increment of that counter leaves 1, so no deny is lost. A read in that
cycle returns the value before the increment.

7. Register port, resets and crossing
=====================================

7.1 Handshake
-------------

``reg_req`` rises with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
``reg_ack`` rises with ``reg_rdata`` valid and stays high until ``reg_req``
falls, then ``reg_ack`` falls. A request is raised only while ``reg_ack`` is
low. Address and data must stay stable until ``reg_ack`` rises.

7.2 Crossing
------------

The register side captures the port on ``reg_clk`` and raises a request level
towards the core. The core synchronizes it in two flops, captures address,
write flag and data qualified by it, executes the access and raises its
acknowledge level. The register side synchronizes that in two flops, loads
``reg_rdata`` from the core's read-data register, which is stable while the
core's acknowledge is high, and raises ``reg_ack``. The flops that hold
crossing data on either side have no reset, so a reset on one side never
changes data that the other side may be capturing.

The register side drops its request level as soon as it takes the core's
acknowledge, and holds ``reg_ack`` and ``reg_rdata`` until ``reg_req`` falls.
The core drops its acknowledge when it sees the request level low.

7.3 Resets
----------

Each reset is asserted asynchronously and released through its own
synchronizer. ``test_mode`` bypasses both synchronizers.

- ``rst_n`` alone: the core, the table clear and ``key_ready`` behave as in
  sections 4.3 and 5.5. Lookups in the pipeline are dropped and give no
  verdict. A request whose acknowledge has not reached the register side when
  ``rst_n`` asserts is executed after the clear, and any effect it had before
  the reset is removed by the reset. A request whose acknowledge the register
  side has already taken completes with the data it had. At the boundary
  between the two, either outcome can occur. INSERT, DELETE and RAW_WRITE
  executed after the clear finish with NO_OPERANDS, because their operands
  cannot have been written since the reset. READ_WAY and READ_STASH finish
  with DONE.
- ``reg_rst_n`` alone: the register side drops its request and ``reg_ack``.
  The core executes a request that it had already captured exactly once, but
  acknowledges it only if the request stayed high from its capture until it
  finished. Otherwise it finishes without an acknowledge, and takes the next
  high request level as a new request. The register side accepts no new
  request until the core's acknowledge is low. Lookups continue at full rate
  and the table is kept.

The ``reg_rst_n`` rule needs the core to see the request low before a new
request rises. A reset holds the request low for at least two ``reg_clk``
cycles and the core sees it within three ``clk`` cycles, so ``clk`` must run
more than 1.5 times as fast as ``reg_clk`` (140 MHz against 50 MHz here).
``reg_clk`` runs at 50 MHz or slower, the frequency at which the register
port is timed (section 9).

8. Test and clocking
====================

Scan uses nine chains stitched by location after global placement. Chains 0
to 7 hold ``clk`` flops and chain 8 holds ``reg_clk`` flops, so no lockup
latch is needed. ``scan_en`` drives the test enable of every clock gate.

Clock gates (``ipsg_clock_gate``) gate the read-data registers of each way,
each stash entry, the in-flight register and each deny counter.

9. Targets
==========

The specification's limits are listed below. Setup is checked at the slow
corner (1.08 V, 125 C) with 5% OCV on cells and nets. Hold is checked at the
slow and fast corners.

==============================  ==========================================================
Item                            Limit
==============================  ==========================================================
Core clock ``clk``              140 MHz (7.14 ns)
Register clock ``reg_clk``      50 MHz (20 ns), asynchronous to ``clk``
Scan shift                      25 MHz (40 ns) on both clocks
Setup uncertainty               200 ps
Hold uncertainty                50 ps
Key input delay                 2.5 ns (``key_valid``, ``key_data``)
Output delay                    3.6 ns (``key_ready``, ``verdict_valid``, ``verdict_data``)
Register port delays            9 ns in and 8 ns out, of the 20 ns ``reg_clk`` period
``clk`` insertion delay         At most 2.7 ns over every sink, macros included
``clk`` skew                    At most 0.6 ns over every sink, macros included
Lookup latency                  At most 7 cycles from acceptance (5 by design)
Throughput                      At least 15 lookups in every 16 cycles
Starting utilization            52%
Static IR drop                  At most 3% of the supply on each rail
Signal layers                   Metal1 to Metal5
Power layers                    Metal5 and TopMetal1, with Metal1 rails
TopMetal2                       Left to the chip
Placed cells                    About 31,000 (est.), at most 62,000
==============================  ==========================================================

The base revision has been taken at ``STASH_DEPTH`` 11 from synthesis
through placement, the planned clock tree, routing, a timing ECO on the
routed layout and the GDS. The layout runs are recorded in Arabis-IPSG
layout runs. The whole sign-off run R8 (commit fda356e) gave SIGNOFF PASS
for the base revision, and the scan shift simulation, the four-state reset
simulation and the floorplan, scan and clock checks passed in it. R9
repeated the run from a clean clone of commit a5607fa and gave the same
figures. The ten testbench runs pass in both, with a latency of 5 cycles
and 15.00 lookups in 16 cycles in the workload run. The revised revision with
the fail-closed parity change is built from the routed base layout by a
layout ECO (section 15). R13 built and signed off both revisions in one make
signoff from a clean clone of commit 5548b83, and both gave SIGNOFF PASS
with every own check passing. From R15 on the layout is closed with room for
the capacitance of the chip's metal fill (section 10.6), and R15 signed off
both revisions again on commit 1aaccc5. R21 added the spare cells to the
base layout (section 16) and the monitor revision on the parity layout
(section 17), and signed off the three revisions in one make signoff on
commit 3f6a9c4. Sections 10 to 17 name the run behind each measured figure,
and figures of sections 10 to 14 that name R15 or R16 were taken before the
spare cells. Figures marked (est.) are still estimates of cell
count, wire length, delay or activity, derived by hand from the IHP SG13G2
Liberty and LEF views.

The mutant check of R8 catches all 30 mutants drawn over the whole design
and 19 of the 20 drawn from control logic. The survivor removes the reset
of ``u_engine.cmd_done``, and no test at the ports can tell it from the
design. The flop is loaded from ``finish`` at every edge, and ``finish`` is
low while the engine is in reset, because ``claimed`` is low, so no
decision is taken, and ``clearing`` is high, which comes before command
issue and the stash steps. The engine and every reader of ``cmd_done`` in
``ipsg_registers`` (command pending, STATUS, the read-back clock gate and
the access completion) take the core reset from the same synchronizer,
which holds it for two ``clk`` edges after ``rst_n`` rises (section 7.3).
The first of those edges loads the mutant's flop with 0 before any reader
leaves reset. A stale ``cmd_done`` could reach the readers only with
``test_mode`` high, which bypasses the synchronizer, and a reset pulse with
no ``clk`` edge in it, which the interface does not allow. Even then it
would load STATUS with the reset values of ``cmd_result`` and
``cmd_moves``, because ``command_pending`` and ``cmd_opcode`` are reset, and
no port would change. Only the RTL assertion that ``cmd_done`` comes with a
pending command would fail. A proof of the engine and the register block
with the mutant, every clock and reset modelled as logic and started from
zero, found it equal to the design (R26).

Nine more draws of each revision (seeds 1 to 9, R24 and R26) left other
survivors, which the testbench now catches where a test at the ports can
tell them apart. Every draw meets both bars, and the 11 distinct survivors
left have a proof or a trace (R26).

10. Size and floorplan
======================

10.1 Core size
--------------

Utilization is the area of standard cells and macros over the core area,
measured on the synthesized netlist. The floorplan script sizes the core for
52% from that area, on a die 1.4 wide to 1 tall. The outline was fixed at
RTL freeze (commit 59d59df).

The synthesis at ``STASH_DEPTH`` 11 (commit 59d59df, the netlist of R4) gives
the figures below.

=================================================  =============
Item                                               Value
=================================================  =============
Cells, macros included                             21,867
Flops (``sg13g2_dfrbpq_1`` before scan insertion)  5,609
Clock gates (``sg13g2_slgcp_1``)                   79
Macros (``RM_IHPSG13_1P_256x64_c2_bm_bist``)       8
Area from the Liberty views                        1,183,352 um2
Macro area                                         745,444 um2
Standard-cell area from the LEF outlines           438,034 um2
=================================================  =============

Synthesis counts 437,908 um2 of standard cells from the Liberty areas, and the
floorplan script 438,034 um2 from the LEF outlines. The core is sized from the
LEF figure. The cell area came out well below the 580,000 um2 that was
estimated. Note that synthesis maps the flops to ``sg13g2_dfrbpq_1``
(49.0 um2), and that scan insertion in the layout flow turns them into
``sg13g2_sdfrbpq_1`` (63.5 um2), which adds about 81,400 um2 after the core
has been sized.

At 52% the core needs (438,034 + 745,444) / 0.52 = 2,275,920 um2. The script
solves for a die 1.4 wide to 1 tall around that core, with a margin of at
least 10 um rounded up to the site grid (0.48 um) and the row grid (3.78 um),
and then rounds the core down to whole rows and sites. The outline is listed
below in die coordinates.

===========  ======================================================
Item         Value
===========  ======================================================
Die          1,809.86 x 1,292.76 um (1.40 to 1)
Core         1,789.44 x 1,270.08 um (3,728 sites, 336 rows)
Core origin  (10.08, 11.34) um
Core margin  10.08 um west, 10.34 um east, 11.34 um south and north
Core area    2,272,732 um2
Utilization  52.07%
===========  ======================================================

The east margin is the wider one because the die width is rounded to 0.01 um
and the core width to whole sites.

``STASH_DEPTH`` is set to the value from 8 to 16 whose placed count lies
nearest 31,000. The placed count is the synthesized standard cells plus the
ties, hold delay cells, clock and fanout buffers that the layout adds, with
macros and fill not counted. The counts of R4 are listed below. Its
synthesized counts include the eight macros.

=====  ===========  ============
Depth  Synthesized  Placed count
=====  ===========  ============
10     21,157       29,955
11     21,867       30,950
12     22,543       31,739
=====  ===========  ============

Each stash entry adds about 700 synthesized and 800 placed cells, where 320
was estimated, because each entry carries its own comparator, clock gate and a
leg of the read-back and drain multiplexers. Depth 11 lies nearest 31,000 and
is the depth of the design.

The cells at depth 11 are listed below by kind, in the synthesized netlist and
after the trial clock tree and trial hold repair of R4.

=============  =========  ===========
Kind           Synthesis  Placed (R4)
=============  =========  ===========
Logic          12,622     12,709
Flops          5,609      5,609
Buffers        1,467      4,593
Inverters      2,080      3,200
Ties           2          3,219
Clock buffers  0          1,380
Clock gates    79         79
Hold buffers   0          161
Total          21,859     30,950
=============  =========  ===========

The layout adds 9,091 cells, about twice the 4,300 to 4,900 that were
estimated. The largest shares are the ties, placed one beside each tied pin so
that no tie net takes channel tracks, and the buffers and inverters of repair.
With scan flops, ties, buffers and the tree, the utilization reaches 58% after
repair and 59% after the trial tree (R4).

The synthesized cells are listed below by unit. The area of the ways leaves
out their macros, which have a row of their own.

=========================  =========  ======  ==========
Unit                       Instances  Cells   Area (um2)
=========================  =========  ======  ==========
``ipsg_key_stage``         1          829     27,183
``ipsg_way``               4          884     32,376
Macros                     8          8       745,444
``ipsg_compare``           4          1,273   19,835
``ipsg_stash``             1          6,732   144,595
``ipsg_resolve``           1          362     4,806
``ipsg_engine``            1          3,136   43,194
``ipsg_counters``          1          7,288   133,784
``ipsg_registers``         1          933     23,463
``ipsg_reg_port``          1          161     6,858
``ipsg_reset_sync``        2          6       232
``ipsg``, top level alone  1          255     1,582
Total                      .          21,867  1,183,352
=========================  =========  ======  ==========

The deny counters and the stash are the largest units, and the stash is the
one that ``STASH_DEPTH`` scales.

10.2 Floorplan
--------------

The floorplan follows the read data. The eight macros stand in two columns,
flush with the north edge and with the west and east edges of the core. The
h0 ways (0 and 1) fill the west column and the h1 ways (2 and 3) the east
column. A macro has all its signal pins on Metal2 along its south edge in R0,
with the clock at 386.4 um from its west end and the address and controls
beside it. Word 0 of each way is placed R0 with its pins facing south, and
word 1 is placed MX below it with its pins facing north, so the two words of a
way face each other across a horizontal channel. Word 0 of way 1 (and of way
3) stands back to back with word 1 of way 0 (and of way 2), 7.56 um (two rows)
below it.

The lower-left corners of the macros are listed below in die coordinates
(R4).

===  ====  ===========  ===========  =======  =======
Way  Word  Orientation  Pins facing  x (um)   y (um)
===  ====  ===========  ===========  =======  =======
0    0     R0           south        10.08    1162.64
0    1     MX           north        10.08    911.56
1    0     R0           south        10.08    785.22
1    1     MX           north        10.08    534.14
2    0     R0           south        1015.04  1162.64
2    1     MX           north        1015.04  911.56
3    0     R0           south        1015.04  785.22
3    1     MX           north        1015.04  534.14
===  ====  ===========  ===========  =======  =======

Figure 1 shows the core with the positions of the macros and channels.

::

        y (um)
     1281.42 +------------------------+-------------+------------------------+
             | way 0 word 0   R0      |             | way 2 word 0   R0      |
     1162.64 +-------- pins S --------+   central   +-------- pins S --------+
             | channel 0   132.30 um  |   column    | channel 2              |
     1030.34 +-------- pins N --------+             +-------- pins N --------+
             | way 0 word 1   MX      | comparators | way 2 word 1   MX      |
      911.56 +------------------------+ and parity  +------------------------+
      904.00 +------------------------+ trees,      +------------------------+
             | way 1 word 0   R0      | engine,     | way 3 word 0   R0      |
      785.22 +-------- pins S --------+ address     +-------- pins S --------+
             | channel 1              | registers,  | channel 3              |
      652.92 +-------- pins N --------+ read mux    +-------- pins N --------+
             | way 1 word 1   MX      |             | way 3 word 1   MX      |
      534.14 +------------------------+-------------+------------------------+
       west  | reset, test                               stash               | east
             |                                                               |
             | key pipeline      resolve           counters    register port |
             |                                                               |
             | clk    key pins                 verdict pins                  |
       11.34 +---------------------------------------------------------------+
           10.08                   794.56       1015.04                 1799.52
                                                                        x (um)

Figure 1. Floorplan of the core (1,789.44 x 1,270.08 um, die coordinates).

Each column is 4 x 118.78 + 2 x 132.30 + 7.56 = 747.28 um tall, so the lower
band is 1,270.08 - 747.28 = 522.80 um tall. The channel between the two words
of a way holds the 128 read-data registers at the pins, the write-data and
address drivers, and the hold delay cells of section 12.2. Placement
blockages 7.56 um (two rows) deep keep cells off each pin edge, so that every
pin can be reached on Metal2 and Metal3, and the rows stop 2 um short of every
macro edge.

The channels open into the central column, which is what remains of the core
width: 1,789.44 - 2 x 784.48 = 220.48 um. It is narrower than the 321 um first
planned, because the cell area came out smaller than estimated. The column
holds the comparators and parity trees at the channel mouths, the update
engine, the address registers, and the final register read multiplexer with
its read-data register (the engine's 128-bit entry read-back is its widest
input). The comparator of each way is fenced into the half of the column
beside its channel mouth, over the height of the channel. The farthest
read-data bit, at the outer end of a channel, lies about 1.1 mm from the
engine. The column offers 459 vertical tracks on each of Metal2 and Metal4
(pitch 0.48 um). Its busiest cut carries about 450 nets (256 read data, 128
write data, addresses and control), which is 49% of those 918 tracks (est.).

The lower band holds the key pipeline, the resolve, the deny counters and the
register side of the register port. The stash was planned at the north edge
of the band, east of the foot of the central column. No region holds it
there, and the placer puts it west of the key pipeline instead, while the
deny counters and the register side fill the east of the band. The flops of
the stash in the base layout closed for fill (R15) are listed below with the
flop centroids of the units that its paths join. The layout of R8 placed
them within 4 um of the same extent and centroid.

=========================  =====  ====================================  ==================
Flops                      Count  Extent, x and y (um)                  Centroid (um)
=========================  =====  ====================================  ==================
``u_stash``, all           1,835  10.08 to 1160.16, 45.36 to 529.20     (449.79, 301.29)
``u_stash``, middle 80%    .      141.84 to 781.68, 137.97 to 466.83    .
``u_key_stage``            493    .                                     (727.09, 297.75)
``u_engine``               360    .                                     (870.11, 443.54)
``u_resolve``              32     .                                     (1006.49, 112.34)
``u_counters``             1,748  .                                     (1458.45, 248.10)
=========================  =====  ====================================  ==================

The middle 80% runs from the 10th to the 90th percentile of the flop
positions in each direction.

The worst setup paths into, within and out of the stash at the slow
corner, timed on the same layout with the sign-off parasitics of R15
(``make stash-box``), are listed below. The wire share is the part of the
data path delay that goes when the resistance and capacitance of every wire
are set to nothing.

===============================  ===============================  =========  =========  ===========
Startpoint                       Endpoint                         Slack      Wire       Path length
                                                                  (ns)       share      (um)
===============================  ===============================  =========  =========  ===========
``u_stash.macro_prefix[9]``      ``u_stash.stage_prefix[3]``      1.062      42.5%      1,195
``u_key_stage.probe1[37]``       ``u_stash.macro_hit[10]``        1.437      53.4%      1,146
``u_registers.cmd_bucket[4]``    ``u_stash.selected_entry[117]``  1.509      46.4%      1,768
``u_stash.stage_prefix[5]``      ``u_resolve.verdict_data[0]``    1.744      39.7%      1,083
``u_stash.engine_equal[5]``      ``u_engine.slot_address_a[0]``   1.828      46.2%      1,347
===============================  ===============================  =========  =========  ===========

The key pipeline's probe registers feed every stash entry, and the stash
spreads over 640 um of the band, so each key bit runs to the comparators
of all eleven entries and of the in-flight register. In R8 the compare into
``u_stash.macro_hit`` was the worst of these paths, with 0.328 ns, because a
``sg13g2_buf_1`` and a ``sg13g2_inv_1`` on it each drove more than 0.1 pF,
most of it wire. The repair of R15, which sizes for the chip's fill, gave
those nets stronger drivers.

The stash does not belong in the planned northeast position. R5 held it
there with a placement region and missed setup by 1.47 ns after the trial
tree, against 0.57 ns without the region, because its key, operand and
scan-enable nets then crossed the channel mouth of way 3. Where it stands,
beside the key pipeline that drives it, its worst path keeps 1.062 ns
against 0.623 ns for the block's worst path in the engine (R15), so the
base revision keeps this placement. A tighter cluster beside the key
pipeline would shorten the wires into the stash, but it has not been
tried.

10.3 Channel height
-------------------

A net over a macro cannot reach the channel, because the macro blocks Metal1
to Metal4 and TopMetal1 carries power. The only horizontal capacity at a
channel mouth is therefore Metal3 and Metal5 inside the channel. The layout
makes the tracks of Metal1 to Metal5 at 0.48 um in x and 0.42 um in y, so
Metal3 and Metal5 run at their LEF pitch of 0.42 um.

The floorplan script counts the nets that cross each mouth in the synthesized
netlist, which are the nets that join a cell of the way to a cell or port
outside it. The first trial global route showed local wiring, the clock and
the supply vias taking a further 30% to 40% of the tracks at the mouths, so
the crossing nets are allowed 45% of the tracks of the two layers. The channel
height follows from the figures below.

=====================================================  =========
Item                                                   Value
=====================================================  =========
Nets that cross each mouth in the synthesized netlist  279
Nets that scan insertion adds                          4
Share of the Metal3 and Metal5 tracks allowed to them  45%
Height needed, 283 / 0.45 x 0.42 um / 2                132.1 um
Height set, 35 rows of 3.78 um                         132.30 um
=====================================================  =========

The channel of 132.30 um offers 630 tracks, of which the 283 nets take 45%.
The count agrees with the estimate of about 280 nets (128 read data, 128 write
data, the address, the enables of both macros, and the reset and clock-gate
enables). Metal5 straps of the power grid are kept off the channels, so that
the channels keep their Metal5 tracks for signals.

The trial global routes of R2 and R4 found the mouths crowded, with up to 12
and 9 tracks of overflow, mostly at the mouths of ways 1 and 3, where the
outputs of the read-data registers along the pin edges meet the nets between
the lower band and the central column. A trial with 170 um channels (R2)
brought little relief, so the height above was kept. The routed layout has no
overflow (section 10.5).

The channel's cells (128 read-data flops, 128 write-data drivers, up to 300
hold delay cells and the clock buffers) take about 15,000 um2 of its
103,800 um2 (est.), so its height is set by routing and not by area.

10.4 Pins
---------

The pin script places the ports by interface and edge from the floorplan, as
listed below. Pins on the south edge use Metal2, and pins on the west and east
edges use Metal3. The north edge has no pins. Within a group the ports follow
the order of the table, and the bits of a bus rise along the edge, from west
to east or from south to north. Every pin lies on a routing track, and the
positions are in die coordinates (R4).

=====  ===========================================  ======  =====================  ==========  ====
Edge   Ports, in order                              Layer   Position (um)          Pitch (um)  Pins
=====  ===========================================  ======  =====================  ==========  ====
South  ``clk``                                      Metal2  x = 20.16              .           1
South  ``key_valid``, ``key_ready``,                Metal2  x = 39.84 to 885.12    about 7.5   114
       ``key_data``
South  ``verdict_valid``,                           Metal2  x = 924.96 to 1164.96  10.0        25
       ``verdict_data``
East   ``reg_clk``, ``reg_rst_n``, ``reg_req``,     Metal3  y = 31.50 to 514.08    about 6.0   81
       ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
West   ``rst_n``, ``test_mode``, ``scan_en``,       Metal3  y = 223.02 to 423.36   about 10.0  21
       ``scan_in``, ``scan_out``
=====  ===========================================  ======  =====================  ==========  ====

The clock pin lies 20 um from the southwest corner. The key pins span the
west half of the south edge and face the parser, and the verdict pins start
just east of its middle and face the policy stage. The register port spreads
over the height of the lower band on the east edge, below the macro columns,
and the reset and test pins are centred on the south half of the west edge.
The supplies leave on the TopMetal1 straps of section 13.

10.5 Routing
------------

Signals are routed on Metal2 to Metal5. Global routing holds no capacity back
on any layer. A cut of Metal2 or Metal4 overflows the central column by
about 160 tracks, and a cut of Metal3 or Metal5 overflows the gcells of the
channel mouths that straddle a macro edge by 3 to 14 tracks (R6). The results
of the routed layout are listed below.

==========================================  ============================  ====
Item                                        Value                         Run
==========================================  ============================  ====
Global-route overflow                       0                             R6
Router DRC markers after detailed routing   0                             R6
Antenna violations after fill               0                             R6
Wire length                                 2,954,511 um, 275,338 vias    R15
DRC of the routed GDS                       0 violations                  R15
LVS                                         Pass                          R15
==========================================  ============================  ====

The DRC of R15 checked the macros as black boxes and ran no density rule.
The density rules were run once on their own (section 10.6).

10.6 Fill
---------

The block is handed over without metal fill. The chip's fill flow fills
Activ, GatPoly, Metal1 to Metal5 and TopMetal1 over the block together with
the rest of the chip, and TopMetal2 is the chip's own layer. The fill of the
whole die is placed in one run against density windows that cross the
block's edges, so the block leaves it to the chip, and its timing keeps an
allowance for the capacitance that the fill adds to its wires.

The fill was measured on the layouts of both revisions signed off in R15
(``make fill-measure``, about 20 minutes a revision). A copy of each GDS
gets a seal ring around its outline, which the kit's fill generator needs to
find the area to fill, and the generator fills Activ, GatPoly, Metal1 to
Metal5 and TopMetal1. Its own settings left Metal2 to Metal5 of the layouts
of R14 at 22 to 29%, under the minimum of 35%, so the chip must fill denser
than that. The
measurement therefore runs the generator with its metal fill spacing at the
rule's minimum of 0.42 um, in a copy of its metal macro made at run time,
and drops its TopMetal2 shapes. The global density of the base revision
before (``make fill-density``) and after that fill is listed below. The
parity revision differs by less than 0.1 points.

==========  ========  ========  ===============================
Layer       Before    After     Minimum (kit's global rule)
==========  ========  ========  ===============================
Activ       33.2%     34.3%     35%
GatPoly     22.9%     23.6%     15%
Metal1      27.8%     34.9%     35%
Metal2      17.7%     35.1%     35%
Metal3      20.9%     35.1%     35%
Metal4      20.8%     45.8%     35%
Metal5      13.3%     41.5%     35%
TopMetal1   5.6%      32.7%     25%
==========  ========  ========  ===============================

Activ and Metal1 stay 0.73 and 0.12 points under their minimum after the
fill, and no window, maximum or slit rule has a marker. Without fill the
window rules of Metal2 to Metal5 have 39 markers.

Every fill shape is added to a copy of the routed layout as wiring of VSS,
which takes the fill as grounded, the worst case for delay, and the
extractor and rule file that sign-off uses extract the layout with and
without it. The extraction without fill equals sign-off's nominal
parasitics net by net, and the extraction with fill reads exactly as many
more wires as there are fill shapes. Activ and GatPoly fill are not wires to
the extractor and are left out of it. The wire capacitance that the fill
adds in the base revision is listed below, in total and for the fill of each
layer alone.

==============  ==========  ==========
Fill on         Signal      Clock
                nets        nets
==============  ==========  ==========
Metal1          0.36%       0.25%
Metal2          0.58%       0.45%
Metal3          0.76%       1.06%
Metal4          2.08%       2.35%
Metal5          1.05%       3.03%
TopMetal1       1.18%       2.79%
All layers      6.07%       9.84%
==============  ==========  ==========

The signal nets carry 445.7 pF without fill and the clock nets 26.3 pF. By
the layer of the wire, signal wires gain 4.1% on Metal2, 7.0% on Metal3,
4.5% on Metal4 and 9.5% on Metal5. The increase of each net's capacitance
over the nets of the 1,000 worst setup paths of the func mode at the slow
corner is listed below, and the last rows give the increase of each path's
data nets taken together.

======================================  ==============  ==============
Nets of the 1,000 worst paths           Base            Parity
                                        mean / 95th /   mean / 95th /
                                        largest         largest
======================================  ==============  ==============
Signal nets of the data paths           7.5 / 29.4 /    7.5 / 29.7 /
                                        74.1%           74.1%
Clock nets of the clock paths           10.5 / 30.4 /   10.6 / 30.5 /
                                        61.5%           61.5%
Data path as a whole                    10.7 / 33.6 /   10.7 / 33.4 /
                                        60.0%           60.0%
======================================  ==============  ==============

The increase is uneven. The largest fall on short nets with room around
them, such as the read data between a macro pin and its register, and on the
port nets at the block's edge. The 182 paths of the base revision whose data
nets gain more than 20% have a median of 21 fF of wire and at least 0.94 ns
of slack, while the 100 worst paths gain 2.6% on average and the 20 worst at
most 2.9%. Timed with the filled extraction, scaled to each corner as
sign-off scales its own, the func mode gives the slacks below.

========  =========  ==================  ==================
Revision  Check      Without fill (ns)   With fill (ns)
========  =========  ==================  ==================
Base      Setup      0.623               0.573
Base      Hold slow  0.196               0.260
Base      Hold fast  0.038               0.055
Parity    Setup      0.576               0.528
Parity    Hold slow  0.196               0.261
Parity    Hold fast  0.038               0.055
========  =========  ==================  ==================

The same measurement on the layouts of release 1.2, with spare cells, gives
the fill of R15 within 0.2 points (R25). The signal nets gain 6.01% in the
base revision and 5.90% in the parity revision, and the clock nets 9.88% and
9.80%. The 100 worst paths gain at most 5.3%, the 177 paths whose data nets
gain more than 20% start from at least 0.98 ns of slack, and setup falls
from 0.594 to 0.545 ns (base) and from 0.523 to 0.474 ns (parity).

The timing must keep 20% of wire capacitance for the fill. That is three
times the fill's increase over all signal wires (6.1%), about twice the
mean increase of a worst path's data nets (10.7%), and seven times the
largest increase on the 20 worst paths (2.9%). Raised by 20% on every wire,
the worst path of the base revision loses 0.505 ns, ten times the 0.049 ns
that the measured fill costs it. The paths whose nets gain more than 20%
are short and keep at least 0.9 ns. The allowance leaves room for a chip
fill that differs from the measured one, for the fill around the block's
edge, which the measurement leaves out, and for the clock nets, which gain
10% on average.

Every stage of the layout raises the wire capacitance of its estimates and
of the timing ECO's extraction by the allowance (``FILL_CAP_ALLOWANCE``), so
that repair sizes the long nets for the filled block (R15). The project's
fill check (``make fill-margin`` and ``make eco-fill-margin``, run by ``make
signoff``) raises every wire's capacitance in sign-off's parasitics by 20%
and requires setup at the slow corner, hold at the slow and fast corners in
both modes, and the clock limits of section 9 over every ``clk`` sink. Its
figures for R15 are listed below.

=========================  ============  ============
Item at 20% more C         Base (ns)     Parity (ns)
=========================  ============  ============
Setup, func, slow          0.118         0.060
Hold, func, slow           0.272         0.273
Hold, func, fast           0.064         0.064
Setup, shift, slow         6.073         6.073
Clock insertion, slow      2.084         2.084
Clock skew, slow           0.442         0.442
Clock insertion, fast      0.919         0.919
Clock skew, fast           0.188         0.188
=========================  ============  ============

The layouts of release 1.0 (R14) fail the check, with -0.479 ns of setup in
the base revision and -0.539 ns in the parity revision, and with the
measured fill the base revision keeps 0.058 ns of setup and the parity
revision misses it by 0.035 ns.

The measurement leaves out the fill outside the block and takes the fill as
grounded, while the chip's fill floats. It extracts the nominal rule set, and
the corners scale it as sign-off does. Only the kit's density rules were run
on the filled copy, not its full DRC, and only the func mode was timed with
the measured fill, without the clock limits. The check raises every wire by
one share, which is not the fill's pattern, and the filled extraction is the
direct measure.

Each layout step that changes the routed layout (the timing ECO of the base,
the parity change and the monitor change) times its result on the layout
tool's own extraction, raised by the allowance, and judges it. A negative
hold figure, or a setup figure below -0.05 ns, stops the step. A setup
figure between that floor and zero is printed as a warning and left to the
fill check, which times the layout on sign-off's parasitics. The parity and
monitor steps of release 1.2 end at -0.016 ns of slow setup at the input of
``u_engine.captured_entry[68]``, where the fill check reads 0.033 ns on the
same path from ``g_way[2].u_way.read_data[88]`` (R25). The 0.049 ns between
them is the extraction, as listed below. The two sets of parasitics give the
same figures in a session with the slow corner alone and with both corners
loaded, so the session plays no part.

=====================================  ============  ==========
Part of the path                       Layout step   Sign-off
                                       (ns)          (ns)
=====================================  ============  ==========
Launch clock, port to register         2.094         2.065
Data, register to capture input        6.400         6.354
Capture clock and setup, less period   1.338         1.312
Slack                                  -0.016        0.033
=====================================  ============  ==========

The layout tool's extraction reads a larger load on almost every net of the
path: 9 to 19% more on the clock's trunk, column and mouth nets (0.125
against 0.105 pF at the root buffer), under 8% on its leaf nets, and up to
10% on the data nets. The capture clock shares the trunk, so part of the
launch clock's loss comes back there. The floor of -0.05 ns covers that gap
on this path.

11. Clock tree
==============

11.1 Tree
---------

The clock enters at the southwest corner, where the chip's clock spine ends. A
trunk of ``sg13g2_buf_16`` repeaters on Metal4 and Metal5, with double width
and spacing, runs about 1.4 mm to the foot of the central column. There it
branches to the lower band and up the central column, with one buffer at the
height of each pair of channels. At each channel mouth a buffer feeds the taps
of the channel's registers and a spine along the middle of the channel, which
drives only the two macro clock pins at the channel middle. The farthest
sinks, at the outer ends of channels 0 and 2, lie about 2.8 mm from the root
along the tree.

The trunk, the branches, the spines and a tap for the registers and one for
the clock gates of each region are built by script before the automatic tree
(21 buffers in R6). The automatic tree then builds the leaf levels below the
taps, and balancing delay is added as buffers in series at the taps and the
clock gates. The same balancing sets the lead of the macro clock pins.

Leaf buffers in the central column and the channels drive at most six sinks,
so that the ECO's flops can join them within the fanout limit of eight. Leaf
buffers in the lower band drive at most eight (R6). ``reg_clk`` has taps of
its own for the register side at the east edge (84 flops).

11.2 Insertion delay and skew
-----------------------------

The insertion delay of ``clk`` is at most 2.7 ns. It is shared out over the
tree segments below. A stage of ``sg13g2_buf_16`` or ``sg13g2_buf_8`` takes
0.16 to 0.21 ns into 20 to 100 fF at the slow corner, and the wire loads follow
from the technology LEF, so the segment figures are estimates. The built tree
reaches its latest sink in 1.84 ns (section 11.3).

=========================================================  ==============  ============
Segment                                                    Length          Budget (ns)
=========================================================  ==============  ============
Clock port and root buffer                                 .               0.15
Trunk, southwest corner to the foot of the central column  1.4 mm          0.60
Central column branch to the channel mouths                up to 0.56 mm   0.35
Channel spine, mouth to the far end of the channel         up to 0.78 mm   0.40
Clock gate and leaf buffers                                .               0.70
Farthest register                                          about 2.8 mm    2.20 (est.)
Reserve against 2.7 ns                                     .               0.50 (est.)
=========================================================  ==============  ============

Skew is at most 0.6 ns over every sink of ``clk``, macros included, at each
corner. It is shared out as follows, with the figures of R6 at the slow
corner.

=================================================================  ============  ============
Item                                                               Budget (ns)   R6 (ns)
=================================================================  ============  ============
Spread of the register clock arrivals                              0.30          0.12
Lead of the macro clock pins over the registers of their channel   0.20          0.15 to 0.24
Variation between corners                                          0.10          .
Total                                                              0.60          0.31
=================================================================  ============  ============

The macro clock pins are set to run 0.2 ns ahead of the read-data registers
of their channel. The lead is made of buffer delay, so it measures 0.15 to
0.24 ns at the slow corner and shrinks to 0.07 to 0.11 ns at the fast corner
(R6). It gives the read path more time (section 12.1) and eases the hold of
the macro inputs (section 12.2).

The port delays of section 9 count from the mean clock arrival at the
registers, so the flops at the key, verdict and register-port pins are placed
close to that mean. In R8 they lie within 0.11 ns of it at the slow corner.

11.3 Measured tree
------------------

The insertion delay and skew of the built tree over every sink of ``clk``,
the eight macro clock pins included, are listed below (R6, placement
parasitics).

======  =========  =====  =============  ===========  =========
Corner  Sinks      Count  Earliest (ns)  Latest (ns)  Skew (ns)
======  =========  =====  =============  ===========  =========
slow    all        5,533  1.534          1.843        0.309
slow    macros     8      1.534          1.675        0.142
slow    registers  5,525  1.726          1.843        0.117
fast    all        5,533  0.709          0.862        0.153
fast    macros     8      0.709          0.759        0.050
fast    registers  5,525  0.787          0.862        0.075
======  =========  =====  =============  ===========  =========

The insertion delay is 1.84 ns at the slow corner and 0.86 ns at the fast
corner, and the skew 0.31 ns and 0.15 ns, against limits of 2.7 ns and
0.6 ns. The macro clock pins of way 0 arrive first and the stash registers
in the lower band last. The project's clock report times this tree with
placement parasitics and gives the same figures in R8. With parasitics
extracted from the routed layout after the timing ECO, the sign-off run R8
reads a mean latency of 1.83 ns and a skew of 0.25 ns. On the layout closed
for fill (R15) the project's clock check over every sink, with the sign-off
parasitics, reads 1.580 to 1.963 ns (skew 0.383 ns) at the slow corner and
0.705 to 0.873 ns (skew 0.168 ns) at the fast corner. With the fill
allowance of section 10.6 the slow corner reads at most 2.084 ns and a skew
of 0.442 ns.

The trial tree of R3 and R4, built by the automatic tree alone, met the
insertion delay (1.83 ns slow in R4) but missed the skew at 0.72 ns, because
it let the macro clock pins run up to 0.72 ns ahead of the registers.

12. Timing budget
=================

12.1 Setup
----------

A path inside ``clk`` has 7.14 - 0.20 = 6.94 ns at the slow corner. Cell and
net delays carry the 5% late derate, and the clock paths beyond their common
point carry the 5% early and late derates. The budgets and estimates of the
main paths are listed below. Edge numbers refer to section 4.1.

.. list-table::
   :header-rows: 1
   :widths: 30 8 9 9 44

   * - Path
     - Edges
     - Budget (ns)
     - Estimate (ns)
     - Basis
   * - Macro read, ``A_CLK`` to read-data register
     - 2 to 3
     - 6.94
     - 6.20
     - Liberty clock to ``A_DOUT`` 5.04 to 5.46 ns at the slow corner, at most
       5.73 with derate. Wire of at most 30 um (0.02), setup of
       ``sg13g2_sdfrbpq_1`` (0.40), clock derate (0.05). The 0.2 ns macro lead
       adds to the 0.74 ns margin.
   * - Stash compare
     - 1 to 2
     - 6.94
     - 3.1 (est.)
     - Key to the stash, about 0.9 mm (0.5). Masked compare of the 11 stash
       entries and the in-flight register, 17 at a depth of 16 (1.3). Each
       hit registered with its priority, action and prefix.
   * - Stash best hit
     - 2 to 3
     - 6.94
     - 1.6 (est.)
     - Pairwise compare of priority, action and prefix of the registered
       hits, then select (1.6).
   * - Way compare and parity
     - 3 to 4
     - 6.94
     - 2.9 (est.)
     - Read data to the mouth (0.6). Masked compare (1.3) in parallel with the
       64-bit parity tree (1.45).
   * - Engine decision
     - 3 to 4
     - 6.94
     - 4.9 (est.)
     - Built up in the table below.
   * - Resolve into the verdict register
     - 4 to 5
     - 6.94
     - 3.0 (est.)
     - Pairwise compare of six sources (0.9), select (0.5), port rules (0.3),
       wire to the south pins (0.45).
   * - Address, write data and enables into the macros
     - 1 to 2
     - 6.94
     - 2.2 (est.)
     - Includes the delay cells of section 12.2 and the 0.2 ns lead. Liberty
       setup is at most -0.07 ns (address), -0.31 ns (data) and 0.97 ns
       (enables).
   * - Key input
     - 0
     - 4.44
     - 1.3 (est.)
     - 7.14 - 2.5 - 0.2. Capture flops at the pins, ``key_valid`` fanned out
       to 113 flops.
   * - Verdict and ``key_ready`` outputs
     - 5
     - 3.34
     - 0.8 (est.)
     - 7.14 - 3.6 - 0.2. Output flops at the pins.
   * - Register port input
     - .
     - 10.8
     - 0.9 (est.)
     - 20 - 9 - 0.2. Flops at the east pins.
   * - Register port output
     - .
     - 11.8
     - 0.8 (est.)
     - 20 - 8 - 0.2. Flops at the east pins.
   * - Data crossing between the clocks
     - .
     - 7.14
     - 1.5 (est.)
     - Bound on each crossing data path, hold unchecked (see below).

The engine's decision is fixed at one cycle, from the registered read data of
all four ways to the write address, the write data and the victim, so that a
lookup never misses an entry that is being moved. Its estimate is built up
below from slow-corner Liberty delays of single cells at light load.

=====================================================================  ==============
Step                                                                   Estimate (ns)
=====================================================================  ==============
Read-data register, clock to output                                    0.37
Far end of a channel to the central column, 1.1 mm, two repeaters      0.60
Parity over 64 bits, six levels of ``sg13g2_xor2_1``                   1.45
Free, bad and equal flags, free-slot pick with the rotating pointer    0.80
Entry select over 128 bits, with the select fanned out                 0.77
Write address and write data multiplexer                               0.31
Setup                                                                  0.35
Sum                                                                    4.65
With 5% derate                                                         4.88
=====================================================================  ==============

The alternate bucket of every way is hashed in parallel with the parity tree
and selected with the entry, so it adds no step. The decision keeps about
2.0 ns of its 6.94 ns (est.). On the routed layout it is the tightest path of
``clk`` all the same, with 0.131 ns of slack in R8 and 0.623 ns in R15,
whose repair sized it for the chip's fill (sections 10.6 and 12.3). The
estimate leaves out the wire to the engine's capture register, which
placement put in the lower band (R7).

Data that crosses between ``clk`` and ``reg_clk`` is bounded at 7.14 ns, and
its hold is not checked. Its qualifying level passes two synchronizer flops of
the capturing clock, so the data has been stable for at least one capturing
period when it is used.

12.2 Hold at the macro pins
---------------------------

The address, data and enable inputs of the macros are driven straight from
registers, and the macro's Liberty asks for long hold times. The hold times at
the planned slews (clock 0.2 ns and data 0.08 ns at the slow corner, 0.1 and
0.04 ns at the fast corner) and the maxima of the Liberty tables are listed
below. The fast corner pairs the cells' view at 1.32 V and -40 C with the
macro's view at 1.32 V and -55 C, which is its only fast view.

===============================  =========  =========  =========  =========  ==============  ========
Pins                             Slow       Slow max   Fast       Fast max   Delay needed    Cells
                                 hold (ns)  (ns)       hold (ns)  (ns)       slow/fast (ns)  per pin
===============================  =========  =========  =========  =========  ==============  ========
``A_DIN``                        1.04       1.22       0.40       0.48       0.51 / 0.09     1
``A_ADDR``                       0.96       1.38       0.39       0.64       0.42 / 0.08     1
``A_MEN``, ``A_WEN``, ``A_REN``  0.52       0.94       0.24       0.49       none            0
===============================  =========  =========  =========  =========  ==============  ========

The delay needed at a pin is its hold time plus the 50 ps uncertainty, less
the launching flop's clock to output (0.27 ns slow, 0.11 ns fast), a channel
driver (0.14 and 0.06 ns) and the 0.2 ns macro lead, with the 5% early derate
on the data path. One ``sg13g2_dlygate4sd3_1`` gives 0.57 ns at the slow
corner and 0.25 ns at the fast corner after derate, so each data and address
pin needs one. That is 72 cells for each macro and about 580 for the eight
(est.). Without the lead, data and address pins need two cells and the enables
one, about 1,180 (est.). The table maxima apply only to a clock slew near
0.6 ns, which the tree never gives.

Read data leaves a macro at least 1.85 ns after its clock at the fast corner,
so the read-data registers need no delay cells despite the lead.

The estimate above is the plan's. The routed layout needed far fewer delay
cells. The hold repair after the planned tree of R6, with 0.1 ns of margin
and placement parasitics, added 45 delay cells at the macro inputs and 20
elsewhere, and the timing ECO of R8 added 18 hold buffers at the ends that
missed on the routed wires (section 12.3). The signed-off layout of R8 had
69 delay cells on the worst hold paths of 56 macro input pins. The hold of
the macro inputs in the layout closed for fill (R15), timed with its
sign-off parasitics (``make macro-hold``), is listed below. Each range runs
over the pins of the row, and the enables are ``A_MEN``, ``A_WEN`` and
``A_REN``. ``A_BM`` is tied and has no hold path.

==================  ====  ==========  ===========  ===========  ===========  ===========
Pins                Pins  With delay  Hold time    Least delay  Lead         Least slack
                          cells       slow / fast  slow / fast  slow / fast  slow / fast
                                      (ns)         (ns)         (ns)         (ns)
==================  ====  ==========  ===========  ===========  ===========  ===========
``A_DIN``           512   32 (25      0.74-1.01 /  1.01 / 0.38  0.16-0.24 /  0.196 /
                          cells)      0.30-0.40                 0.07-0.10    0.038
``A_ADDR``          64    0           0.59-0.77 /  1.05 / 0.38  0.12-0.19 /  0.317 /
                                      0.24-0.31                 0.05-0.07    0.057
Enables             24    0           0.26-0.38 /  0.96 / 0.36  0.17-0.19 /  0.717 /
                                      0.12-0.18                 0.06-0.08    0.192
==================  ====  ==========  ===========  ===========  ===========  ===========

The delay runs from the launching register's clock pin to the macro pin,
and the lead is the launching register's clock arrival less the macro's.
The estimate took a flop and one channel driver in front of each pin,
0.41 ns at the slow corner and 0.17 ns at the fast corner. In the layout
the write data leave the engine's write-data register, which placement put
in the lower band below the central column with the rest of the engine
(section 10.2), and each bit reaches the four macros of its word through
two to ten cells. The least delay to a data pin is therefore 1.01 ns at the
slow corner and 0.38 ns at the fast corner, and the middle pin's 1.82 and
0.67 ns. The address and enables leave each way's own registers in the
channel, but pass one to three cells on the way to both words. The hold
times at the slews of the layout are also lower than at the planned slews,
at most 1.01 ns against 1.04 ns for ``A_DIN`` and 0.77 against 0.96 ns for
``A_ADDR`` at the slow corner. The lead works the other way, because it
comes to only 0.05 to 0.10 ns at the fast corner against the planned 0.2
ns. Only the pins whose path is short need a delay cell, so 25 delay cells
lie on the worst hold paths of 32 data pins, and the address pins and the
enables need none. The least slack at a macro input is 0.038 ns, at the
fast corner.

12.3 Sign-off
-------------

The routed layout is timed by the sign-off command in both modes at the slow,
typical and fast corners, with parasitics extracted from the layout, 5% OCV
and the uncertainties of section 9. The slack of the base revision is
listed below for the layout of R8 and for the layout closed for fill (R15).

=====  ===============  ==========  =========  ==========  =========
Mode   Corner           Setup, R8   Hold, R8   Setup, R15  Hold, R15
                        (ns)        (ns)       (ns)        (ns)
=====  ===============  ==========  =========  ==========  =========
func   slow_1p08V_125C  0.131       0.256      0.623       0.197
func   typ_1p20V_25C    2.089       0.151      3.095       0.103
func   fast_1p32V_m40C  2.560       0.075      3.697       0.038
shift  slow_1p08V_125C  6.170       0.256      6.140       0.197
shift  typ_1p20V_25C    6.573       0.151      6.557       0.103
shift  fast_1p32V_m40C  6.780       0.075      6.773       0.038
=====  ===============  ==========  =========  ==========  =========

The tightest setup path runs from a read-data register of way 2 to the
engine's capture register in both. The least hold slack of R15 lies on the
write data of way 1 at its macro pin (section 12.2). The first sign-off run R7 missed setup at the
slow corner by 0.086 ns on 4 endpoints, all from the read data of way 1 to
that register in the lower band. On the way one ``sg13g2_nand3_1`` drove
108 fF with a slew of 1.47 ns, on a net that the repair after the tree had
seen only with placement parasitics.

A timing ECO stage on the routed database therefore extracts the routed
wires, repairs slew and load, then setup with 0.1 ns of margin and hold only
at the ends that miss, keeps every unchanged cell in place and reroutes the
touched nets. In R8 it resized 9 cells, added 18 hold buffers and rerouted 63
nets, with no router DRC marker and no antenna violation. From R15 on its
extraction carries the fill allowance of section 10.6 on top of each
corner's scale, and in R15 it added 6 cells, resized 11 and rerouted 57
nets. The stage belongs to the flow of the base revision and is separate
from the parity change of section 15.

13. Power grid
==============

The block has one supply pair, ``VDD`` and ``VSS``, and the array supply of the
macros (``VDDARRAY!``) is joined to ``VDD``. The grid has Metal1 rails along
the cell rows, TopMetal1 straps running north to south over the whole core as
the block's supply pins, and Metal5 straps along every macro that reach its
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) through vias where
they cross and join the TopMetal1 straps above. The TopMetal1 straps drop to
the Metal1 rails through via stacks in the lower band, the central column and
the channels. Metal5 straps are kept off the channels (section 10.3). TopMetal2
is left to the chip, which joins its own straps to the TopMetal1 straps.

The layers of the grid as built are listed below.

==========  ===========================================  ========  ======================================
Layer       Use                                          Width     Pitch
==========  ===========================================  ========  ======================================
Metal1      Rails, ``VDD`` and ``VSS`` in turn           0.44 um   3.78 um (one row)
Metal5      Straps along each macro, ``VDD`` and         2.0 um    20 um for each net, six of each net
            ``VSS`` in turn                                        along a macro
TopMetal1   Straps north to south, ``VDD`` and ``VSS``   2.2 um    75.6 um for each net (23 ``VDD``,
            in turn                                                24 ``VSS``)
==========  ===========================================  ========  ======================================

Static drop is at most 3% of the 1.20 V supply on each rail, which is 36 mV,
counted from the TopMetal1 pins. The chip's drop to those pins is part of the
chip's own share, because the drops of the two levels add. The sign-off
analysis feeds each TopMetal1 strap at its south and north ends only, which
is the weakest feed that the chip can give. The power of the workload run at
the typical corner is listed below with the plan's estimate.

=====================================================  ============  ============  ============
Consumer                                               Plan (mW)     R8 (mW)       R15 (mW)
=====================================================  ============  ============  ============
Macros                                                 55.6          53.04         53.16
Logic, flops and clock tree                            25 (est.)     29.71         29.66
Total                                                  80 (est.)     82.75         82.82
=====================================================  ============  ============  ============

The static drop of R8 and R15 is listed below.

======  =========  ======  =========  ======  ===========
Rail    R8 (mV)    R8      R15 (mV)   R15     Limit
======  =========  ======  =========  ======  ===========
VDD     5.65       0.47%   5.54       0.46%   3% (36 mV)
VSS     5.19       0.43%   5.30       0.44%   3% (36 mV)
======  =========  ======  =========  ======  ===========

The plan had TopMetal1 straps 12 um wide, 40 um apart, and the layout
builds them 2.2 um wide, 37.8 um apart. A strap of 2.2 um has about 5.5
times the resistance, which raises the strap drop estimated for the plan
from 0.8 mV to about 4.4 mV (est.) at the current of R8 and the core height
of 1,270 um. That is still far inside 36 mV, and R8 measures 5.65 mV for the
whole path from the strap ends to the cells. The straps cover 5.62% of
TopMetal1, against the kit's minimum global density of 25% for that layer,
which the planned straps were sized to meet. The chip's fill makes up the
rest (section 10.6).

14. Scan
========

Scan uses nine chains, stitched by location after the first global placement.
The chains of R4 are listed below.

=========  ===========  ================  =====================================================
Chain      Clock        Flops             Region
=========  ===========  ================  =====================================================
0 to 7     ``clk``      690 or 691 each   Lower band, central column and channels, by location
8          ``reg_clk``  84                Register side at the east edge
=========  ===========  ================  =====================================================

No chain mixes clocks, so no lockup latch is needed. In shift mode both clocks
run at 25 MHz, and loading a pattern takes 691 x 40 ns = 27.6 us.
The scan ports lie on the west edge (section 10.4). Chain 8 runs from there
across the lower band to the register side and back, about 1.9 mm each way,
which the 40 ns shift period covers.

``scan_en`` reaches the scan-enable pins of all 5,609 flops and the test enable
of every clock gate. With at most eight loads on a driver its buffer tree has
about 810 buffers (est.), which are part of the placed count. ``test_mode``
bypasses both reset synchronizers, so the resets of all flops are controlled
from ``rst_n`` and ``reg_rst_n`` during test. Chains 6 and 7 run through the
compare stage in the central column (R4), so that the ECO's flops can join
them.

15. ECO provisions
==================

The fail-closed parity change of the revised revision is made on the routed
database of the base revision. Macros, pins, power grid and clock tree stay
frozen, at most 200 existing cells may move, and new flops join existing clock
leaves and scan chains. The base revision provides for the change as follows:

- Both bucket indices and the per-way parity results are registered in the
  compare stage at edge 4 (section 4.1).
- The final register read multiplexer and its read-data register sit on the
  register side, east of the central column (section 10.2).
- PARITY_STATUS (0x00E) is reserved and reads zero (section 6).
- At least 2,000 um2 of free sites, twice the change's area, are left in the
  central column next to the comparators (est.).
- Leaf buffers near the compare stage drive at most six sinks (section 11.1).
- A scan chain of ``clk`` runs through the compare stage (section 14).

The revised revision forces deny when any way read for a lookup fails parity,
over every hit, the stash and the in-flight register included. It also latches
the first failing way and bucket in PARITY_STATUS, planned with the fields
below.

=====  ========  ==================================================================
Bits   Field     Description
=====  ========  ==================================================================
7:0    bucket    Bucket of the failing way (h0 for ways 0 and 1, h1 for ways 2 and 3)
9:8    way       Lowest failing way of the lookup
10     valid     A failure has been latched since the last clear
31:11  .         Zero
=====  ========  ==================================================================

Only the first failing lookup after a clear is latched. A write of any value
clears the register, and a failure at the edge of the clearing write is
latched. A forced verdict has ``permit`` 0, ``hit`` 0, ``source`` 7,
``priority`` 0 and ``parity_error`` 1, and counts as a deny. The port rules of
section 4.2 apply after it, so a key of port 52 to 63 is denied and a key of a
port cleared in PORT_ENABLE is permitted.

15.1 Patch
----------

The patch is written by hand from the RTL change, one gate for each term of
it, and acts at the inputs of existing registers. The forced deny sits at the
inputs of the verdict registers. These load only while ``lookup_valid`` is
high, so the force is qualified by it and a held verdict passes unchanged.
The status read leg joins the read value at the input of the read-data
register, where the base revision reads zero at 0x00E, so one AND-OR serves
each status bit. The capture and clear sit beside the compare-stage registers
that hold the per-way parity results and the buckets of ways 0 and 2. No
existing cone is copied or removed. The gate list is given below.

=========================================  ===========================================  =====
Group                                      Cells                                        Count
=========================================  ===========================================  =====
Forced deny (verdict and deny inputs)      and2 x 8, or2 x 4, nor2b, inv                13
Failure and lowest failing way             or4, nor2 x 3, nor2b                         5
Address 0x00E and clearing write           nor4 x 2, nand3, nor2, and3 x 2              6
Capture and hold of the status             nand2b x 2, and2 x 2, mux2 x 2, mux4 x 8     14
Read leg at the read-data register         and2 x 2, a21o x 10, or2                     13
Status flops (valid, way, bucket)          sdfrbpq_1 x 11                               11
Total, 1,453 um2                           51 gates and 11 flops                        62
=========================================  ===========================================  =====

Way 1 of the failure encode and the capture enable are each built twice, so
that no net of the patch passes the fanout limit of eight. The bucket's hold
and select fold into one mux4 for each bit.

15.2 Bound on the cells added
-----------------------------

The read-data registers stand on the register side, about 1 mm east of the
compare stage, so 12 nets of the patch run between the two: the 10 status
bucket and way bits, the valid bit and the clearing write. Each may need one
repair buffer for slew or delay. The bound on the cells added is therefore 62
+ 12 = 74, a goal of the revision's sign-off configuration together with the
specification's limit of 200 moved cells.

15.3 Layout
-----------

The patch is applied to a copy of the base revision's routed database. Each
gate that feeds a base register is placed beside it, the flops beside the
compare-stage registers that feed them, and the other gates at the mean of
their pins. Every other cell is locked while the new cells are legalized.
The flops join existing leaves of the ``clk`` tree with room under the fanout
limit, and scan chain 7 beside them. Only nets whose pins changed are routed.
A net that only gained pins keeps its wire and is extended, and every net
without wire above Metal4 is held below Metal5 while the patch routes, so no
wire of the patch uses Metal5. The router still moves the Metal5 segments of
existing signal nets beside the new cells to make way for their pins. These
are not part of the grid, which is held on every layer by the project's own
grid check, since the sign-off's frozen layers check compares signal wires on
a layer too. On the layout of R13 one of the moved nets, bit 93 of way 2's
read data, lay on the engine's capture path, whose slack fell from 0.154 to
0.039 ns through it, which set the revision's worst setup slack at 0.040 ns.
On the layout closed for fill (R15) the router moved the Metal5 or Via4
wiring of 226 nets. The revision's worst setup slack is 0.576 ns against
the base's 0.623 ns, on the same path from bit 89 of way 2's read data to
``u_engine.captured_entry[3]``, none of whose nets the patch routed again.
Its 29 nets gained 10 fF of coupling in all, up to 3.5 fF each, from the
patch's wires and the moved neighbours beside them, which costs 0.047 ns.
With the fill allowance the revision keeps 0.060 ns against the base's
0.118 ns. Repair may act only on the patch's nets and cells, with every
other cell and net held, and the patch needed none in R15.

The patched database is proved equivalent to the patched RTL and signed off
again against the same limits, with the frozen objects listed.

16. Spare cells
===============

The base revision carries spare cells for changes made in the metal layers
alone. Clusters of spare gates are spread over the core so that every logic
cell has one within reach, and three denser banks stand beside the places at
which the fail-closed change of section 15 acts: the compare stage, the final
register read multiplexer with its read-data register, and the verdict
register. The spare cells are placed by the layout stage ``spares``, after
the first global placement and before the scan chains are stitched.

Every spare cell is named ``spare_<group>_<role><index>``, with the groups
``cluster0`` to ``cluster69``, ``compare``, ``register`` and ``verdict``
(for example ``spare_cluster12_nand0`` or ``spare_compare_mux17``). Tie cells
are named with the roles ``tielow`` and ``tiehigh``, and their nets
``spare_<group>_low<index>`` and ``spare_<group>_high<index>``.

16.1 Cell mix
-------------

Each role uses the smallest drive of its function. The flop is the scan flop
with reset that the scan stage uses for every flop with an asynchronous
reset, and the delay cell is the one that hold repair inserts most often.
The cells of a cluster and of each bank are listed below.

========  ========================  =======  ============  =============  ============
Role      Cell                      Cluster  Compare bank  Register bank  Verdict bank
========  ========================  =======  ============  =============  ============
flop      ``sg13g2_sdfrbpq_1``      1        13            2              2
mux       ``sg13g2_mux2_1``         1        30            4              4
nand      ``sg13g2_nand2_1``        1        27            8              8
nor       ``sg13g2_nor2_1``         1        20            8              8
aoi       ``sg13g2_a21oi_1``        1        12            10             6
oai       ``sg13g2_o21ai_1``        1        4             2              6
xor       ``sg13g2_xor2_1``         1        2             2              2
inv       ``sg13g2_inv_1``          2        45            16             16
delay     ``sg13g2_dlygate4sd3_1``  1        4             4              4
tielow    ``sg13g2_tielo``          3        38            14             14
tiehigh   ``sg13g2_tiehi``          1        2             1              1
Total                               14       197           71             71
Area                                185 um2  2,486 um2     715 um2        715 um2
========  ========================  =======  ============  =============  ============

Every input of a spare gate is tied low and every output is left open. The
flop's D is tied low and its reset (``RESET_B``) tied high, so it is never
reset. The Liberty fanout limit of the kit is eight, which sign-off checks on
every net, so a group has one low tie for every eight low inputs and one high
tie for every eight resets. A cluster has 18 gate inputs and one D, which
takes three low ties (8, 8 and 3 loads), and one reset for its high tie. The
compare bank has 298 low inputs and 13 resets (38 and 2 ties), and each of
the other banks 106 low inputs and 2 resets (14 and 1 ties).

The spare gates, the tie cells and the tie nets are dont_touch, so that
electrical repair, setup and hold repair, buffer removal and the timing ECO
neither remove, resize nor buffer them. The spare flops are not dont_touch,
because the tree builder stops on a dont_touch sink. Legalizing in the
detail stage settles the spare cells on the rows, and they are then held
there (placement status FIRM), so that later repairs place around them. Every
stage reports the spare cells, their dont_touch flags and tie nets, and the
number removed, resized or moved since the stage before.

16.2 Reach
----------

A spare gate is of use to a change only within the length of wire that it
can drive. The reach R is the longest routed wire that the weakest spare gate
drives into one input within 5% of the core period (0.357 ns). That budget is
about half the worst setup slack of the base revision at sign-off (0.623 ns
in R16, 0.594 ns with the spares in R21), so a change that draws a spare into
the worst path still meets setup.
The reach is taken at the slow corner, with the signal wire of the layout's
estimates (2.07 ohm/um and 0.173 fF/um) and the fill allowance of 20% on its
capacitance (0.208 fF/um). The delay counted is the wire's own RC delay and
the driver's added delay into the wire, against the same gate driving the
input alone, with a 0.2 ns transition at the gate's input and a load of
5.3 fF, the largest input of the mix.

The reach of each spare cell is listed below.

========================  ===========  ===============  ===========
Cell                      Arc          Load slope       Reach
========================  ===========  ===============  ===========
``sg13g2_o21ai_1``        A2 to Y      10.6 ns/pF       150 um
``sg13g2_nor2_1``         B to Y       9.1 ns/pF        169 um
``sg13g2_a21oi_1``        B1 to Y      9.1 ns/pF        169 um
``sg13g2_xor2_1``         B to X       9.1 ns/pF        175 um
``sg13g2_nand2_1``        A to Y       6.8 ns/pF        216 um
``sg13g2_inv_1``          A to Y       4.4 ns/pF        312 um
``sg13g2_dlygate4sd3_1``  A to X       4.4 ns/pF        335 um
``sg13g2_sdfrbpq_1``      CLK to Q     4.4 ns/pF        341 um
``sg13g2_mux2_1``         A0 to X      4.3 ns/pF        350 um
========================  ===========  ===============  ===========

The o21ai rises through two series p-channel devices and is the weakest. At
150 um its wire carries 31 fF, which adds 0.33 ns at the driver and 0.006 ns
in the wire. The reach, 150.2 um, is rounded down to R = 150 um. Note that it
depends on the input transition: at 0.5 ns it falls to 126 um.

A change that taps a net beside a spare and drives a register input beside
it therefore adds at most two such wires and one gate to the path that it
joins. A net that a change must run between places further apart than the
reach, such as a new register's output to a distant register input, is
driven directly where sign-off's slew and capacitance limits and the path's
slack allow it, and otherwise through pairs of spare inverters no more than
one reach apart. The change's record gives the routed length of every such
net.

The reach is measured along paths that can be routed. The macros block
Metal1 to Metal4, so a path goes around each macro and its 2 um halo, and a
cluster on the far side of a macro is not in reach. The spare check measures it
on a 2 um grid over the core, from the middle of every group that holds the
whole mix of a cluster, to every logic cell (every standard cell other than
fill, tie and spare cells).

16.3 Clusters
-------------

The clusters are placed on targets that cover the core with the reach less a
margin of 10 um (140 um), so that a cluster can move by the margin to free
space and still reach every cell of its tile. No cluster stands on a macro,
its halo, a pin keep-out or a fenced mouth. The count follows from the three
parts of the floorplan as below.

- Channels. Each channel is 784.48 um long and 117.18 um high between its
  pin keep-outs. One row of clusters along its middle leaves 58.6 um across,
  so each cluster covers 140 - 58.6 = 81.4 um along the channel on either
  side. Clusters at most 162.8 um apart give five to a channel.
- Central column. The column is 216.48 um wide between the macro halos and
  747.28 um high. The two pairs of mouths, 132.3 um high and kept free with
  the margin above and below, take its full width. With three clusters
  across, each covers 36.1 um across and 103.9 um along the column, and four
  levels cover it (at 638, 846, 1,020 and 1,228 um). Two across would need
  seven levels (14 clusters) and four across four levels (16 clusters).
- Lower band. The band is 1,789.44 um wide and 522.8 um high. Staggered rows
  dy apart with clusters dx apart, every other row shifted by dx / 2, cover
  within dx / 4 + dy / 2, and within that plus the inset of the outer rows
  at the band's edges. Five rows 125.7 um apart, the outer ones 10 um inside
  the edges, allow dx up to 4 x (140 - 62.9 - 10) = 268.6 um. Rows of eight
  clusters (one at each end) and seven give 38, the fewest of any row count.

The cluster count is listed below.

==================  ===========================  ========
Part                Arrangement                  Clusters
==================  ===========================  ========
Channels            4 x one row of 5             20
Central column      4 levels of 3                12
Lower band          Rows of 8, 7, 8, 7 and 8     38
Total                                            70
==================  ===========================  ========

On the base layout of R21 every one of the 27,893 logic cells has a group
within 144 um along routable paths.

16.4 Banks
----------

The compare bank is sized for a change of the size and mix of the parity
patch (section 15.1), with each of its gates mapped onto spare cells. An AND
is a nand2 and an inverter, an OR a nor2 and an inverter, a mux4 three mux2,
and an a21o an a21oi and an inverter. The mapping and the bank's cells are
listed below.

=================  =====  =======================================  ===========
Patch gate         Count  Spare cells for each                     Role counts
=================  =====  =======================================  ===========
and2               12     nand2, inv                               12 nand, 12 inv
or2                5      nor2, inv                                5 nor, 5 inv
nor2b, nand2b      2, 2   nor2 or nand2, inv                       2 nor, 2 nand, 4 inv
inv                1      inv                                      1 inv
or4                1      2 nor2, nand2                            2 nor, 1 nand
nor2               4      nor2                                     4 nor
nor4               2      2 nor2, nand2, inv                       4 nor, 2 nand, 2 inv
nand3              1      2 nand2, inv                             2 nand, 1 inv
and3               2      2 nand2, 2 inv                           4 nand, 4 inv
mux2               2      mux2                                     2 mux
mux4               8      3 mux2                                   24 mux
a21o               10     a21oi, inv                               10 aoi, 10 inv
sdfrbpq_1          11     flop                                     11 flop
=================  =====  =======================================  ===========

The patch needs 11 flops, 26 mux2, 23 nand2, 17 nor2, 10 AND-OR gates and
39 inverters. The bank holds 13, 30, 27, 20, 16 (12 a21oi and 4 o21ai) and
45, a margin of 15 to 60% on each, and adds two xor2 and four delay cells
for hold repair of the new paths.

The compare bank stands in the central column above the mouths of ways 0 and
2, where the column is least used (27% of its area before the spares). On
the base layout of R21 its cells lie between 42 and 90 um from the nearest
compare-stage cell. The part of the column between the two pairs of mouths
is not used, because it carries the engine's decision logic and takes the
parity status cells of the fail-closed change. A first trial put the bank
there, spread over the cells of the global placement, and legalizing moved
the cells in its square by up to 17 um (3.9 um on average, against 1.5 um
without the bank). That layout lost 0.18 ns of setup slack on the engine's
capture path, which runs through that part. The parity patch on the base
layout of R21 added its 62 cells with none moved, and its cells stand 222 um
or more from the bank.

The register bank stands beside the final register read multiplexer and the
read-data register (``u_registers.read_data``), and the verdict bank beside
the verdict register (``u_resolve.verdict_data``), each found by its flops.
Each is sized from the part of the parity patch that acts at its registers,
so that a change of that kind needs no wire longer than the reach. The
register bank carries the patch's read leg of ten AND-OR gates (ten a21oi and
ten inverters) with the address decode (six nand2 and nor2 and four
inverters), or a new register with its own decode and read leg. The verdict
bank carries the forced deny at the verdict and deny registers (8 nand2, 5
nor2 and 14 inverters for its and2, or2, nor2b and inverter). Both hold two
flops, four mux2, two xor2 and four delay cells besides. The register bank
stands within 27 um of the read-data register and the verdict bank within
44 um of the verdict register (R21).

16.5 Clock and scan
-------------------

Each spare flop is connected to the net of the port ``clk`` by the spares
stage, before the tree is built. The planned tree (section 11) takes every
sink on that net by region, so the spare flops join the taps of the lower
band, the central column and the channels, and the tree below the taps puts
them on leaves within the leaf limits (six sinks in the column and the
channels, eight in the lower band). No spare flop is on a gated clock or on
``reg_clk``. Its scan enable is joined to ``scan_en`` and its scan input to
its own output until the chains are stitched.

The spare flops join chains 0 to 7 by location, as every other flop of
``clk`` does (section 14). In R21 the 87 spare flops raised the chains of
``clk`` to 701 or 702 flops. A spare flop is never reset, so its output is
unknown after reset until the first edge of ``clk`` loads its tied D. In
functional mode that output reaches a scan output only where a spare flop is
the last of its chain, which was the case for no chain in R21. The
four-state simulation does not look at the scan outputs.

The own check ``spares`` of make signoff reads the signed-off base layout
and checks the count and mix of every cluster and bank as section 16.1 gives
them, that every spare gate's inputs are tied and its output open, that every
spare flop is clocked from ``clk`` through buffers and inverters only, with no
clock gate, and sits in a chain of 0 to 7 with D and reset tied, that the
spares stay under 1% of the core, and that every logic cell has a group
within the reach along routable paths. make spares-bad shows it failing on a
copy of the layout with one spare flop's clock moved onto a gated leaf, and
on a copy with one cluster removed.

16.6 Cost
---------

The spare cells and their area are listed below.

==============  =====  ==========  ===========
Group           Count  Cells       Area
==============  =====  ==========  ===========
Clusters        70     980         12,955 um2
Compare bank    1      197         2,486 um2
Register bank   1      71          715 um2
Verdict bank    1      71          715 um2
Total                  1,319       16,870 um2
==============  =====  ==========  ===========

The spare cells take 0.74% of the core area (2,272,732 um2) and 2.6% of the
cell area. They hold 87 flops, 882 gates and 350 tie cells. The layouts
with spares (R21) against release 1.1 (R16) are listed below. The rows at
20% come from the fill check, and the clock figures from the project's clock
check over every ``clk`` sink with the sign-off parasitics.

===================================  =============  =============  =============  =============
Figure                               Base, R16      Base, R21      Parity, R16    Parity, R21
===================================  =============  =============  =============  =============
Setup, slow, sign-off (ns)           0.623          0.594          0.576          0.523
Setup, slow, 20% more C (ns)         0.118          0.107          0.060          0.033
Hold, fast, sign-off (ns)            0.038          0.047          0.038          0.047
Hold, fast, 20% more C (ns)          0.064          0.079          0.064          0.078
Insertion, slow, sign-off (ns)       1.580 - 1.963  1.634 - 1.970  1.580 - 1.963  1.634 - 1.970
Skew, slow / fast, sign-off (ns)     0.383 / 0.168  0.336 / 0.183  0.383 / 0.168  0.336 / 0.184
Insertion and skew, slow, 20% (ns)   2.084, 0.442   2.095, 0.404   2.084, 0.442   2.096, 0.404
Cells added, changed by the patch    .              .              62, 0          62, 0
Placed cells                         31,074         32,431         31,136         32,493
Cell area (um2)                      618,785        638,275        620,238        639,728
Power, typical (mW)                  82.82          85.04          82.99          85.22
===================================  =============  =============  =============  =============

Besides the 1,319 spare cells, the base layout holds 2,620 um2 more cell area
than release 1.1, which repair placed differently around them. The spare
flops are clocked on every edge. The workload's power rose by 2.22 mW, of
which 1.55 mW is in the clock network (7.01 to 8.56 mW).

17. Monitor revision
====================

The monitor revision is made on the parity revision, the revision that a chip
would take, by a late change that uses spare cells and new metal and via
masks only. It adds CONTROL (0x006) with its MONITOR bit. While MONITOR is
1, every verdict of a guarded port leaves with ``permit`` 1, and the deny
counters still count every verdict that the parity revision denies, so a
switch can watch violations before it enforces a table. Its register, verdict
and ordering rules are given in section 9 of the interface (Arabis-IPSG
interface).

17.1 RTL change
---------------

The change is a patch on top of the parity revision's patches. It adds two
flops, acts at the input of the read-data register, and applies the monitor
term at the verdict port, after the verdict register:

- ``u_registers.control_monitor`` holds MONITOR. It loads on a write to
  0x006 and takes its reset with the other core registers.
- The read value gains MONITOR in bit 0 at 0x006 and a 1 in bit 5 at PARAMS,
  both at the input of the read-data register.
- ``u_resolve.monitor_sampled`` loads MONITOR at every edge of ``clk`` and
  takes its reset with the verdict registers, so it holds MONITOR as it
  stood at the edge at which the verdict was registered.
- The ``permit`` bit of the verdict port is the verdict register's ``permit``
  bit, or ``monitor_sampled`` and ``deny_valid``. The verdict register
  (``u_resolve.verdict_data``) and the input of ``deny_valid`` are those of
  the parity revision, so the counters keep counting the parity revision's
  denies.

``deny_valid`` is high only in the cycle after a valid lookup of a guarded
port that the parity revision denies, which is a cycle in which
``verdict_valid`` is high. While ``verdict_valid`` is high the port therefore
shows the verdicts of interface section 9.2, and the first verdict that a
CONTROL write at edge w changes is still the one registered at edge w + 1
(interface section 9.3). While ``verdict_valid`` is low, ``deny_valid`` is
low and the port's ``permit`` bit shows the value that the verdict register
holds, which is the parity revision's ``permit`` of the last verdict, even
where MONITOR let that verdict through.

The term is applied at the port because the input of ``deny_valid`` is formed
beside that register, about 360 um from the verdict register. An earlier form
of the change read it at the verdict register's input, and missed setup there
by 0.401 ns and at ``deny_valid`` by 0.107 ns under the fill allowance of
section 10.6, while the verdict port had 2.78 ns of setup slack against its
output delay of 3.6 ns.

The forced deny of the parity revision acts at the input of the verdict
register and the monitor term after it, so the monitor term wins. The parity
status read leg and the monitor read legs meet at bits 0 and 5 of the
read-data register's input. The order is tested by the bench with a parity
error while MONITOR is set.

17.2 Gate list
--------------

The change is built from spare cells alone, so its gate list uses only the
cell types of the mix (section 16.1). It is written by hand from the RTL
change, one gate for each term, and kept with the revision's patches. Nets of
the parity layout are found at register pins, at a port or by the parity
patch's own names. The address decode reuses two terms of the parity patch,
address bits 11:8 all zero and bits 7:4 all zero. Its decode of 0x00E is not
shared further, because 0x006 differs from it in bit 3. The gates are listed
by group below.

=========================  ====================================================  =====
Group                      Cells                                                 Count
=========================  ====================================================  =====
Address 0x000 to 0x007     nand2 (bits 11:4 not zero), nor2 (with bit 3)         2
CONTROL address and write  nand2 and nor2 (bits 2:0 are 110), nand2 (0x006),     5
                           nand2 (valid and write), nor2 (write to 0x006)
CONTROL register           mux2 (hold or load), scan flop with reset             2
Read leg, bit 0            mux2 (MONITOR at 0x006)                               1
Read leg, bit 5            nor2 (bits 2:1 are 00), nand2 (0x000 and 0x001),      3
                           mux2 (address bit 0 at 0x000 and 0x001)
Sampled MONITOR            scan flop with reset                                  1
Verdict port permit        a21oi (permit or sampled MONITOR and deny), inv       2
Total                      14 gates and 2 flops                                  16
=========================  ====================================================  =====

The read leg of bit 5 selects both 0x000 and 0x001 and passes address bit 0,
because bit 5 of ID is zero. The read leg of bit 0 replaces the parity
revision's value at 0x006, which is zero.

The port term reads the outputs of the verdict register's ``permit`` bit and
of ``deny_valid``. The path from the verdict register's output to the port
``verdict_data[0]`` is found back from the port through the output buffers
that the flow inserted, and the inverter takes over the first input on it,
the input of the output buffer in the parity layout. Every other load of the
register's output, its own hold loop and the scan path, stays on that
output. A path that passes anything but buffers, or a buffered net with a
second load, stops the layout step.

Both flops keep the clock of their spares, ungated ``clk`` leaves, and their
places in the scan chains. Each reset pin moves from its tie to a branch of
the core reset with room under the fanout limit: the CONTROL flop to a
branch that serves the register block, and ``monitor_sampled`` to one that
serves the resolve registers. ``monitor_sampled`` loads from the CONTROL
flop's output. Both flops of the verdict bank are used, so the bank's high
tie net is left with its tie cell alone. Delay cells are taken only where
hold repair of the new paths needs them.

17.3 Layout
-----------

The change is made on a copy of the parity revision's routed layout. The
gate list is mapped onto free spares: a spare whose inputs are tied and
whose output is open, and for a flop one on an ungated ``clk`` leaf. Each
cell first takes the nearest free spare of its type to the mean of its pins,
and moves and swaps then shorten the wires, each connection weighted by the
setup slack of its signal in the parity layout. No cell is added, removed,
resized or moved, the fill stays, and every spare keeps its name.

Only the nets whose pins changed are routed, on Metal2 to Metal4, in a
session of their own read from the patched DEF. There every signal net's
wiring on Metal5, Via4, TopVia1 and TopMetal1 is taken out, and what lies
below it is cut into parts pinned on the pads of its held vias, so that the
router may move a part below Metal5 but not lift it. The new wiring is then
spliced into the patched DEF beside the held wiring, which is copied
unchanged. Routed so, the parity change itself left those layers identical
to the base (R19). A new short path that misses hold is padded in a second
round with the spare delay cell nearest to the cell that ends it, placed
before that cell's input, and the nets are routed again. The released change needed
no such round. The round was run once on a scratch copy of the layout, with
the hold target of the new paths raised from 0 to 0.25 ns so that two of
them missed (R25). It took the delay cell of one cluster for the port term,
106 um from the output buffer, and one of the verdict bank for the CONTROL
flop's input, 28 um away. Hold at those ends rose from 0.217 to 0.489 ns and
from 0.229 to 0.477 ns, no cell was added, removed, resized or moved, and
the mask check and the frozen table found Metal5 and the layers above
unchanged. The released layout was not changed.

The layout of R21 takes ten spares of the verdict bank, both its flops among
them, and six of three clusters in the lower band. The register port's
access registers, which feed the decode, stand beside the verdict bank, so
no cell comes from the register bank. The change routes 43 nets, 14 of them
new, and no other net's wiring moves. The longest new net, part of the
address decode, runs 474 um, and the branch of ``deny_valid``'s output to the
verdict bank 350 um. Both are driven directly, within the sign-off's limits.
The masks that differ from the parity revision's are listed below, from the
mask check of R21. Every other layer of the kit, Metal1 included, is
identical.

=================  ===================
Layer              Area of difference
=================  ===================
Metal2             138.6 um2
Via1               1.1 um2
Via2               4.8 um2
Metal3             379.4 um2
Via3               1.5 um2
Metal4             332.8 um2
=================  ===================

The revision gives the parity revision's setup and hold at sign-off (0.523
and 0.047 ns) and with the fill allowance (0.033 and 0.078 ns), since its
new paths keep at least 0.475 ns of setup with the allowance (at the input
of ``u_registers.read_data[0]``) and 0.217 ns of hold (at the port). Its
netlist is proved equivalent to the patched RTL, and it is signed off with
the frozen table of its configuration: base layers, placement, pins, pin
order, outline, clock tree and the layers Metal5, Via4, TopVia1 and
TopMetal1.

18. Speed grade at 156.25 MHz
=============================

The speed grade is the block at a ``clk`` period of 6.4 ns, for a switch whose
forwarding pipeline runs on the 156.25 MHz clock of its 10GbE datapath. At 15
lookups in 16 cycles it sustains 146.5 M lookups per second. It carries the
monitor revision's function (section 17) and is synthesized and laid out
whole from the patched sources. Its configuration is ``ipsg_156``, with its
own limits. The 140 MHz revisions stay as released.

18.1 Clocks and constraints
---------------------------

Only the core period changes. The register port stays at 50 MHz, scan
shift at 25 MHz, the uncertainties at 0.2 ns for setup and 0.05 ns for hold,
the OCV at 5%, and the insertion delay and skew limits at 2.7 and 0.6 ns. The
parser's and the policy stage's paths outside the block do not shrink with
the clock, so the key input delay stays 2.5 ns and the verdict and
``key_ready`` output delay 3.6 ns, which leaves 3.7 ns for key capture and
2.6 ns for the outputs inside the block.

The data crossing between ``clk`` and ``reg_clk`` in both directions, and the
assertion of ``rst_n``, are bounded to one period of ``clk``, set once for
every mode of the grade. A bound written as 7.14 ns would pass a crossing
path of 6.4 to 7.14 ns that one capturing period no longer covers.

18.2 Footprint
--------------

The grade has the outline (1809.86 x 1292.76 um), pins, macro places,
channels, grid and spare stage of release 1.2. The floorplan is sized from
the base netlist, so its plan equals the base layout's. The outline was sized
for 52% at 140 MHz, so the grade's utilization is recorded but not held to
52%. A macro moves only if a placement shows a path that needs it.

18.3 Testbench
--------------

The grade's cycle behaviour at every port equals the monitor revision's, and
its latency stays 5 cycles, so its testbench is the monitor revision's run at
6.4 ns with the same cases. The testbench runs at any core period from 6.0 to
7.14 ns against the 20 ns ``reg_clk``. The edges of each crossing are given
for both periods in section 5.2 of the interface.

18.4 Budget
-----------

The budget of each path class was first measured on a placement with the
planned tree and the fill allowance, with no RTL change (R29). Every class
kept 0.031 ns or more at the placement, the macro read and the read data into
the engine being the tightest, and the engine, its other starts and the
resolve read below zero at the global route (-0.240, -0.066 and -0.055 ns).
The causes were weak drivers on long runs and read registers far from their
pins: global placement had pulled them toward the compare stage, so that the
macro's output drove up to 0.9 mm of wire into its register. The grade's
layout therefore takes the steps of section 18.5, with no RTL change, and its
worst classes measured the same way (R32) are listed below.

=======================  ======================  ======================
Class                    Placed (R29, R32)       Global route (R29, R32)
=======================  ======================  ======================
Macro read               0.031, 0.464 ns         0.114, 0.457 ns
Read data to engine      0.056, 0.306 ns         -0.240, 0.123 ns
Engine, other starts     0.483, 0.503 ns         -0.066, 0.190 ns
Resolve to verdict       0.245, 0.429 ns         -0.055, 0.097 ns
Counters                 0.191, 0.284 ns         0.758, 0.636 ns
Outputs                  0.213, 1.308 ns         0.426, 1.473 ns
=======================  ======================  ======================

The engine's decision stays in one cycle. If a later change needs more margin
there, it is restructured inside that cycle: the per-way parity results select
late between outcomes computed for each case, and the engine's capture flops
may take their clock later within the skew limit. A register stage in the
register read path is not needed.

18.5 Build
----------

The grade's RTL changes, where timing calls for them, go in a patch that its
build applies, so that the released netlists, DEF and GDS are unchanged. None
has been needed. The grade's layout runs the flow of the 140 MHz block on the
base layout's floorplan and takes three steps of its own, each a script of the
flow with its settings:

1. After global placement, each read register is put beside its ``A_DOUT``
   pin, in one of the two rows just past the pin keep-out, with its tie
   cell, and held there until the stitched design is legal. No read register
   lies past its macro's east end.
2. Ahead of setup repair, the read registers take the drive-2 scan flop, and
   every other drive-1 cell that drives a net longer than 150 um or more than
   six loads takes its drive-2 twin where the kit has one (1,121 logic cells
   and 660 buffers and inverters in R32). Setup repair on the placement
   estimate reads these runs 0.3 to 0.6 ns better than the global route does.
3. Each core scan chain ends on the flop nearest its ``scan_out`` pin, so that
   the chain's output runs a short way in the functional mode. Chain 8 holds
   the register port's ``reg_clk`` flops beside the east pins, and keeps its
   order.

The macro clock lead is planned as in the 140 MHz block (0.2 ns between the
taps). Measured on the routed layout with sign-off's parasitics (R32), the
macro clock pins arrive 1.629 to 1.679 ns after the port at the slow corner
and the registers 1.740 to 1.961 ns, so the macros lead every register by
0.061 ns or more. The latest sinks are stash registers in the lower band. Skew over every
sink is 0.332 ns, and 0.393 ns with the fill allowance, within the 0.6 ns
limit.

Detailed routing starts only when placed slack at the slow corner, with the
fill allowance and the planned macro lead, is at least zero in every class,
because routing and the tree have cost slack before (R7). Then the tree,
routing, the timing ECO, spares with their reach derived again for 6.4 ns
(section 18.6), the fill check at 20% and a whole sign-off with every own check
follow, as for the 140 MHz revisions. The footprint is held by the grade's
floorplan check, which compares the outline, rows, pins, macros and grid with
the base layout's DEF.

18.6 Spare cells
----------------

The reach of section 16.2 is taken again within 5% of the grade's period,
0.32 ns, with the same wire, load and input transition. The o21ai's rising
arc then reaches 133.8 um, so R = 133 um. The spare stage covers the core
with 133 - 10 = 123 um by the arithmetic of section 16.3, which gives the
counts below.

==================  ===========================  ========
Part                Arrangement                  Clusters
==================  ===========================  ========
Channels            4 x one row of 7             28
Central column      4 levels of 4                16
Lower band          Rows of 10, 9, 10, 9 and 10  48
Total                                            92
==================  ===========================  ========

The banks are those of section 16.4. With 92 clusters the spares take 1,627
cells and 20,942 um2, 0.92% of the core. On the grade's layout every one of
the 28,421 logic cells has a group within 124 um along routable paths (R32).

18.7 Synchronizers
------------------

The register port crosses its request level into ``clk`` through
``u_reg_port.u_request_sync`` and the core's acknowledge into ``reg_clk``
through ``u_reg_port.u_ack_sync``. Each reset is released through its own
synchronizer, ``u_core_reset`` on ``clk`` and ``u_reg_reset`` on ``reg_clk``.
Each is two flops, and after scan insertion every one of them is an
``sg13g2_sdfrbpq_1``. A failure needs the first flop to stay undecided for the
whole settling time ``t_r`` that is left before the second flop samples it, so
the mean time between failures is MTBF = exp(t_r / tau) / (T0 x f_clk x f_data).

The resolution time constant tau and the window T0 of the flop were simulated
at transistor level from the PDK's cell netlist and its slow models at 1.08 V
and 125 C (``make sync-mtbf``). Q is loaded with the D and SCD pins of the
flops that follow it and 20 fF of wire (25.3 fF in all), more than any
first-stage net of the grade's routed layout carries (at most 14.2 fF of
wire at the slow corner in sign-off's extraction, R32). Clock and data have 0.06 ns transitions
(20 to 80%), as at the clock leaves. For D rising, D falling and
RESET_B released with D high, the data-to-clock offset at which the flop
changes from keeping the old value to taking the new one is found by bisection
to 0.1 fs. A sweep of 21 offsets from 1 fs to 0.1 ns beyond that point gives
the clock-to-Q delay. Tau is the slope of the delay against the log of the
offset, taken where the delay is at least 0.25 ns beyond the normal clock to Q.
Separate simulations place the metastable point a few femtoseconds apart (up
to 16 fs for the reset release), because their time steps differ, so the fit
takes that shift as a third parameter. Every fit at the slow corner has at
least 14 points and R^2 of 0.99996 or better. Only the side that takes the
new value moves Q, and T0 is that side's window at the normal clock to Q, doubled for the other side.

The settling time is the period less the simulated normal clock to Q of the
first flop and the Liberty setup time of the second (0.383 ns at the slow
corner). Wire delay between the two is left out, because the grade's routed
layout gives none within 0.01 ns (R32). Each access raises and drops the
request level once and the core's acknowledge once. Even with a core of no delay, the register side holds
the level high for three ``reg_clk`` periods (the acknowledge needs two edges
through ``u_ack_sync``) and low for four (``reg_ack`` falls after ``reg_req``
is seen low, and a new request is taken after ``reg_req`` is seen high again),
so an access takes at least 140 ns and each level toggles at most 14.3 M times
per second. The interface puts no bound on resets, and one release per
millisecond is taken for both reset synchronizers. Each row below uses the
worse of the data edges.

The figures at the slow corner are listed below.

=============================  ===========  =======  =======  ========  =====  =========  ============
Synchronizer                   Clock        Period   Event    tau       T0     t_r        MTBF
=============================  ===========  =======  =======  ========  =====  =========  ============
``u_reg_port.u_request_sync``  ``clk``      6.40 ns  D falls  104.0 ps  77 ps  5.623 ns   5.4e10 years
``u_reg_port.u_request_sync``  ``clk``      7.14 ns  D falls  104.0 ps  77 ps  6.363 ns   7.4e13 years
``u_reg_port.u_ack_sync``      ``reg_clk``  20.0 ns  D falls  104.0 ps  77 ps  19.223 ns  1.0e68 years
``u_core_reset``               ``clk``      6.40 ns  release  101.2 ps  58 ps  5.614 ns   4.4e15 years
``u_core_reset``               ``clk``      7.14 ns  release  101.2 ps  58 ps  6.354 ns   7.3e18 years
``u_reg_reset``                ``reg_clk``  20.0 ns  release  101.2 ps  58 ps  19.214 ns  3.2e74 years
=============================  ===========  =======  =======  ========  =====  =========  ============

At 6.4 ns the request synchronizer loses 0.74 ns of settling time, seven time
constants, and its MTBF falls by a factor of about 1,400 from the 140 MHz
block, to 5.4e10 years. Two flops remain enough, and no third stage is needed.
At the typical corner (1.20 V, 25 C) tau is 56 ps and the same synchronizer
reaches 2.9e33 years. On the grade's routed layout (R32) the path between
the two request flops keeps 5.48 ns of slack after the 0.2 ns setup
uncertainty and OCV, with no wire delay to speak of, and at that settling
time the MTBF is 1.4e10 years.

These figures rest on one cell at one corner, with a clean nominal supply and
no supply noise, droop or clock jitter. Device mismatch is not simulated, and
neither is wire delay between the stages. They are simulated from the PDK's
models, not measured on silicon.

19. Tall derivative
===================

The tall derivative is the 140 MHz block laid out again for a second switch
chip, whose slot has the block's area turned on its side: 1,292.76 um wide and
1,809.86 um tall. The parser and the policy stage lie south of the slot, the
management block east of it, and the chip's clock spine ends at its southwest
corner. It carries the monitor revision's function (section 17), synthesized
whole at 7.14 ns from the base RTL and the committed patches, with the same
interfaces, clocks, modes, limits and targets as the 140 MHz block apart from
the outline. Its configuration is ``ipsg_tall``; its floorplan, pins, grid,
clock tree and scan order are its own. The four released configurations stay
as released. The figures below were read from the derivative's netlist and
layout (R35, R36).

19.1 Outline and core
---------------------

The die is 1,292.76 x 1,809.86 um (2,339,715 um2). The core starts at the
base's margins, 10.08 um from the west edge and 11.34 um (three rows) from
the south edge, and takes the whole rows and sites that keep at least 10 um
to the north and east edges: 2,651 sites and 473 rows, 1,272.48 x 1,787.94 um
(2,275,118 um2), from (10.08, 11.34) to (1282.56, 1799.28). The synthesized
netlist holds 440,583 um2 of cells and the macros 745,444 um2, so the
utilization at the floorplan is 52.13%. The routed layout holds 33,442
cells, fill left out, of 645,805 um2, 61.2% of the core with the macros
(R36).

19.2 Macros, channels and regions
---------------------------------

Two macros side by side need 1,569 um and their halos, and eight macros
turned R90 in one row need 1,502 um, both more than the core's width. The
eight macros therefore stand in one column flush with the core's north and
east edges, from x = 498.08 um, in the base's order from north to south: way 0
word 0 (R0, pins south), its channel, way 0 word 1 (MX, pins north), 7.56 um,
then ways 1, 2 and 3 in the same way. The lower-left corners are listed
below.

===  ====  ===========  ===========  =======  =======
Way  Word  Orientation  Pins facing  x (um)   y (um)
===  ====  ===========  ===========  =======  =======
0    0     R0           south        498.08   1680.50
0    1     MX           north        498.08   1429.42
1    0     R0           south        498.08   1303.08
1    1     MX           north        498.08   1052.00
2    0     R0           south        498.08   925.66
2    1     MX           north        498.08   674.58
3    0     R0           south        498.08   548.24
3    1     MX           north        498.08   297.16
===  ====  ===========  ===========  =======  =======

The channel height is derived as in section 10.3. Each way's mouth is crossed
by 279 nets of the monitor netlist, plus four scan nets, 283 in all; at 45% of
the Metal3 and Metal5 tracks at a 0.42 um pitch they need 132.07 um, which
rounds up to 35 rows, 132.30 um, the base's height. The macro column is
1,502.12 um tall. It leaves a lower band of 1,272.48 x 285.82 um
(363,700 um2) and, west of the macros, a logic column of 488.00 x 1,502.12 um
(733,034 um2). The channels open west into the logic column. Each compare
stage is fenced at its mouth, 110.24 um wide (the base's fence width) and
as tall as its channel with the pin keep-outs, from x = 387.84 um; the
fences span y = 415.94 to 1680.50 um. Rows stop 2.5 um short of every
macro edge, not the base's 2.0 um: where the row below a macro's south edge
has its N-well at the top, 2.0 um left a cell's N-well 1.6 um from the
macro's corner, inside the 1.8 um that the well rules ask between N-wells of
different nets (R36).

The regions are planned by area. The units that the plan put in the band,
with their synthesized areas (monitor netlist), are the stash (145,230 um2),
the deny counters (133,986), the key stage (27,229), the register port (6,855)
and the resolve (4,861), 318,161 um2 in all, 87% of the band before scan and
repair. One of the two large units must go to the column. Placed with the
stash guided into the band and the counters into the column's south part,
the wire length grew by 30% (global placement HPWL 3.03 m against 2.33 m)
and the counters and the engine read 0.76 and 1.16 ns below zero at the global
route (R35, trial 2). Left to itself, the placer keeps the counters in the
band beside the key pipeline and the register port, and puts the stash in
the column's middle beside the engine, which stores into it; that arrangement
is the derivative's, and only the engine is guided (section 19.5). The
resolve and the verdict register sit at the column's foot beside the verdict
pins.

The placed density of a region is its standard cells' area, fill left out,
over its area. The bar is 60%, the global placement's target density; the
base's densest region, its lower band, routes at 54.7% (R33). The derivative's
band and column read 45.9% and 46.8% at the placement and 52.8% and 52.7%
routed (R36). The floorplan check holds both to the bar.

19.3 Pins
---------

Each group keeps the base's order and pitch. ``clk`` lies on the south edge
at x = 20.16 um. The verdict group (``verdict_valid``, ``verdict_data``, 25
pins) follows at 10 um from x = 39.84 to 279.84 um, and the key group
(``key_valid``, ``key_ready``, ``key_data``, 114 pins) at 7.48 um from x =
320.16 to 1164.96 um, both on Metal2. The plan's order, keys west of the
verdicts at the base's places, put the verdict pins 2.0 to 2.5 mm from the
compare stages, and the resolve read 1.28 ns below zero at the global route
(R35, trial 1); with the verdicts at the column's foot the run from the
farthest compare stage is about 1.9 mm, and the class keeps 0.156 ns there
(section 19.6). The register port's 81 pins lie on the east edge on Metal3,
spread between y = 16.38 and 292.32 um at 3.45 um, below the macro column,
beside the register side at the band's east end. ``rst_n``, ``test_mode``,
``scan_en`` and the scan ports (21 pins) lie on the west edge on Metal3 at
10 um, from y = 352.38 to 552.30 um. No pin lies on the north edge. The pin
order file differs from the base's only in the places of the groups.

19.4 Power grid
---------------

The grid is the base's (section 13) in the new outline. Metal1 rails follow
the rows. TopMetal1 straps 2.2 um wide run north to south at a 75.6 um pitch,
VDD at x = 61.48 + 75.6 k um and VSS at x = 23.68 + 75.6 k um (k = 0 to 16),
34 in all, 1,789 um long, and are the block's supply pins. Metal5 straps
2.0 um wide at a 20 um pitch cross each macro alone and join its Metal4 supply
pins, so the channels keep Metal5 for signals.

The drop was estimated before the first placement from the base's. A strap
fed at both ends and loaded evenly drops in proportion to the current per unit
of its length times the square of its length, that is to the block's current
times the strap's length over the number of straps. Against the base (47
straps of 1,270 um, 0.48% on VDD, R31) the derivative's 34 straps of 1,789 um
give 1.41 x 1.38 = 1.95 times the drop, about 0.94%, far inside the 3% limit.
Sign-off measured 0.90% on VDD and 0.93% on VSS with each strap fed at its
two ends (R36).

19.5 Clock tree
---------------

The root buffer stands beside the ``clk`` pin near the southwest corner. The
trunk runs to the foot of the logic column, at its middle, and then north
through one buffer at the middle height of each channel; each of these feeds
the next and a mouth buffer at its channel's west end, which drives a spine
along the channel to the two macro clock pins at 386.4 um from the macros'
west end and the taps of the channel's registers. The lower band's and the
column's registers hang on taps of their own, balanced against the macros'
lead as in section 11. The macro clock pin of channel 0 lies about 2.45 mm of
wire from the root.

Measured on the routed layout with sign-off's parasitics (R36), the insertion
delay over every ``clk`` sink is 1.933 ns at the slow corner and the skew
0.320 ns, and 0.867 and 0.150 ns at the fast corner, inside 2.7 and 0.6 ns;
with the fill allowance they read 2.017 and 0.351 ns. The macro clock pins
lead the first register by 0.109 ns at the slow corner and 0.042 ns at the
fast one.

The engine is guided into the column's west part, x = 10.08 to 250 um and
y = 850 to 1,250 um, at the middle height of the mouths, during global
placement only. With the engine left at the mouths, the column's east 200 um
carried 80 to 85% of the Metal4 and 65 to 72% of the Metal2 tracks at the
mouths' heights while its west half carried 20 to 35%, and the global router
lengthened the engine's nets up to 2.5 times (R35, trial 3).

19.6 Scan and budgets
---------------------

Nine chains are stitched by location: chains 0 to 7 on ``clk`` (704 or 705
flops) each end on the flop nearest its ``scan_out`` pin on the west edge, and
chain 8 (84 ``reg_clk`` flops) keeps the register side's order at the band's
east end, about 1.2 mm from its pins, inside the 40 ns shift period.

The layout takes the grade's steps from its first placement (section 18.5):
the read registers beside their ``A_DOUT`` pins, drive 2 on long runs and
wide fanouts, and the chains' ends. The class table of section 18.4, setup at
the slow corner with 5% OCV, the 0.2 ns uncertainty, the 20% fill allowance
and the planned macro lead, reads as below on the derivative's layout (R35,
R36); near is under 0.357 ns, 5% of the period.

=======================  ===================  ===================
Class                    Placed               Global route
=======================  ===================  ===================
Read data into engine    1.008 ns             0.647 ns
Engine, other starts     1.159 ns             0.599 ns
Resolve to verdict       1.089 ns             0.156 ns (2 near)
Counters                 0.906 ns             0.962 ns
Register read mux        1.169 ns             0.839 ns
Stash compare and hit    1.067 ns             1.112 ns
Macro read               1.207 ns             1.200 ns
Least of any class       0.906 ns (counters)  0.156 ns (resolve)
=======================  ===================  ===================

The global route had no overflow on any layer. The resolve's run from the
farthest compare stage to the verdict pins, about 1.9 mm, is longer than the
base's 1.2 mm and is the class nearest the band. The farthest read-data bit
runs about 0.77 mm along its channel, across the column and up to 0.6 mm
along it to the engine, about 1.8 mm, against 1.50 to 1.57 mm in the base.

19.7 Spare cells
----------------

The spare reach stays 150 um at 7.14 ns (section 16.2). The derivative's
floorplan gives 83 clusters (five in each channel, nine levels of five in the
logic column, four rows of five and four in the lower band) and the three
banks, 1,501 cells and 19,276 um2, 0.85% of the core. The spare check counts
the clusters against that figure.

20. 2,048-binding derivative
============================

The derivative holds 2,048 bindings in four ways of 512 buckets, each way in
two 512x64 macros, for a switch that serves more subnets and hosts in the same
pipeline. It carries the monitor revision's function (section 17) at 7.14 ns,
with the 140 MHz block's interfaces, port names, clocks, modes, port budgets,
uncertainty, OCV, corners and limits, and its own outline at 52% in a 1.4:1
die. Its configuration is ``ipsg_2k``. The derivative's RTL, testbench, model
and case generator are patches applied to a copy on top of the monitor
revision's, so the released sources and the locked testbench stay as they
are, and the five released configurations keep their netlists, DEF and GDS.

20.1 Function and registers
---------------------------

The bucket index has 9 bits in every unit: the key stage's hashes and way
addresses, the ways' address and bucket registers, the compare stages' kept
bucket, the engine's operand hashes, alternate buckets, slot and decided
addresses, and COMMAND's bucket field. The table clear after ``rst_n`` writes
512 buckets, so ``key_ready`` first rises at the 515th edge of ``clk``, or the
516th in silicon. PARITY_STATUS latches the 9-bit bucket in 12 flops, with
bucket bit 8 in bit 11, which the released map leaves unlisted; the released
patch would latch bucket 44 for a failure at bucket 300. PARAMS reads
0x0200046B: bit 6 reads 1 for 512 buckets (0 in every released
configuration) and bits 31:16 give the bucket count. The register fields and
edges are listed in the interface document, section 11.

The stash keeps 11 entries and the engine its eight moves. Its latency,
verdict, entry format, compare, resolve and command slot bounds are the
monitor revision's.

20.2 Hashes
-----------

Both hashes take the vector x = {port[5:0], ipv4[31:8]} of section 3.5 and give
a 9-bit bucket. With rotl9(v, n) the 9-bit value v rotated left by n places:

- h0 = x[8:0] ^ x[17:9] ^ x[26:18] ^ {6'b0, x[29:27]}
- h1 = rotl9(x[8:0], 1) ^ rotl9(x[17:9], 3) ^ rotl9(x[26:18], 5) ^
  rotl9({2'b00, x[29:27], 1'b0, x[29:27]}, 7)

h0 indexes ways 0 and 1 and h1 ways 2 and 3, as in section 3.5. Each hash, as a
9 x 30 matrix over GF(2), has rank 9, so that every bucket of its ways is
reached, and the two together have rank 18, so that the two candidate buckets
of a key are independent. A ninth row that is a sum of the other eight would
leave half of the table unaddressed. The released 8-bit hashes have rank 8
each but only 14 together, so the 9-bit hashes do not extend them. In h1 the
three high port bits feed two outputs each: were every input to feed one
output of each hash, the sum of all rows of h0 and that of h1 would both be
the parity of x, and the pair would lose a rank. The case generator checks
both ranks and stops when either falls short.

The bindings of one port in one /24 have one hash input, so they share one
bucket of each hash and four places in the table, one in each way, and the
stash, exactly as in the released configurations. The derivative doubles the
bindings spread over port and /24 pairs, not those of one pair.

20.3 Loading and usable load
----------------------------

The case generator checks the hashes on two key sets before it writes a
case. Under a uniform hash each bucket takes Binomial(2,048, 1/512) of 2,048
random port and /24 pairs, 4 on average. A bucket above 16 then has a chance
under 5.6e-4 by the union bound, and more than 24 of the 512 buckets stay
empty with a chance under 3.4e-4 by a Chernoff bound on the expected 9.3, so
the bars are a fullest bucket of 16 and 24 empty buckets for each hash, and
no candidate pair holds more bindings than its four places. The figures are
listed below (``make 2k-cases``, R38).

==========================================  ==============  =============  ==============
Key set, 2,048 pairs                        Fullest bucket  Empty buckets  Fullest pair
==========================================  ==============  =============  ==============
Random ports and /24s                       11 and 11       5 and 5        2
52 ports, 40 consecutive /24s each          7 and 8         192 and 184    1
Bar                                         16              24             4
==========================================  ==============  =============  ==============

The empty-bucket bar holds for random keys only, because a linear hash maps
a block of consecutive /24s onto fewer buckets.

The usable load is the load at the first refused insert. The model fills an
empty table with random bindings by the engine's own rules (section 5) until
an insert is refused, 400 times for each size with 11 stash entries
(``make 2k-usable-load``). The table below lists the median and the spread.

=======  ======  ===============  ===============  ======  =======
Entries  Median  10th percentile  90th percentile  Lowest  Highest
=======  ======  ===============  ===============  ======  =======
1,024    79.6%   76.3%            82.2%            70.5%   85.8%
2,048    76.9%   74.3%            79.3%            71.9%   82.3%
=======  ======  ===============  ===============  ======  =======

The stash gathers the inserts that run out of moves, and twice the inserts
reach the same load at 2,048 entries, so it fills 2.7 points sooner. A table
of 2,048 entries therefore holds about 1,575 random bindings where 1,024
entries hold about 815. The capacity case fills the derivative's table with
random bindings to its first refusal, at 1,626 bindings (79.4%). Bindings
from a structured address plan fill less (finding 49 of the design review).

The derivative's cases are the released cases written at 512 buckets, with
what only 512 buckets can show after the steps of a released run, since the
testbench already holds the twelve runs that sign-off allows: a port and /24
pair filled to its four places and the stash and then refused, and the fill
to the first refusal (``capacity``); keys whose two buckets differ only in
bit 8 (``review``); bucket 511 of every way cleared by a core reset, with an
access in the first cycle after it (``core_reset``); buckets 0x000, 0x0FF,
0x100 and 0x1FF of every way written raw and read back (``near_miss``); a
parity failure at way 1 bucket 300 and at way 3 bucket 511 and the raw
write that repairs it (``fail_closed``); and the table emptied and filled
to 70% (1,536 bindings) with inserts that move entries while lookups run
at 15 in 16 (``workload``).

20.4 Outline and core
---------------------

The outline is derived from the synthesized netlist as in section 10.1. The
derivative's netlist holds 441,514 um2 of cells by the floorplan script's
count (441,397 um2 in the synthesis report, against the monitor netlist's
440,583 um2 and the plan's 443,600 um2) and the eight 512x64 macros 1,200,819
um2, 1.61 times the 256x64s'. At 52% they need a core of 3,158,334 um2, and
with the 1.4 aspect and the base's margins the die is 2,127.38 x 1,519.56 um
(3,232,682 um2, within the limit of 3,250,000 um2). The core takes the whole
rows and sites inside the margins: 396 rows, 2,107.20 x 1,496.88 um
(3,154,226 um2) from (10.08, 11.34), so the utilization at the floorplan is
52.07%.

20.5 Macros, channels and regions
---------------------------------

The base arrangement holds with the taller macros (784.48 x 191.34 um, every
signal pin on Metal2 along the south edge). Two columns of four stand flush
with the north edge and the side edges, the h0 ways west and the h1 ways east,
the two words of each way facing across its channel (word 0 R0 with pins
south, word 1 MX with pins north), 7.56 um back to back between the ways. The
lower-left corners are listed below.

===  ====  ===========  ===========  ========  ========
Way  Word  Orientation  Pins facing  x (um)    y (um)
===  ====  ===========  ===========  ========  ========
0    0     R0           south        10.08     1316.88
0    1     MX           north        10.08     989.46
1    0     R0           south        10.08     790.56
1    1     MX           north        10.08     463.14
2    0     R0           south        1332.80   1316.88
2    1     MX           north        1332.80   989.46
3    0     R0           south        1332.80   790.56
3    1     MX           north        1332.80   463.14
===  ====  ===========  ===========  ========  ========

The channel height is derived as in section 10.3. Each mouth is crossed by
281 nets of the derivative's netlist (two more than the monitor netlist's, for
the ninth address bit of each macro), plus four scan nets, 285 in all; at 45%
of the Metal3 and Metal5 tracks at 0.42 um they need 133.0 um, which rounds up
to 36 rows, 136.08 um. A column is 4 x 191.34 + 2 x 136.08 + 7.56 =
1,045.08 um tall. That leaves a central column of 538.24 x 1,045.08 um
between the macro columns, against 220 um in the base, and a lower band of
2,107.20 x 451.80 um below them. Rows stop 2.5 um short of every macro edge,
as in the tall derivative (section 19.2).

The central column holds each way's compare stage and parity tree at its
mouth, fenced as in the base at half the column's width, the engine between
the upper and lower mouths, the address registers and the register read
multiplexer. The lower band holds the key pipeline at the key pins with the
stash beside it, the resolve and verdict register below the column's foot,
the deny counters and, at its east end below the east column, the register
side. No unit is guided: the placer keeps this arrangement by itself. The
floorplan check holds the placed density of the lower band and of the central
column to the bar of section 19.2, 60%; they read 36.2% and 41.9% routed
(R40).

20.6 Pins
---------

The pins keep the base's edges, layers, order and plan (section 10.4).
``clk`` lies on the south edge at x = 20.16 um. The key group (114 pins) runs
on Metal2 from x = 39.84 to 1,043.52 um, and the verdict group (25 pins) at
10 um from x = 1,083.84 to 1,323.84 um, inside the central column's span of
x = 794.56 to 1,332.80 um, below the column's foot. The register port's 81
pins lie on the east edge on Metal3 from y = 31.50 to 443.10 um, within the
lower band below the east column. ``rst_n``, ``test_mode``, ``scan_en`` and the
scan ports (21 pins) lie on the west edge on Metal3 from y = 279.72 to
480.06 um. No pin lies on the north edge.

20.7 Power grid
---------------

The grid is the base's (section 13) in the new outline: Metal1 rails along
the rows, TopMetal1 straps 2.2 um wide north to south at a 75.6 um pitch, VDD
at x = 61.48 + 75.6 k um and VSS at x = 23.68 + 75.6 k um (k = 0 to 27), 56 in
all, about 1,498 um long, and Metal5 straps 2.0 um wide at a 20 um pitch over
each macro alone, joining its Metal4 supply pins.

The drop is estimated as in section 19.4, in proportion to the block's current
times the strap's length over the number of straps. Against the base (85.02
mW, 47 straps of 1,270 um, 0.48% on VDD, R31) the derivative's planned 107 mW
over 56 straps of 1,498 um give 1.26 x 1.18 / 1.19 = 1.25 times the drop,
about 0.60%, far inside the 3% limit.
20.8 Clock tree and macro lead
------------------------------

The tree is the base's (section 11): a trunk of buf_16 from the root beside
the ``clk`` pin to the foot of the central column, buffers at the middle height
of each channel pair, mouth buffers driving spines along the channels to the
macro clock pins, 386.53 um from each macro's west end, and the taps of the
channel's registers, and taps of their own for the column's and the band's
registers. The farthest macro clock pin lies about 2.9 mm of wire from the
root and the farthest register about 3.3 mm.

The 512x64's read arc, ``A_CLK`` to ``A_DOUT``, is 6.42 to 6.73 ns at the slow
corner, 1.27 ns more than the 256x64's, and leaves the macro read class no
room with the base's lead. The read registers stand beside their ``A_DOUT``
pins (the layout step of section 18.5), the macro clock pins see a
transition of about 0.05 ns from the spine's buf_16, and the balance step pads
every macro clock pin to a planned lead over the registers of its channel
(``CTS_MACRO_LEAD``, 0.2 ns in the other configurations). The lead counts in
the skew over every ``clk`` sink, so the registers' own spread must stay
within what the lead leaves of 0.6 ns. The trials below place the
derivative's netlist with the planned tree (R39); the figures are the clock
report's at the slow corner with the fill allowance, and the macro read
class's least setup slack.

==========================  ============  ============  ============  =========  ===========
Planned lead                Macros (ns)   Registers     Skew (ns)     Lead (ns)  Macro read
==========================  ============  ============  ============  =========  ===========
0.2 ns (trial 1)            1.894-2.010   2.095-2.217   0.323         0.085      -0.105 ns
0.4 ns (trial 2)            1.759-1.820   2.095-2.212   0.453         0.275      0.086 ns
==========================  ============  ============  ============  =========  ===========

The lead is the earliest register's arrival less the latest macro clock
pin's. With 0.4 ns the class keeps 0.086 ns at the placement and 0.085 ns at
the global route. Routed, the registers spread further than placed, mostly
the stash entries' gated leaves, which span the lower band and the central
column: with 0.4 ns the routed skew read 0.589 ns with the fill allowance,
0.011 ns inside the limit, for 0.132 ns of setup. Routed again with 0.35 and
0.3 ns (R40), the least setup and the skew with the allowance read 0.095 and
0.552 ns, and 0.033 and 0.492 ns. The derivative takes 0.35 ns, which leaves
about 0.05 ns on both. The lead adds to the macros' hold margin at their
inputs. A later capture clock on the read registers and a read register cell
with less setup were kept in reserve and not needed.

20.9 Scan and budgets
---------------------

Nine chains are stitched by location, as in the tall derivative (section
19.6): chains 0 to 7 on ``clk`` (708 or 709 flops) each end on the flop nearest
its ``scan_out`` pin on the west edge, and chain 8 (84 ``reg_clk`` flops)
keeps the register side's order. The layout takes the grade's steps from its
first placement (section 18.5): the read registers beside their ``A_DOUT``
pins, drive 2 on long runs and wide fanouts, and the chains' ends.

The class table of section 18.4, setup at the slow corner with 5% OCV, the
0.2 ns uncertainty, the 20% fill allowance and the planned macro lead, reads
as below on the derivative's layout with the 0.35 ns lead (R40); near is
under 0.357 ns, 5% of the period. The global route had no overflow on any
layer.

=======================  ======================  ======================
Class                    Placed                  Global route
=======================  ======================  ======================
Macro read               0.067 ns (512 near)     0.078 ns (512 near)
Read data into engine    0.673 ns                0.709 ns
Engine, other starts     1.113 ns                0.722 ns
Resolve to verdict       1.200 ns                1.105 ns
Counters                 0.802 ns                1.142 ns
Stash compare and hit    0.806 ns                0.692 ns
Register read mux        1.092 ns                1.722 ns
Macro inputs             2.928 ns                3.478 ns
Least of any class       0.067 ns (macro read)   0.078 ns (macro read)
=======================  ======================  ======================

The plan put the macro read class near -0.1 ns with the base's lead, and the
farthest read-data bit at about 1.3 mm from the engine; the lead of section
20.8 brings the first above zero, and the read data keeps 0.709 ns at the
global route. The macro inputs' hold, which the lead raises, reads 0.186 ns
at the slow corner and 0.108 ns at the fast one on the placement, and 0.041
and 0.053 ns at the global route, the least of any class there.

20.10 Spare cells
-----------------

The spare reach stays 150 um at 7.14 ns (section 16.2). The derivative's
floorplan gives 93 clusters (five in each channel, 35 in the central column
and 38 in the lower band) and the three banks, 1,641 cells and 21,127 um2,
0.67% of the core. The spare check counts the clusters against that figure.
