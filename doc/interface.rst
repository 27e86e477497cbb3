==========================================
Arabis-IPSG interface
==========================================

1. Overview
===========

Arabis-IPSG takes one lookup key a cycle from the parser on a valid/ready
link and returns one verdict for every accepted key to the policy stage on a
valid link. Bindings are inserted, deleted and read, and the block is
configured and observed, through a four-phase register port on its own clock.
The formats, the commands and the register map are those of the
specification (Arabis-IPSG IP source guard lookup), cited below by section.

2. Interfaces
=============

The ports fall into the interfaces below. Their widths and directions are
given in section 2 of the specification, and the key and verdict fields in
section 3.

=================  =========================================================  ==============  ==================
Interface          Ports                                                      Clock           Edge
=================  =========================================================  ==============  ==================
Key link           ``key_valid``, ``key_ready``, ``key_data``                 ``clk``         South, west half
Verdict link       ``verdict_valid``, ``verdict_data``                        ``clk``         South, east half
Register port      ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,   ``reg_clk``     East
                   ``reg_ack``, ``reg_rdata``
Clocks and resets  ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``             .               See section 9
Test               ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``      static, shift   West, south half
=================  =========================================================  ==============  ==================

3. Key link
===========

A key is accepted at a rising edge of ``clk`` at which ``key_valid`` and
``key_ready`` are both high, and ``key_data`` is captured only then.
``key_ready`` leaves a flop and does not depend on ``key_valid``. The parser
may raise or drop ``key_valid`` in any cycle, and a key that was not accepted
need not be held.

``key_ready`` is high in every cycle while the engine is idle. While the engine
carries out a command, ``key_ready`` is low in one cycle of each slot that the
command takes (section 6.3), at a fixed phase of the slot counter, which starts
at reset, so it is low in at most one cycle in every 16. A command that takes
no slot never lowers it. ``key_ready`` is low while ``rst_n`` is asserted and
during the table clear of 256 cycles that follows its release. It first rises
at the 259th edge of ``clk`` after ``rst_n`` rises: two edges pass in the reset
synchronizer, 256 in the clear and one in the ``key_ready`` register. In
silicon the synchronizer can take one edge more when ``rst_n`` rises close to
an edge of ``clk``, so the first rise comes at the 259th or the 260th edge.
Keys of every port value are accepted alike.

The example below shows two keys, A and B. Each column shows the signals as
they are sampled at one rising edge of ``clk``. B is offered at edge 1, while
``key_ready`` is low for the engine's slot, and is accepted at edge 2.

=================  ====  ====  ====  ====  ====  ====  ====  ====  ====
Edge               0     1     2     3     4     5     6     7     8
=================  ====  ====  ====  ====  ====  ====  ====  ====  ====
``key_valid``      1     1     1     0     0     0     0     0     0
``key_ready``      1     0     1     1     1     1     1     1     1
``key_data``       A     B     B     .     .     .     .     .     .
``verdict_valid``  0     0     0     0     0     0     1     0     1
``verdict_data``   .     .     .     .     .     .     A     .     B
=================  ====  ====  ====  ====  ====  ====  ====  ====  ====

4. Verdict link
===============

The verdict of a key accepted at edge n is registered at edge n + 5, so the
policy stage samples it at edge n + 6 with ``verdict_valid`` high for that one
cycle. The link has no backpressure. Verdicts leave in the order in which
their keys were accepted, one for each key, with the key's tag unchanged.
Keys in the pipeline when ``rst_n`` asserts give no verdict.

The verdict fields are set as follows (specification, sections 3.2 and 4.2).

===============================================  ========  =====  ========  =================
Case                                             permit    hit    source    priority
===============================================  ========  =====  ========  =================
An entry hits and wins the resolve               action    1      0 to 5    Entry's priority
No entry hits                                    0         0      7         0
Port 52 to 63                                    0         0      7         0
Port cleared in PORT_ENABLE                      1         0      7         0
===============================================  ========  =====  ========  =================

