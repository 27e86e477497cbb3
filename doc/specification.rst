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

Every key and register-port signal is synchronous to its clock. ``key_ready``
and every output leave a flop.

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
``test_mode``       in     1       static    Scan test: bypasses the reset synchronizers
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
source            5:3     0 to 3: way; 4: stash; 5: in-flight register; 7: no hit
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
therefore share two buckets (eight places) and the stash.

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
       and the best of those hits is registered with its priority, action and prefix
3      Read data, 512 bits, registered at the macro pins, with the bucket indices
4      Each way compared under its masks, parity checked, and per-way hit, priority,
       action, prefix and parity result registered with both bucket indices. When the
       read was the engine's, the engine's decision is registered at this edge instead
5      Priority resolve over the four ways, the stash hit and the in-flight hit into
       the verdict register; ``verdict_valid`` is high for one cycle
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
in 16. While the engine has work it takes that slot, and ``key_ready`` is low
in the one acceptance cycle whose key would reach the address registers at the
engine's edge. Otherwise ``key_ready`` is high, so the block accepts at least
15 keys in every 16 cycles at any stash depth, and 16 in 16 while the engine
is idle. ``key_ready`` is low while ``rst_n`` is asserted and during the table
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
they finish with NO_OPERANDS and change nothing. READ_STASH of an index at or
above ``STASH_DEPTH`` returns zero.

5.3 Insert
----------

1. Read slot. The engine reads bucket h0 of ways 0 and 1 and bucket h1 of
   ways 2 and 3, and compares the operand in exact mode with the four entries
   (bad ones never equal) and the stash.
2. If an equal entry is found, it is rewritten in place with the operand's
   priority and action in the next slot (a way in the lowest-numbered way
   first, then the stash entry of lowest index). Result UPDATED.
3. Else if a candidate entry is free, the operand is written to the free entry
   of lowest way number in the next slot. Result INSERTED with 0 moves.
4. Else if no stash entry is free, the insert is refused. Result FULL.
5. Else if all four candidates are bad, the operand goes to the free stash
   entry of lowest index. Result STASHED.
6. Else a victim is picked among the four candidates that are not bad, by a
   2-bit rotating pointer that advances after every pick (the first way at or
   after the pointer that is not bad). In the next slot the operand is written
   over the victim and the victim is loaded into the in-flight register. In the
   same slot the engine reads the victim's alternate bucket in the two ways of
   the other group.
7. From that read, a free entry in the other group (lowest way first) takes
   the in-flight entry in the next slot, and the in-flight register is emptied
   at that edge. Result INSERTED with the number of moves.
8. Else, if fewer than eight moves were made and one of the two entries is not
   bad, that entry is the next victim (pointer as in step 6), and step 6
   repeats for the in-flight entry.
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
entries drained.

5.5 Table clear
---------------

After ``rst_n`` is released the engine writes zero to all 256 buckets of all
eight macros, one bucket of every way each cycle, because the macros power up
with random contents. ``key_ready`` first rises after the clear, and register
requests wait unacknowledged until it ends. ``reg_rst_n`` never clears the
table.

6. Registers
============

The register port carries word addresses. Reads of unlisted addresses return
zero and writes to them are ignored.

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
0x100      DENY_COUNT[0]     R/W     0             Deny count of port 0; a write clears it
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
5      DELETED         Deleted; STATUS.moves stash entries drained
6      NOT_FOUND       Nothing equal to delete
7      BAD_ENTRY       Port 52 to 63, or prefix 9 to 15
8      NO_OPERANDS     An operand register was not written since reset
9      DONE            RAW_WRITE, READ_WAY or READ_STASH done
10     BAD_COMMAND     Unknown command code
=====  ==============  ==============================================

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

7.3 Resets
----------

Each reset is asserted asynchronously and released through its own
synchronizer. ``test_mode`` bypasses both synchronizers.

- ``rst_n`` alone: the core, the table clear and ``key_ready`` behave as in
  sections 4.3 and 5.5. Lookups in the pipeline are dropped and give no
  verdict. A request that the register side holds when ``rst_n`` asserts is
  executed after the clear, and any effect it had before the reset is removed
  by the reset. An engine command among them finishes with NO_OPERANDS,
  because its operands cannot have been written since the reset.
- ``reg_rst_n`` alone: the register side drops its request and ``reg_ack``.
  The core executes a request that it had already captured exactly once, but
  acknowledges it only if the request is still high when it finishes. The
  register side accepts no new request until the core's acknowledge is low,
  and the core takes the next high request level as a new request. Lookups
  continue at full rate and the table is kept.

8. Test and clocking
====================

Scan uses nine chains stitched by location after global placement. Chains 0
to 7 hold ``clk`` flops and chain 8 holds ``reg_clk`` flops, so no lockup
latch is needed. ``scan_en`` drives the test enable of every clock gate.

Clock gates (``ipsg_clock_gate``) gate the read-data registers of each way,
each stash entry, the in-flight register and each deny counter.
