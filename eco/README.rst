==========================================
Arabis-IPSG fail-closed parity revision
==========================================

1. Revision
===========

The revised revision of ``ipsg`` denies every lookup for which a word read
from any of its four ways fails parity, over every hit, the stash and the
in-flight register included. It also latches the first failing way and
bucket in PARITY_STATUS. The base revision stays frozen and signed off, and
the revised one is built from it as a set of patches applied to a copy.

A forced verdict has ``permit`` 0, ``hit`` 0, ``source`` 7, ``priority`` 0 and
``parity_error`` 1, and counts as a deny in the counter of its port. The port
rules of the specification (Arabis-IPSG IP source guard lookup, section 4.2)
apply after it, as the interface (Arabis-IPSG interface, section 8) states,
so a key of port 52 to 63 is denied and a key of a port cleared in
PORT_ENABLE is permitted, both without a count.

PARITY_STATUS (0x00E) has the fields below. The status is taken from every
lookup, whatever its port.

=====  ======  ====================================================================
Bits   Field   Description
=====  ======  ====================================================================
7:0    bucket  Bucket of the failing way (h0 for ways 0 and 1, h1 for ways 2 and 3)
9:8    way     Lowest failing way of the lookup
10     valid   A failure has been latched since the last clear
31:11  .       Zero
=====  ======  ====================================================================

Only the first failing lookup after a clear is latched. A write of any value
clears the register, and a failure at the edge of the clearing write is
latched. The clear drops the valid bit alone, and the register reads zero
while it is low. ``rst_n`` clears the register and ``reg_rst_n`` keeps it.

2. Patches
==========

Each patch applies with ``patch -p1`` to the repository. The patches are
listed below.

===================  ==========================================================================
Patch                Change
===================  ==========================================================================
``rtl.patch``        The forced deny in ``ipsg_resolve``, and the status flops, their capture,
                     clear decode and read leg in ``ipsg_registers``, fed by the per-way parity
                     results and the buckets of ways 0 and 2 that the compare stage registers
                     at edge 4
``tb.patch``         A clear race step and a key stream for it, and a ``+cases`` argument that
                     names the folder of the case files
``model.patch``      The revised rule and the status in the reference model, status reads in
                     the generator, and the new run ``fail_closed``
===================  ==========================================================================

The RTL change adds exactly 11 flops (``u_registers.parity_status_valid``,
``parity_status_way[1:0]`` and ``parity_status_bucket[7:0]``) and no clock
gate, so the flops can join existing clock leaves and scan chains.

Because a bad word in a bucket read now denies every key of that bucket, the
patched generator no longer leaves the bad words that steer inserts into the
stash in place while the stash is probed in the runs ``near_miss`` and
``stash_rank``. It writes a good entry of port 63, which no key can hit, over
them for the probes and writes the bad words back before the next inserts.

3. Build
========

``eco/eco.mk`` is a make include with the targets below. Every target first
copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and ``design.json``
into ``build/eco``, applies the three patches there, and writes
``build/eco/design.json`` with the paths of the copy, the ``+cases`` argument
on every run and the run ``+test=fail_closed +seed=11``. The patched
generator then replaces the copied cases. Nothing outside ``build/eco`` is
written.

===================  ========================================================================
Target               Action
===================  ========================================================================
``eco``              Copy, patch, write the design JSON and regenerate the cases
``eco-bench``        Sign-off checks ``design`` and ``bench`` on the copy
``eco-function``     Sign-off checks ``design``, ``bench``, ``coverage`` and ``mutants``
``eco-synth``        Synthesis of the copy into ``build/eco/synth`` (needs the tool include)
``eco-netlist``      Netlist of the signed-off base layout, for the patch
``eco-layout``       The patch applied to the routed base layout (``eco_parity`` database)
``eco-layout-gds``   GDS of the patched layout
``eco-equiv``        Equivalence of the patched layout's netlist with the patched RTL
===================  ========================================================================

The sign-off configuration of the revision is ``signoff/ipsg_eco.toml``. It
includes the same locked limits file as the base revision and reads its
design from ``build/eco/design.json``, and was seen to accept a design file
under ``build/``. It reads the patched layout ``eco_parity`` and holds the
base layout in a ``[frozen]`` table: pins, pin order, outline, clock tree
(the 11 status flops excepted, as new sinks of existing leaves) and the
TopMetal1 straps of the grid. Placement is not frozen, since the patch
removes the gates of the old cones.