``parity_error`` is 1 when any of the four entries read for the key is bad, in
every case above. A deny verdict of a port from 0 to 51 increments that port's
deny counter at edge n + 6. Keys of port 52 to 63 and keys of disabled ports
change no counter.

5. Register port
================

5.1 Handshake
-------------

The register port uses the four-phase handshake below on ``reg_clk``.

=====  ===================================================  ===================================================
Phase  Host                                                 Block
=====  ===================================================  ===================================================
1      Raises ``reg_req`` with ``reg_write``, ``reg_addr``  .
       and ``reg_wdata`` stable
2      Keeps them stable                                    Raises ``reg_ack`` with ``reg_rdata`` valid, once
                                                            the access has finished in the core
3      Lowers ``reg_req``                                   Holds ``reg_ack`` and ``reg_rdata``
4      May raise the next request once ``reg_ack`` is low   Lowers ``reg_ack`` at the second rising edge of
                                                            ``reg_clk`` that samples ``reg_req`` low
=====  ===================================================  ===================================================

A request is raised only while ``reg_ack`` is low. ``reg_rdata`` is valid only
while ``reg_ack`` is high after a read. Once ``reg_ack`` has risen it stays
high until ``reg_req`` falls, whatever happens to the core meanwhile. A read
or a register write is acknowledged five to seven ``reg_clk`` cycles after
the edge that samples ``reg_req``, most of it in the two synchronizers
(section 5.2). A write to COMMAND is acknowledged only when the command has
finished (section 6.3).

While ``reg_rst_n`` is asserted, ``reg_ack`` is low and no request is taken.
While ``rst_n`` is asserted, and during the table clear, requests wait
unacknowledged.

5.2 Crossing edges
------------------

The request level crosses from ``reg_clk`` into ``clk``, and the core's
acknowledge crosses back, each through a two-flop synchronizer (specification,
section 7.2). The edges of an access are counted from edge R, the rising edge
of ``reg_clk`` that first samples ``reg_req`` high while ``reg_ack`` is low
and no table clear runs. The request level rises at the next edge, R + 1.
Edge c is the first rising edge of ``clk`` after R + 1, and edge a is the
first rising edge of ``reg_clk`` after c + 5, the edge at which the core's
acknowledge falls. This holds for every request raised after ``reg_ack`` of
the last access has fallen, except the first one after ``reg_rst_n`` rises
(section 7.2).

The edges of a read and of a register write other than COMMAND are listed
below, and those of a command that takes no slot in section 6.3. The simulated
edge is that of a simulation with no delays. In silicon a synchronizer can
miss the first edge after its input changes, so each crossing can take one
edge more, and every later edge moves with it.

====================================================  ==========  ==============
Event                                                 Simulated   Silicon
====================================================  ==========  ==============
Request level rises                                   R + 1       R + 1
First stage of the request synchronizer takes it      c           c or c + 1
Core captures the request                             c + 2       c + 2 or c + 3
Counter read takes the count as it stands after       c + 2       c + 2 or c + 3
CONTROL written (section 9.3)                         c + 4       c + 4 or c + 5
PARITY_STATUS cleared (revised and monitor)           c + 4       c + 4 or c + 5
DENY_COUNT[p] cleared, a deny at this edge leaves 1   c + 5       c + 5 or c + 6
Core's acknowledge falls                              c + 5       c + 5 or c + 6
``reg_ack`` rises                                     a + 2       a + 2 or a + 3
====================================================  ==========  ==============

Counted in edges of ``clk``, none of these depends on the ratio of the two
clocks. Counted in edges of ``reg_clk`` from R, ``reg_ack`` does, because
c + 5 lies five to six periods of ``clk`` after R + 1. In simulation
``reg_ack`` rises at edge R + 4 + floor((d + 5 T) / 20 ns), where T is the
period of ``clk`` and d, greater than 0 and at most T, is the time from R + 1
to c. The edge at the two core periods of the block is listed below.

=====================  ============================================  ==============
``clk`` period         Simulated                                     Silicon
=====================  ============================================  ==============
7.14 ns (140 MHz)      R + 5 when d is less than 4.3 ns, else R + 6  R + 5 to R + 7
6.4 ns (156.25 MHz)    R + 5                                         R + 5 to R + 7
=====================  ============================================  ==============

