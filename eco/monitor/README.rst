==========================================
Arabis-IPSG monitor revision
==========================================

1. Revision
===========

The monitor revision of ``ipsg`` is made on the fail-closed parity revision
and adds CONTROL (0x006) with its MONITOR bit. While MONITOR is 1, every
verdict of a guarded port leaves with ``permit`` 1, and the deny counters
still count every verdict that the parity revision denies. PARAMS bit 5
reads 1. The register, verdict and ordering rules are those of the interface
(Arabis-IPSG interface, section 9), and the change and its gate list those
of the specification (Arabis-IPSG IP source guard lookup, section 17).

The change is made in the parity layout by rewiring spare cells of the base
layout, so only metal and via masks up to Metal4 change. The base and parity
revisions and their patches stay as they are.

2. Patches
==========

The patches below apply with ``patch -p1``, after the parity revision's
three patches, to a copy of the repository's sources.

===================  ==========================================================================
Patch                Change
===================  ==========================================================================
``rtl.patch``        CONTROL and its read leg and PARAMS bit 5 in ``ipsg_registers``, the
                     sampled MONITOR and the port's ``permit`` term in ``ipsg_resolve``
``tb.patch``         Verdicts counted by the model's flag, and the check of a CONTROL write
                     in traffic: old value before the request, new value after the
                     acknowledge, one change between
``model.patch``      CONTROL and the monitor rule in the reference model, a counted flag in
                     each verdict option, and the new run ``monitor``
===================  ==========================================================================

3. Build
========

``eco/monitor/monitor.mk`` is a make include with the targets below. The
copy is ``build/monitor``, with the runs ``fail_closed`` and ``monitor``
added to the base revision's.

=======================  ====================================================================
Target                   Action
=======================  ====================================================================
``monitor``              Copy, apply the six patches, write the design JSON, regenerate the
                         cases
``monitor-bench``        Sign-off checks ``design`` and ``bench`` on the copy
``monitor-function``     Sign-off checks ``design``, ``bench``, ``coverage`` and ``mutants``
``monitor-netlist``      Synthesis of the copy with the stages that the proof reads
``monitor-layout``       The gate list ``gates.tcl`` mapped onto spares of the parity layout
                         and routed by ``layout.tcl`` (``monitor`` database)
``monitor-build``        All of the above on a copy of the parity layout folder,
                         ``build/pnr_monitor``, with the GDS and the equivalence proof
``monitor-signoff``      Whole sign-off run of ``signoff/ipsg_monitor.toml``
``monitor-masks``        The GDS against the parity revision's, layer by layer: only Metal1 to
                         Metal4 and Via1 to Via3 may differ
``monitor-masks-bad``    The same check on the base and parity GDS, which must fail
``monitor-clock`` ...    Clock, floorplan, grid, scan shift, four-state and fill checks, as for
                         the parity revision
=======================  ====================================================================

``make signoff`` runs ``monitor-build`` after the parity revision's build,
and ``monitor-signoff`` and the other checks as the project's own checks.
The sign-off configuration holds the parity layout in a ``[frozen]`` table:
base layers, placement, pins, pin order, outline, clock tree, and the layers
Metal5, Via4, TopVia1 and TopMetal1. Its goals allow no cell added, removed,
resized or moved. It also lists a deliberate fault,
``tests/faults/monitor_at_acceptance.patch``, which makes the permit term
take MONITOR as it stood at the key's acceptance, and on which the bench
must fail. The monitor run checks the first changed verdict of each CONTROL
write at edge c + 6 (interface, section 9.3), so it does.

4. Layout step
==============

The layout step reads the parity layout and sources the gate list. Each
cell of the list takes a free spare of its type: a spare whose inputs are
tied and whose output is open, and for a flop one on an ungated leaf of
``clk``. The first choice is the spare nearest to the mean of the cell's
pins, and moves and swaps then shorten the wires, each connection weighted
by the setup slack of its signal in the parity layout. A flop keeps its
clock and scan connections, and its reset pin moves from its tie to a branch
of the core reset with room under the fanout limit. The port term takes
over the first input on the path from the verdict register to its port,
found back from the port through output buffers only.

The changed nets are then routed by ``make held-route`` (``eco/eco.mk``) in a
session read from the patched DEF. Every signal net's wiring on Metal5,
Via4, TopVia1 and TopMetal1 is taken out there, and what lies below is cut
into parts pinned on the pads of its held vias, so that the router may move
a part below Metal5 but not lift it. The new wiring is spliced into the
patched DEF beside the held wiring, which is copied unchanged, and the fill
of the parity layout is kept. The step then times the result with extracted
parasitics, slow and fast, with the fill allowance, and pads a new short
path that misses hold with a spare delay cell in a second round. It stops if
any component of the parity layout, fill included, differs in the result,
and judges its final slack as every layout step does (a warning for a setup
figure between -0.05 ns and zero). The released change needed no hold
round. With ``ECO_HOLD_MARGIN=0.25`` on a scratch copy the round took two
spare delay cells and closed both misses, with Metal5 and above unchanged
(R25).
