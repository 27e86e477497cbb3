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
generator then replaces the copied cases.

===================  ========================================================================
Target               Action
===================  ========================================================================
``eco``              Copy, patch, write the design JSON and regenerate the cases
``eco-bench``        Sign-off checks ``design`` and ``bench`` on the copy
``eco-function``     Sign-off checks ``design``, ``bench``, ``coverage`` and ``mutants``
``eco-synth``        Synthesis of the copy into ``build/eco/synth`` (needs the tool include)
``eco-netlist``      Synthesis of the copy with the stages that the equivalence proof reads
``eco-layout``       The gate list applied to the routed base layout (``eco_parity`` database)
``eco-layout-gds``   GDS of the patched layout
``eco-equiv``        Equivalence of the patched layout's netlist with the patched RTL
``eco-build``        All of the above on a copy of the base layout folder, ``build/pnr_parity``
``eco-signoff``      Whole sign-off run of ``signoff/ipsg_eco.toml``
``eco-clock``        Clock insertion and skew over every ``clk`` sink, with sign-off's parasitics
``eco-floorplan``    Floorplan and scan targets, with the macros held to the base layout
``eco-grid``         The grid's special wiring on every layer as in the base, no patch net on
                     Metal5 or Via4
``eco-scan-shift``   Scan shift through the nine chains of the patched netlist
``eco-four-state``   Four-state reset simulation of the patched netlist
``eco-checks-bad``   The floorplan and grid checks on broken copies of the layouts, which
                     must fail
===================  ========================================================================

``make signoff`` runs ``eco-build`` after the base revision's layout, and
``eco-signoff`` to ``eco-four-state`` as the project's own checks after the
base revision's sign-off run.

The sign-off configuration of the revision is ``signoff/ipsg_eco.toml``. It
includes the same locked limits file as the base revision, reads its design
from ``build/eco/design.json`` and its layout from ``build/pnr_parity``, and
holds the base layout in a ``[frozen]`` table: pins, pin order, outline,
placement, clock tree (the 11 status flops excepted, as new sinks of
existing leaves) and the TopMetal1 straps of the grid. Its goals bound the
cells added at 74 and the cells moved at 200 (specification, section 15.2).

The patch is the gate list of ``eco/patch.tcl``, one gate for each term of
the RTL change (specification, section 15.1), and ``eco/layout.tcl`` applies
it. The base registers that the patch reads or feeds are found by their RTL
names, and the new flops take the names that synthesis of the revised RTL
gives them. Each gate that feeds a base register stands beside it, each flop
beside the compare-stage registers that feed it, and the other gates at the
mean of their pins. The flops hang on the nearest clock leaves of ``clk``
with room under the fanout limit of eight and join scan chain 7 beside them.
Every other cell is locked while the new cells are legalized. Only nets whose
pins changed are routed, and every net without wire above Metal4 is held
below Metal5 meanwhile. Repair, if the patch's endpoints miss their margins,
acts on the patch's nets and cells alone. The router's markers and the
antenna check must end at zero.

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

The results on the copy, from the release run R27, are listed below.

============  ==========================================================
Check         Result
============  ==========================================================
``bench``     11 runs pass, latency 5 cycles, 15 lookups in 16 cycles
``coverage``  Lines 100% (699 of 699), branches 99.60% (246 of 247)
``mutants``   30 of 30 caught, and 19 of 20 in control logic
Synthesis     21,922 cells against 21,867, 11 flops more, 1,285 um2 more
============  ==========================================================

The mutant that survives leaves ``u_engine.cmd_done`` without reset. It is
the base revision's own survivor and lies outside the change. Synthesis places
55 cells more in ``u_registers`` (11 of them flops) and 19 more in
``u_resolve``, while the other units come out 19 cells smaller.

5. Layout ECO
=============

The layout ECO was built with the gate list in run R12 and signed off from a
clean clone in run R13 of the run records. From R15 on it is applied to the
base layout closed for the chip's fill. Its figures in R13 and R15 are listed
below.

===================================  ====================  ====================
Figure                               R13                   R15
===================================  ====================  ====================
Cells of the gate list               51 gates and 11       same
                                     flops, 1,453 um2
Cells added, removed, resized        62, 0, 0 (no repair)  62, 0, 0 (no repair)
Existing cells moved                 0 (limit 200)         0 (limit 200)
Patch endpoints, setup and hold      0.505 and 0.306 ns    0.340 and 0.311 ns
Nets of the patch on Metal5          0                     0
Router DRC, antennas                 0, 0                  0, 0
Equivalence with the patched RTL     Equivalent            Equivalent
Worst setup, revision and base       0.040 and 0.131 ns    0.576 and 0.623 ns
===================================  ====================  ====================

The patch endpoints are timed by the layout ECO itself, at the slow and
fast corners, and in R15 with the fill allowance of 20% on every wire. The
router moves the Metal5 and Via4 wires of existing signal nets beside the
new cells to make way for their pins (258 nets in R13, 226 in R15), so those
layers are held by the grid check rather than by the frozen layers check
(run R12, section 2). In R13 one of the moved nets, bit 93 of way 2's read
data, lay on the engine's capture path and set the revision's worst setup
slack. In R15 that path loses 0.047 ns to the coupling of the patch's wires
and of the moved neighbours, though none of its nets was routed again (run
R15, section 5).

The first layout ECO (runs R10 and R11) copied re-synthesized cones of the
register read multiplexer into the layout and came to 563 cells added, 155
removed and 124 resized. It was replaced by the gate list.