An edge of ``clk`` and one of ``reg_clk`` can fall at the same instant. Rising
edges of both meet every 7,140 ns at 7.14 ns and every 160 ns at 6.4 ns, when
the phase of ``reg_clk`` lets them meet at all. In a simulation with no delays a
flop clocked at that instant takes the value from before it, and the testbench
counts edges the same way, from the time of each edge: an edge of ``clk`` at
the same instant as R + 1 is not c, and an edge of ``reg_clk`` at the same
instant as c + 5 is not a. Silicon gives no order at such an instant, which
the silicon column covers. The bounds stated at the ports need no order
either. A verdict sampled at the instant at which ``reg_req`` rises counts as
sampled before the request, and one sampled at the instant at which
``reg_ack`` rises counts as sampled after the acknowledge. Both hold in
silicon, because a write takes effect four or more edges of ``clk`` after
R + 1 and before the core acknowledges.

6. Registers
============

6.1 Access
----------

The register map, the reset values and the STATUS results are given in
section 6 of the specification, and the commands in section 5.2. The access
rules are listed below.

=================================  =======================================  ===============================================
Register                           Read                                     Write
=================================  =======================================  ===============================================
R (ID, PARAMS,                     Current value                            Ignored, and acknowledged
READ_W0_LO to READ_W1_HI)
PARITY_STATUS                      Current value (base revision: zero)      Clears it, whatever the data (base revision:
                                                                            ignored, and acknowledged)
RW (PORT_ENABLE, ENTRY)            Last value written, or the reset value   Stored
COMMAND                            Last value written                       Starts the command, acknowledged at its end
STATUS (R/W1C)                     Current value                            A 1 in bit 16 clears PARITY_SEEN, the rest
                                                                            is ignored
DENY_COUNT[p]                      Count                                    Clears the count, whatever the data
Unlisted addresses                 Zero                                     Ignored
Bits with no listed field          Zero                                     Ignored
=================================  =======================================  ===============================================

The bits with no listed field are bits 7:5 of PARAMS, bits 31:20 of
PORT_ENABLE_HI, bits 7:6 and 31:16 of COMMAND, and bits 15:13 and 31:17 of
STATUS.

6.2 Entry words
---------------

The operand and read-back registers hold the two entry words of section 3.3
of the specification as listed below. INSERT and DELETE make the operand
canonical (section 5.2), so the valid, unused and parity bits written into the
operand registers matter only to RAW_WRITE.

================================  ======  ======================  ==============
Register                          Bits    Field                   Word bits
================================  ======  ======================  ==============
ENTRY_W0_LO, READ_W0_LO           31:0    ipv4                    0: 31:0
ENTRY_W0_HI, READ_W0_HI           5:0     port                    0: 37:32
.                                 17:6    vlan                    0: 49:38
.                                 21:18   prefix                  0: 53:50
.                                 22      vlan_care               0: 54
.                                 23      valid                   0: 55
.                                 30:24   unused                  0: 62:56
.                                 31      parity0                 0: 63
ENTRY_W1_LO, READ_W1_LO           31:0    mac[31:0]               1: 31:0
ENTRY_W1_HI, READ_W1_HI           15:0    mac[47:32]              1: 47:32
.                                 16      mac_care                1: 48
.                                 20:17   priority                1: 52:49
.                                 21      action                  1: 53
.                                 30:22   unused                  1: 62:54
.                                 31      parity1                 1: 63
================================  ======  ======================  ==============

6.3 Command duration
--------------------

COMMAND bits 5:4 give the way and bits 15:8 the bucket for RAW_WRITE and
READ_WAY, and bits 15:8 give the stash index for READ_STASH. INSERT and DELETE
ignore both fields. The engine spends one slot of 16 ``clk`` cycles (114 ns)
on each read and each write step of sections 5.3 and 5.4 of the
specification, which bounds the commands as listed below. A command may also
wait up to one slot for its first slot, and the crossing adds about six
``reg_clk`` cycles (est.).