The layout ECO is written by ``eco/patch.py`` and ``eco/layout.tcl``. The
patch script finds the registers whose next state changed by simulating the
base netlist against the patched synthesized netlist, and copies their
fan-in cones from the patched netlist down to the first net that the base
already carries. The layout script makes the edits, sweeps the dead gates,
places the new cells beside the compare stage, hangs the 11 flops on clock
leaves of the central column within the fanout limit of eight, inserts them
into scan chain 7, legalizes with every other cell locked, reroutes the
changed nets, repairs timing on the extracted wires and fills.

4. Verification
===============

The run ``fail_closed`` covers the revised rule, and the other ten runs are
kept with cases regenerated under it. The checks of ``fail_closed`` are
listed below.

===================================  ==========================================================
Check                                Method
===================================  ==========================================================
Forced deny over way hits            Families with a bad word in each way in turn, and in two
                                     ways at once, probed in order with the engine idle
Forced deny over stash and           A family of four full places and two stash entries with
in-flight hits                       one place made bad, streamed through an eight-move insert
                                     (7 keys forced over a stash hit, 8 over an in-flight hit)
First failure kept                   Four failing keys of different ways in one burst, each
                                     way first once, then a read of PARITY_STATUS
Lowest way                           Bad words in ways 1 and 3, 2 and 3, and 0 and 2
Port rules after the force           A key of port 57 and a key of a disabled port, both latched
                                     and neither counted
Clear by a write                     A write of random data, then a read of zero
Failure at the clearing edge         16 offsets of one failing key across a clearing write,
                                     then a failing key on every cycle across it
Resets                               ``reg_rst_n`` keeps the status, ``rst_n`` clears it
Deny counts                          Every counter against the checked verdicts
===================================  ==========================================================

The edge at which a write lands is not visible at the ports, so the clear
race checks that the status reads as the new failure or as cleared, never as
the failure latched before the clear, and that the sweep sees both outcomes.
A design in which the clear wins over a failure at its own edge behaves at
the ports as one whose clear lands an edge later, and is not told apart.

The checks were seen to fail on bad inputs. The patched testbench and cases
fail on the base RTL (runs ``parity``, ``review``, ``random`` and
``fail_closed``), on an RTL whose status ignores a failure at the clearing
edge while valid, and on one that selects the bucket of the wrong group.

The results on the copy are listed below.

============  ==========================================================
Check         Result
============  ==========================================================
``bench``     11 runs pass, latency 5 cycles, 15 lookups in 16 cycles
``coverage``  Lines 100% (699 of 699), branches 99.19% (245 of 247)
``mutants``   30 of 30 caught, and 19 of 20 in control logic
Synthesis     21,922 cells against 21,867, 11 flops more, 1,285 um2 more
============  ==========================================================

The mutant that survives leaves ``u_engine.cmd_done`` without reset. It is
the base revision's own survivor and lies outside the change. Synthesis places
55 cells more in ``u_registers`` (11 of them flops) and 19 more in
``u_resolve``, while the other units come out 19 cells smaller.

5. Layout ECO
=============

The layout ECO ran once on a copy of the signed-off base layout (R8) with 8
threads, and was checked with the sign-off command's frozen, equiv, slack,
routing and placement checks on the revision's configuration. All five
passed. The figures are listed below.

===================================  =========================================
Figure                               Value
===================================  =========================================
Gates copied from the patched cones  231; 155 old gates swept, so 87 cells net
Cells added, removed, resized        563, 155, 124 (repair added 321 buffers)
Existing cells moved                 49, against the limit of 200
Setup, hold (sign-off)               0.237 ns, 0.075 ns (worst, both modes)
Router DRC, antennas                 0, 0
Equivalence with the patched RTL     EQUIVALENT (eqcheck, exit 0, 7 s)
===================================  =========================================

The patch is larger than the few dozen gates that the requirements plan,
because each read-data bit's multiplexer path is copied down to the first
net that does not read the new flops, and because repair on the extracted
wires then buffered the copies. The random matching of ``eco/patch.py`` was
fooled once at 4,096 patterns, which the equivalence check caught; it now
uses 65,536, and the equivalence check remains the proof.

A second run on the signed-off base layout (run R10 of the run records)
then took the whole flow of the revision: ``make eco eco-netlist``, then
``make eco-layout eco-layout-gds eco-equiv`` with ``PNR_DIR`` set to a copy
of the base layout folder, and ``signoff run signoff/ipsg_eco.toml -D
layout=FOLDER/eco_parity -D base=FOLDER/eco``. The scan shift through the
nine chains (chain 7 now 702 flops) and the four-state reset simulation
passed on the patched netlist, and the whole sign-off run passed every check
but record, which needs a first run with ``--record``. The target
``eco-signoff`` chains these steps with the scan shift, and ``make signoff``
runs it as one of the project's checks; it has not yet run end to end as one
target.