===========  ==============================================  ===========================================================
Command      Slots at most                                   Results
===========  ==============================================  ===========================================================
INSERT       10 (1 for FULL)                                 INSERTED, STASHED, UPDATED, FULL, BAD_ENTRY, NO_OPERANDS
DELETE       2 + 2 x ``STASH_DEPTH`` (1 for NOT_FOUND)       DELETED, NOT_FOUND, BAD_ENTRY, NO_OPERANDS
RAW_WRITE    1                                               DONE, NO_OPERANDS
READ_WAY     1                                               DONE
READ_STASH   0                                               DONE
Other code   0                                               BAD_COMMAND
===========  ==============================================  ===========================================================

READ_STASH, and every command that ends with BAD_ENTRY, NO_OPERANDS or
BAD_COMMAND, finishes without a slot. ``key_ready`` is first sampled low for a
command's slots at an edge from c + 7 to c + 22 in a simulation with no
delays, with edge c as in section 5.2.

A command that takes no slot is acknowledged as a register write is (section
5.2), but the core's acknowledge falls later, at the edges listed below. Edge
a is then the first rising edge of ``reg_clk`` after that edge.

==========================================================  ==========  ==============
Access                                                      Simulated   Silicon
==========================================================  ==========  ==============
Any register write other than COMMAND, for comparison       c + 5       c + 5 or c + 6
BAD_ENTRY, NO_OPERANDS, BAD_COMMAND, and READ_STASH at or   c + 7       c + 7 or c + 8
above ``STASH_DEPTH``
READ_STASH below ``STASH_DEPTH``                            c + 8       c + 8 or c + 9
==========================================================  ==========  ==============

7. Requests that meet
=====================

7.1 Lookups, commands and registers
-----------------------------------

A lookup sees the table as it stands at its macro edge, two edges after its
acceptance (specification, section 4.1). The outcome of every case in which
requests can meet on one address or resource is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A deny increment and a read of the same counter at one edge
     - The read returns the count before the increment, and the increment is
       kept.
   * - A deny increment and a write to the same counter at one edge
     - The counter holds 1 afterwards, so no deny is lost.
   * - A counter at 0xFFFFFFFF
     - The next increment wraps it to 0.
   * - A counter read, seen at the ports
     - The value counts every deny verdict of the port sampled before
       ``reg_req`` rose and none registered after ``reg_ack`` rose. The
       verdicts counted in between are the earliest ones. In simulation,
       with no delays, the read takes the count as it stands after edge
       c + 2 of section 5.2, so an increment at edge c + 3 or later is not
       in the value. In silicon the count can also be the one after c + 3.
   * - INSERT, DELETE or RAW_WRITE and lookups of the same key
     - A command changes what lookups see at exactly one edge, the macro edge
       of its first table write. That write stores the operand (INSERTED,
       STASHED, RAW_WRITE), rewrites the equal entry (UPDATED) or clears the
       equal entries (DELETED). A lookup whose macro edge comes later sees the
       new state, and an earlier one the old state. FULL, NOT_FOUND and the
       refused commands change nothing. At the ports, keys accepted before
       ``reg_req`` of the COMMAND write rose see the old state and keys
       accepted after ``reg_ack`` rose see the new state. Keys accepted in
       between switch from the old state to the new state once.
   * - Lookups during the moves of an insert or the drain of a delete
     - Every valid entry is in exactly one searched place at each macro edge,
       so moves change no ``permit``, ``hit`` or ``priority`` of a verdict.
       The ``source`` may change as an entry moves between a way, the
       in-flight register and the stash.
   * - A command while the engine is busy
     - Cannot occur. A write to COMMAND is acknowledged only when the command
       has finished, and the host raises its next request only after
       ``reg_ack`` has fallen. The engine has no other work but the clear
       after ``rst_n``, during which requests wait.
   * - Any register access during a command
     - Cannot occur, for the same reason. Lookups go on at 15 in 16 cycles.
   * - Reads of READ_W0_LO to READ_W1_HI and STATUS during a command
     - Cannot occur. After the acknowledge STATUS holds the command's result.
       The read-back registers hold the entry of the last READ_WAY or
       READ_STASH, which are the only commands that write them.
   * - PARITY_SEEN set and cleared at one edge
     - Cannot occur. Only the engine sets PARITY_SEEN, during a command, and
       the clearing write is itself a register access.
   * - A write to PORT_ENABLE while keys are in the pipeline
     - The change takes effect at the verdict edge. Every verdict registered
       at an edge after the one at which PORT_ENABLE takes the written value
       uses the new value, whatever stage its key was in, and its counter
       follows that verdict. At the ports, verdicts sampled before ``reg_req``
       rose use the old value and verdicts sampled after ``reg_ack`` rose use
       the new value. In between the change happens once. PORT_ENABLE_LO and
       PORT_ENABLE_HI are written separately, so verdicts between the two
       writes see one half changed.
   * - Keys of port 52 to 63
     - Accepted like any key, and denied with ``hit`` 0, ``source`` 7 and
       ``priority`` 0. No counter changes, and ``parity_error`` reports the
       entries read for the key.
   * - INSERT or DELETE of port 52 to 63, or of prefix 9 to 15
     - Refused with BAD_ENTRY without a slot, and nothing changes. RAW_WRITE
       does not check its operand. An entry of port 52 to 63 written by it can
       never decide a verdict, and a prefix of 9 to 15 acts as /32.
   * - INSERT with both candidate buckets and the stash full
     - FULL after the read slot, and nothing changes. An operand equal to an
       entry gives UPDATED even then. An insert with a free candidate gives
       INSERTED whatever the stash holds, and one with a free stash entry moves
       entries and ends INSERTED or STASHED. After every DELETED result the
       stash drains into free candidates, which frees stash entries for later
       inserts. STATUS bits 12:8 give the stash entries in use.
   * - Equal-priority hits
     - Deny wins over permit, then the longer prefix wins. Between hits that
       are equal in priority, action and prefix the reported ``source`` is
       free (the implementation reports the lowest source code). A checker
       checks ``permit``, ``hit`` and ``priority`` exactly and accepts any
       ``source`` among the tied hits.
   * - Equal entries in two places (possible only through RAW_WRITE)
     - Both can hit, and the tie rule above applies. DELETE clears every equal
       entry in both candidate buckets and the stash at one edge. INSERT
       rewrites only the first equal entry (lowest way, then lowest stash
       index).
   * - A bad word in a bucket that a lookup reads
     - That way gives no hit and ``parity_error`` is 1. The engine never
       frees, moves or matches the word, sets PARITY_SEEN when it reads it, and
       RAW_WRITE repairs it.
   * - A lookup and the engine's slot
     - Cannot meet, because ``key_ready`` is low in the acceptance cycle whose
       macro edge is the engine's.

7.2 Resets
----------

The outcome of each reset, and of requests that meet one, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - ``rst_n`` asserted
     - ``key_ready`` and ``verdict_valid`` fall. Keys in the pipeline give no
       verdict. The counters and the core registers take their reset values,
       and the table is cleared after the release. ``reg_ack`` is not changed.
   * - A request waiting when ``rst_n`` asserts (``reg_ack`` low)
     - Executed once after the clear, then acknowledged. Any effect it had
       before the reset is removed by the reset. An INSERT, DELETE or
       RAW_WRITE finishes with NO_OPERANDS, and a read returns the value after
       the reset.
   * - ``reg_ack`` already high when ``rst_n`` asserts
     - The access has finished and is not executed again. ``reg_ack`` and
       ``reg_rdata`` hold until ``reg_req`` falls. The reset removes the effect
       of a write.
   * - A request raised while ``rst_n`` is asserted, during the clear, or in
       the first cycle after ``rst_n`` is released
     - Waits unacknowledged until the clear ends, then executes once. The
       operand registers count as not written.
   * - A key offered while ``rst_n`` is asserted, during the clear, or in the
       first cycle after the release
     - Not accepted, because ``key_ready`` is low. The first key accepted
       after the clear meets an empty table and is denied with ``hit`` 0 and
       ``source`` 7.
   * - ``reg_rst_n`` asserted alone
     - The register side drops its request and ``reg_ack`` falls at once.
       Lookups go on at full rate, and the table, the counters and the core
       registers are kept.
   * - A request cut by ``reg_rst_n``
     - Never acknowledged. The core executes it exactly once if it had
       captured it, and never otherwise. A host that issues it again may
       therefore execute it twice. A register write or a counter clear repeats
       harmlessly, a second INSERT of a placed binding gives UPDATED and a
       second DELETE gives NOT_FOUND.
   * - A request raised while ``reg_rst_n`` is asserted and held through the
       release
     - Taken as one raised in the first cycle after the release (next row).
   * - A request raised in the first cycle after ``reg_rst_n`` is released
     - Taken once the register side's synchronizer has released it, and
       acknowledged after the core has finished any request cut by the reset.
       The acknowledge of the cut request never completes it, because the core
       acknowledges only a request that has stayed high from capture to
       completion. With no request cut, and in simulation with no delays, the
       register side takes the request at the fifth rising edge of
       ``reg_clk`` after the release: two edges pass in the reset
       synchronizer and two in the acknowledge synchronizer, which leaves
       reset showing the acknowledge asserted. ``reg_ack`` therefore rises at
       the same edge as for a request raised on an idle port just before the
       fourth edge (R at the fourth edge in section 5.2): the ninth edge at
       6.4 ns, and the ninth or the tenth at 7.14 ns. In silicon the reset
       synchronizer can take one edge more when ``reg_rst_n`` rises close to
       an edge of ``reg_clk``, and the crossings add theirs.
   * - Both resets together
     - The block starts afresh with no request pending, and the table is
       cleared.
   * - ``test_mode`` high with ``scan_en`` low
     - Each reset reaches its flops straight from its pin, without the two
       edges of its synchronizer, and acts as above otherwise. ``key_ready``
       first rises at the 257th edge of ``clk`` after ``rst_n`` rises, and the
       register side takes a request raised as ``reg_rst_n`` is released at
       the third rising edge of ``reg_clk``, as one raised on an idle port
       just before the second edge. ``reg_ack`` then rises at the seventh
       edge at 6.4 ns, and at the seventh or the eighth at 7.14 ns. In
       silicon a reset pin released close to an edge of its clock can take
       one edge more.

8. Revised revision
===================

The revised revision differs at the ports as section 15 of the specification
states. A key for which any way read fails parity is denied with ``hit`` 0,
``source`` 7, ``priority`` 0 and ``parity_error`` 1, over every hit, unless its
port is 52 to 63 or disabled. PARITY_STATUS latches the first failing way and
bucket until a write clears it.

9. Monitor revision
===================

The monitor revision is made on the revised revision and adds a monitor mode,
in which the block reports what it would deny but lets every guarded key
through. A switch can then watch the violations of a new binding table before
it enforces it. Everything not stated in this section is as in the revised
revision (section 8).

9.1 CONTROL register
--------------------

CONTROL is added at an address that the earlier revisions leave unlisted, and
PARAMS reports the revision, as listed below.

=======  ========  ======  =====  ==================================================
Address  Name      Access  Reset  Description
=======  ========  ======  =====  ==================================================
0x001    PARAMS    R       .      Bit 5 reads 1, the other fields as in section 6
0x006    CONTROL   RW      0      [0] MONITOR, bits 31:1 read zero
=======  ========  ======  =====  ==================================================

CONTROL is a core register. It takes its reset value while ``rst_n`` is
asserted and keeps its value through ``reg_rst_n`` alone. A write stores bit 0
of the data and ignores the other bits.

9.2 Verdicts
------------

While MONITOR is 0 every verdict is that of the revised revision. While
MONITOR is 1 every verdict of a guarded port (a port from 0 to 51 whose bit
is set in PORT_ENABLE) leaves with ``permit`` 1, whatever the lookup found. The
``hit``, ``source``, ``priority``, ``parity_error`` and ``tag`` fields are those
of the revised revision in every case, so a verdict forced by a parity error
still shows ``parity_error`` 1 with ``hit`` 0 and ``source`` 7, and
PARITY_STATUS latches it as before. The cases are listed below. The deny
counter column holds for either value of MONITOR.

===============================================  ==============  ==============  =====  ======  ==============
Case                                             permit,         permit,         hit    source  Deny counter
                                                 MONITOR 0       MONITOR 1
===============================================  ==============  ==============  =====  ======  ==============
An entry hits, wins the resolve, action permit   1               1               1      0 to 5  Unchanged
An entry hits, wins the resolve, action deny     0               1               1      0 to 5  Incremented
No entry hits                                    0               1               0      7       Incremented
A way read for the key fails parity              0               1               0      7       Incremented
Port 52 to 63                                    0               0               0      7       Unchanged
Port cleared in PORT_ENABLE                      1               1               0      7       Unchanged
===============================================  ==============  ==============  =====  ======  ==============

The deny counters therefore count every verdict that the revised revision
denies for a guarded port, whether MONITOR let it through or not. They
change at edge n + 6 for a key accepted at edge n, as in section 4.

The verdict fields are valid only while ``verdict_valid`` is high. While it is
low, ``permit`` shows the revised revision's value of the last verdict, even
where MONITOR let that verdict through, and the other fields hold as in the
revised revision.

9.3 Requests that meet
----------------------

The outcome of each case in which a CONTROL access can meet a lookup, a
command or a reset is listed below. The cases of section 7 hold for every
other register.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A write to CONTROL while keys are in the pipeline
     - The change takes effect at the verdict edge. If CONTROL takes the
       written value at edge w, every key accepted at edge w - 4 or later, whose
       verdict is registered at edge w + 1 or later, gets the new value of
       MONITOR, and every key accepted at edge w - 5 or earlier gets the old
       value. The first verdict that the write changes is therefore the one
       registered at edge w + 1 and sampled at edge w + 2, if its key is a
       guarded one that the revised revision denies. At the ports, verdicts
       sampled before ``reg_req`` rose use the old value and verdicts sampled
       after ``reg_ack`` rose use the new value. In between the value changes
       exactly once. The counters count the same verdicts either way.
   * - Edge w of a CONTROL write, seen from the ports
     - With edges R, R + 1 and c as in section 5.2, CONTROL takes the written
       value at edge w = c + 4 in a simulation with no delays: the request
       synchronizer's two stages take c and c + 1, the core captures the
       request at c + 2, issues it at c + 3 and writes CONTROL at c + 4. The
       first changed verdict is registered at c + 5 and sampled at c + 6.
       Counted from c, w is the same at 7.14 and at 6.4 ns. In silicon the
       synchronizer's first stage can miss edge c when the level changes
       close to it, so w is c + 4 or c + 5. The first request after
       ``reg_rst_n`` rises is not counted so, because it also waits for the
       acknowledge synchronizer and for the core to finish any request that
       the reset cut (section 7.2).
   * - A read of CONTROL
     - Returns the value stored by the last write since ``rst_n``, in bit 0,
       and zero in bits 31:1.
   * - A write to CONTROL and a command
     - Cannot meet, because no register access can occur during a command
       (section 7.1). MONITOR changes no table content, command or STATUS
       result, and the engine never reads it.
   * - ``rst_n`` asserted while MONITOR is 1
     - CONTROL returns to 0 with the other core registers. Unless a CONTROL
       write waited through the reset (next row), the first key accepted
       after the clear is judged with MONITOR 0. It meets an empty table, so
       it is denied with ``hit`` 0 and ``source`` 7 (section 7.2), and counted
       if its port is guarded.
   * - A CONTROL write waiting when ``rst_n`` asserts, or raised while it is
       asserted or during the clear
     - Executed once after the clear, then acknowledged, as for any register
       (section 7.2). The first row applies, with w the edge at which it
       executes. A write that is waiting at the core when the clear ends
       executes at the third edge after the clear, one edge after the first
       key can be accepted, so every key accepted after the clear is judged
       with the written value. A write that reaches the core later leaves the
       keys accepted up to edge w - 5 with MONITOR 0.
   * - ``reg_rst_n`` asserted alone while MONITOR is 1
     - CONTROL keeps its value, and lookups go on at full rate under the
       monitor rule.
   * - A CONTROL write cut by ``reg_rst_n``
     - Executed exactly once if the core had captured it, never otherwise, as
       in section 7.2. Writing it again is harmless.
   * - A write to CONTROL and a write to PORT_ENABLE
     - They are separate accesses, and each takes effect at its own verdict
       edge as stated above and in section 7.1. A verdict registered between
       them sees one of the two changed.

10. Integration notes
=====================

The chip's view of the block is given in Arabis-IPSG integration notes: the
clock entry points and insertion delay, port budgets and timing views,
supply pins and the IR-drop share, blockages and fill, scan and test
controls, the reset sequences and the differences between the two
revisions. What the block needs from the chip at its ports is summarized
below.

- ``clk`` at 140 MHz into the south edge at the southwest corner, and
  ``reg_clk`` into the east edge, with no phase relation between them.
  ``reg_clk`` runs at 50 MHz or slower, with ``clk`` more than 1.5 times as
  fast. The edges of section 5.2 are given at 50 MHz. In scan shift both run
  at 25 MHz.
- Either clock may be stopped and restarted while the block is idle, with no
  register request open, no key in the pipeline, and no command or table
  clear running.
- ``rst_n`` asserted after power-up and before the first key, because the
  macros power up with random contents and only ``rst_n`` starts the clear.
  Each reset is asserted asynchronously, in either order, for at least two
  cycles of its own clock, and is released inside the block through its own
  synchronizer.
- ``test_mode`` and ``scan_en`` held low in functional mode.
- ``VDD`` and ``VSS`` on the block's TopMetal1 straps, joined by the chip's
  TopMetal2. TopMetal2 over the block is the chip's.

11. 2,048-binding derivative
============================

The derivative ``ipsg_2k`` holds 2,048 bindings in four ways of 512 buckets
and carries the monitor revision's function (section 9). Its ports, clocks,
verdicts, entry words, command slot bounds and the rules of sections 3 to 9
are those of the monitor revision, apart from the items listed below. The
9-bit hashes that index its buckets are given in section 20.2 of the
specification.

===============================  ===============================  ==================================================
Item                             Released configurations          ``ipsg_2k``
===============================  ===============================  ==================================================
COMMAND, RAW_WRITE and READ_WAY  Bucket in bits 15:8              Bucket in bits 16:8
COMMAND, READ_STASH              Stash index in bits 15:8         Unchanged; bit 16 is ignored
COMMAND read                     Bits 15:0 as written             Bits 16:0 as written, bits 31:17 zero
PARITY_STATUS                    [7:0] bucket, [9:8] way,         [7:0] bucket bits 7:0, [9:8] way, [10] valid,
                                 [10] valid                       [11] bucket bit 8, bits 31:12 zero
PARAMS                           0x0100042B (monitor)             0x0200046B: bit 6 reads 1, bits 31:16 read 512
Table clear after ``rst_n``      256 cycles                       512 cycles
First rise of ``key_ready``      Edge 259 or 260                  Edge 515 or 516
First rise, ``test_mode`` high   Edge 257                         Edge 513
===============================  ===============================  ==================================================

Bit 6 of PARAMS reads 0 in every released configuration, so software tells
the two table sizes apart by it or by bits 31:16. The bits with no listed
field are bit 7 of PARAMS, bits 31:20 of PORT_ENABLE_HI, bits 7:6 and 31:17
of COMMAND, bits 15:13 and 31:17 of STATUS and bits 31:12 of PARITY_STATUS.
A failure latched at a bucket above 255 is repaired by a RAW_WRITE with
bucket bit 8 in COMMAND bit 16, as section 8 states for the other buckets.

The bindings of one port in one /24 share one bucket of each hash, so they
have four places in the table, one in each way, and the shared stash, as in
the released configurations. A fifth such binding is stashed, and an insert
is refused with FULL once the stash is full, whatever the rest of the table
holds.
