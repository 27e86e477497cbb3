==========================================
Arabis-IPSG design review
==========================================

1. Result
=========

The plan of Arabis-IPSG was reviewed before design work by reviewers with no
part in it, who had the requirements and the plan only. They worked concrete
cases through the plan (area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards) and reported each fault with its failing case. Every finding was
fixed in the specification before the RTL was started. The changes that
followed were reviewed in the same way, which gave findings 14 to 17. The
spare cells and the monitor revision (sections 16 and 17, and section 9 of
the interface) were reviewed in the same way before their layout was built.
Findings 18 to 21 are the cases found while that change was planned, and
findings 22 to 26 are the reviewer's. The plan of the 156.25 MHz speed grade
(specification, section 18) was reviewed in the same way before any RTL
change for it, which gave findings 27 to 31. Findings 32 and 33 were found
while the grade was built (R32). The plan of the tall derivative
(specification, section 19) was reviewed once in the same way by one reviewer,
which gave findings 34 and 35, and findings 36 to 40 were found while the
derivative was built (R34 to R36). The plan of the 2,048-binding derivative
(specification, section 20) was reviewed in the same way before its RTL,
which gave findings 41 to 45, and findings 46 to 49 were found while it was
built (R38 to R40).

The findings are listed below. Section numbers refer to the specification
(Arabis-IPSG IP source guard lookup). A test named ``+test=NAME`` is a run of
the top-level testbench, and all ten runs pass in the sign-off bench check at
``STASH_DEPTH`` 11 (commit 59d59df), and again in the sign-off runs R8 and
R9. The handshake model and the engine model are the two Murphi models of
Arabis-IPSG update protocol models (sections 1 and 2). A named variant is a
run of a model with one rule changed, which must end in its counterexample,
and all sixteen runs end as expected. Runs R1 to R11 are the layout runs
recorded in Arabis-IPSG layout runs. R6 is the first routed layout and R7
its first whole sign-off run. R8 added the timing ECO on the routed layout
and gave SIGNOFF PASS for the base revision, and R9 repeated it from a clean
checkout with the same figures. R10 and R11 built the fail-closed parity
revision on the routed base layout with a first layout ECO and signed it
off. R12 replaced that ECO with a gate list of 62 cells written from the RTL
change, and R13 signed off both revisions from a clean clone in one make
signoff. The four-state reset simulation
runs in CI on the RTL and on the placed netlist.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - An insert with eight moves keeps the engine busy for about ten slots.
       A delete of a binding that sits in the in-flight register meanwhile
       misses it, and the binding is written back and goes on permitting.
     - Serious
     - Commands are acknowledged only at their end, so the in-flight register
       is empty whenever a command starts (section 5.2).
     - ``+test=review`` (delete of an entry moved by an eight-move insert,
       then an insert, back to back). Handshake model (start and acknowledge
       only with the engine idle)
   * - 2
     - A binding pushed into the stash is updated with a new action. The
       insert finds no equal entry in the ways and adds a second copy, so two
       copies with opposite actions hit.
     - Serious
     - The insert's read compares the operand with the ways and the stash in
       exact mode and rewrites an equal entry in place (section 5.3).
     - ``+test=review`` and ``+test=capacity`` (stash entry updated in place).
       Engine model (every entry in at most one searched place)
   * - 3
     - An upset in a permit entry is picked as a victim, passes unchecked
       through the in-flight register and becomes a live binding in its
       alternate bucket or the stash.
     - Serious
     - Parity enters the engine's decision. A bad word is never free, a victim
       or equal, stays in place, sets PARITY_SEEN and is repaired by
       RAW_WRITE. Parity bits move unchanged (section 5.3).
     - ``+test=parity`` (bad word under the victim pointer, and every pointer
       position over every set of bad candidates) and ``+test=review``.
       Engine model, and its variant engine-bad-victim
   * - 4
     - A pulse on the management reset in traffic cleared all 1,024 bindings
       and held ``key_ready`` low for the clear.
     - Serious
     - Only ``rst_n`` starts the clear, and ``reg_rst_n`` resets the register
       side alone (sections 5.5 and 7.3).
     - ``+test=reg_reset`` and ``+test=review`` (``reg_rst_n`` alone in
       traffic, idle and during a long insert)
   * - 5
     - A register-side reset a few ns into a write cleared the address and
       data while the core was capturing them, so the core ran a mixed
       access. A core reset just after the acknowledge gave a one-cycle
       ``reg_ack`` with cleared data.
     - Serious
     - Flops holding crossing data have no reset. ``reg_ack`` and its data
       hold until ``reg_req`` falls. The outcome of a request cut by either
       reset is specified (sections 7.2 and 7.3).
     - ``+test=core_reset`` and ``+test=reg_reset`` (each reset at points of a
       read and of a write, an access at once after it). Handshake model, and
       its variant handshake-reset-data
   * - 6
     - The ECO's status read-back had no provision. A register that reads zero
       keeps no read leg, and the read multiplexer lay 1.1 to 1.7 mm from the
       compare stage, so the change needed 65 to 75 cells, mostly outside it.
     - Serious
     - The read multiplexer and its read-data register sit beside the compare
       stage, which registers both bucket indices and the per-way parity
       results (sections 4.1, 10.2 and 15).
     - R12 and R13: the parity revision's layout ECO takes the status from
       the registered parity results and buckets beside the compare stage,
       in 51 gates and 11 flops (62 cells, none moved, no repair), is proved
       equal to the patched RTL and gives SIGNOFF PASS. The first ECO (R10
       and R11) passed sign-off too but came to 87 cells net and 321 repair
       buffers, because it copied each read-data bit's multiplexer path
   * - 7
     - Channel nets cannot use Metal5 over the macros. With the comparators in
       the channels about 392 nets crossed each mouth, 77% of its tracks.
     - Serious
     - Comparators and parity trees moved to the mouths (about 280 nets).
       Metal5 straps stay off the channels, and the channel height is derived
       from the net count (section 10.3).
     - Trial global routes of R2 and R4 (69% to 91% of the Metal3 and
       Metal5 tracks at the mouths, up to 12 tracks of overflow at ways 1
       and 3). R6 routes with no capacity held back: no overflow and no
       router DRC marker. The routing check passes in the sign-off runs R7,
       R8 and R9, and in R11 after the first layout ECO
   * - 8
     - Hold at the macro inputs was not budgeted, though the Liberty asks for
       up to 1.22 ns (data) and 1.38 ns (address) at the slow corner.
     - Minor
     - Budgeted with one delay cell on each data and address pin, about 580 in
       the channels. The routed layout needed far fewer, because the write
       data reach the macros from the engine through buffer trees that
       already cover most of the hold (section 12.2).
     - R6 added 45 delay cells at the macro inputs and 20 elsewhere, and
       R8's timing ECO 18 hold buffers. Sign-off runs R8 and R9: hold met at
       every mode and corner (0.075 ns worst, fast corner), with 69 delay
       cells on the paths of 56 of the 576 data and address pins and 0.085
       ns the least slack at a macro input (``make macro-hold``)
   * - 9
     - The cell area was too low, since 5,000 flops alone take 317,500 um2.
     - Minor
     - Estimate raised to 580,000 um2, core near 1,890 x 1,350 um, outline
       set from the first synthesis (section 10.1).
     - Synthesis of R4 (commit 59d59df), 438,034 um2 of cells and a core of
       1,789.44 x 1,270.08 um
   * - 10
     - The stash depth was chosen against the synthesized count, but the
       target is a placed count. Placement adds 4,300 to 4,900 cells, more
       than the whole depth range moves the count.
     - Minor
     - ``STASH_DEPTH`` is chosen against the placed count (section 10.1).
     - Placed counts of R4 at depths 10, 11 and 12 (29,955, 30,950 and
       31,739), about 800 cells an entry
   * - 11
     - The plan gave 1,024 bits of read data. Four ways of 128 bits give 512.
     - Minor
     - Figure corrected (section 4.1). No test is needed for a figure in the
       text.
     - None
   * - 12
     - A permit and a deny entry of equal priority hit one key. A move of a
       third entry swaps their ways, and a tie broken by location flips the
       verdict.
     - Minor
     - Ties are broken by content, deny first and then the longer prefix. The
       in-flight register has its own source code (sections 3.2 and 4.2).
     - ``+test=review`` (equal-priority permit and deny across moves) and
       ``+test=capacity`` (equal hits in several places)
   * - 13
     - The slot counter had no reset, so ``key_ready`` was unknown after reset
       in a four-state simulation. The ECO's flops would overload leaves of
       the frozen clock tree, whose limit is eight sinks.
     - Minor
     - Every control flop is reset. Leaves near the compare stage drive at
       most six sinks, and the ECO's flops are listed as exceptions of the
       frozen tree (sections 11.1 and 15).
     - Four-state reset simulation on the RTL and the placed netlist (no
       unknown control output; it fails on an RTL copy without the slot
       counter's reset), and in the sign-off runs R8 and R9. R6: leaves of
       at most six sinks in the central column and the channels. R10 and
       R11, and again R12 with the gate list, hung the 11 status flops on
       leaves of the central column, none above eight sinks, and the frozen
       check of the clock tree passed in R11 and R13
   * - 14
     - Stash and in-flight hits were registered without their priority,
       action and prefix. When a matching entry moved between a way and the
       stash or the in-flight register, the resolve saw different content and
       a verdict changed.
     - Serious
     - Edge 2 registers priority, action and prefix with the best stash or
       in-flight hit (section 4.1).
     - ``+test=review`` (deny entries moved over a wider permit entry),
       ``+test=stash_rank`` (rank of stash hits against way entries) and
       ``+test=workload``
   * - 15
     - After a reset of ``reg_clk`` alone, the core's acknowledge of the cut
       request completed the host's next request, which then returned stale
       data or lost its write.
     - Serious
     - The core acknowledges a request only if it stayed high from its
       capture until the core finished, and otherwise finishes without an
       acknowledge (section 7.3).
     - ``+test=reg_reset`` and ``+test=review`` (``reg_rst_n`` during a long
       insert, then a new write at once). Handshake model, and its variant
       handshake-still-high
   * - 16
     - An insert held across ``rst_n`` was carried out after the clear with
       the operand registers reset to zero. It stored a bogus entry and
       reported success.
     - Serious
     - INSERT, DELETE and RAW_WRITE need every operand register written since
       ``rst_n``, or finish with NO_OPERANDS (section 5.2).
     - ``+test=core_reset`` (an insert as the first request after ``rst_n``,
       and an insert cut by ``rst_n``) and ``+test=review``. Handshake model,
       and its variant handshake-literal-no-operands
   * - 17
     - Entries never left the stash. Once it was full, inserts into full
       buckets were refused while half the table stood empty.
     - Serious
     - After every DELETED result the engine drains the stash into free
       candidates (section 5.4).
     - ``+test=capacity`` and ``+test=review`` (delete, then the stash drains
       into the freed place). Engine model
   * - 18
     - About three quarters of the ``clk`` flops sit behind the 77 clock
       gates. A spare flop on a gated leaf loads only when that gate opens, so
       a register built from it never takes a write, and moving its clock pin
       later changes the frozen clock tree.
     - Serious
     - Spare flops join the ``clk`` root before the tree is built, so that the
       tree puts them on ungated taps within the leaf limits, and join chains
       0 to 7 with D and reset tied (section 16.5).
     - Spare check (clocks and chains), which fails on a spare flop moved to
       a gated leaf (``make spares-bad``), R18. The monitor revision's CONTROL
       flop keeps its spare's leaf under the frozen clock tree check, R20
   * - 19
     - Thirty clusters of one mix cannot give 160 um of reach (each 784 um
       channel needs three, the lower band at least 20) and cannot carry a
       parity-sized change, which needs 11 flops, about 26 multiplexers and 10
       AND-OR gates beside the compare stage. R12 lost about 1 ns when that
       read leg moved 0.5 mm.
     - Serious
     - The reach is derived from wire delay at the slow corner with the fill
       allowance (150 um), the count from the floorplan (70 clusters), and a
       compare bank carries the parity patch's whole mix within 100 um of the
       comparators (sections 16.2 to 16.4).
     - Spare check (count, mix and reach along routable paths), which fails
       on a copy without one cluster, R18
   * - 20
     - The parity change's routing moved the Metal5 or Via4 wires of 258 nets
       in R12 and 226 in R15, so the usual ECO route of a metal-only change
       would fail the frozen layers.
     - Serious
     - The change is routed below Metal5 in a scratch session with every
       shape of the held layers held, and spliced in (section 17.3), proved
       on the parity change first.
     - R19 (Metal5, Via4, TopVia1 and TopMetal1 unchanged, on the base of
       release 1.1 and again on the base with spares). The monitor
       revision's frozen layers check and the own mask check, R20 to R22
   * - 21
     - The monitor term and the parity revision's forced deny meet at the
       verdict's ``permit``, and the two read legs meet at bits 0 and 5 of the
       read data. An order left open lets MONITOR hide a parity error or the
       status read return the wrong bits.
     - Moderate
     - MONITOR wins over the forced deny, and ``parity_error``, ``hit``,
       ``source`` and PARITY_STATUS stay as in the parity revision (section
       17.1, interface section 9.2).
     - ``+test=monitor`` (a parity error with MONITOR set, and the status
       read after it). Equivalence of the monitor layout with the patched RTL
   * - 22
     - The reach was taken from ``nor2_1`` (9.0 ps/fF), but ``o21ai_1`` rises
       through two series devices at 10.6 ps/fF, so its wire at the first
       figure of 180 um costs 13% over the budget, and the count was too low.
     - Moderate
     - The reach is taken from ``o21ai_1``, with the input transition and
       load, 150 um, and the count follows (section 16.2).
     - Spare check (reach), R18
   * - 23
     - The compare bank was sized for the parity change, but 32 of its gates
       act at the verdict and read-data registers, 322 to 706 um from the
       comparators, so a change of that kind could not be built from it.
     - Moderate
     - The register and verdict banks are sized from the parts of the parity
       patch that act at their registers (section 16.4).
     - Spare check (bank mix), R18
   * - 24
     - MONITOR must reach the read data and the verdict register, about
       480 um apart, beyond the reach, and no rule covered such a net.
     - Minor
     - A net longer than the reach is driven directly where the sign-off's
       slew and capacitance limits and the path's slack allow it, or through
       spare inverter pairs (section 16.2), and its routed length is recorded.
     - Sign-off electrical and slack checks of the monitor revision, and its
       routed lengths, R20
   * - 25
     - The verdict register loads only while ``lookup_valid`` is high. A term
       of MONITOR and a guarded port at its input, unqualified, changes the
       held verdict in a cycle without a lookup, and no net of the port rules
       is left after synthesis.
     - Moderate
     - The term reads the deny register, which is high exactly for a guarded
       verdict that the parity revision denies (section 17.1).
     - Equivalence of the monitor layout with the patched RTL, and
       ``+test=monitor``, R20
   * - 26
     - A CONTROL write that waits through ``rst_n`` executes at the third edge
       after the clear, one edge after the first key can be accepted, so that
       key is judged with the written value, against the outcome first stated.
     - Moderate
     - The outcome is stated from the general rule (interface, section 9.3).
     - ``+test=monitor`` (a CONTROL write waiting across ``rst_n``, and a
       read in the first cycle after it)
   * - 27
     - The first plan of the grade registered the read entries at edge 4 and
       decided at edge 5. The requirements fix the decision at one cycle, and
       an insert that ends FULL or a delete that ends NOT_FOUND finishes at
       the decision edge, so its acknowledge would rise one ``clk`` edge later
       and land on a later ``reg_clk`` edge in about a third of phases.
     - Serious
     - The decision stays in one cycle and is restructured inside it where
       needed: late select on the per-way parity results, the alternate
       hashes in parallel, the engine at the channel mouths, later capture
       clocks within the skew limit (section 18.4).
     - Engine classes of the feasibility pass, R29 (0.056 ns placed, with
       how far each restructuring reaches), and the testbench on the grade
       once it is built
   * - 28
     - The testbench's failures at 6.4 ns were put down to coincident edges
       alone. Edges of the two clocks also coincide at 7.14 ns, and six
       ``clk`` edges last less than two ``reg_clk`` periods at 6.4 ns, so an
       edge counted in ``clk`` edges may move with the ratio. A fixed order
       stated for coincident edges would promise what asynchronous silicon
       cannot give.
     - Moderate
     - Each failure's cause is found from its traces, the interface gives
       each crossing's simulated edge and the window of one more edge that
       silicon allows, the runs cover a spread of phases, and the release
       trial repeats after its first access has ended.
     - The testbench at six periods from 6.0 to 7.14 ns (``make
       bench-periods``) and its record of causes, R28
   * - 29
     - The grade's budget was taken from the base revision, while the grade
       carries the monitor revision's logic, and no class named the register
       read multiplexer, whose parity and monitor legs keep 0.475 ns with the
       fill allowance on spare wiring and would read -0.27 ns at 6.4 ns.
     - Moderate
     - Budgets from the monitor revision's figures, the register read path
       as a class of its own, and the grade synthesized whole from the
       patched RTL, with a register stage in the handshake held in reserve.
     - Class table of the feasibility pass, R29 (register read multiplexer
       0.450 ns placed, no register stage needed)
   * - 30
     - Leaving the RTL loop with placed timing within 5% of the period would
       start routing up to 0.32 ns short, while routing and the tree have
       cost this block slack before (R7) and the timing ECO mends about
       0.1 ns.
     - Moderate
     - Detailed routing starts only when placed slack at the slow corner,
       with the fill allowance and the planned macro lead, is at least zero
       in every class (section 18.5).
     - The grade's placement record before routing, when the grade is built.
       R29's trial route started from 0.031 ns placed.
   * - 31
     - The crossing bound between ``clk`` and ``reg_clk`` was written as
       7.14 ns, one capturing period at 140 MHz. At 6.4 ns a crossing path
       of 6.4 to 7.14 ns would pass a bound that no longer covers it.
     - Moderate
     - The grade's bound is one period of ``clk``, set once for every mode
       (section 18.1).
     - The grade's constraints and the sign-off command's early check on
       them (sdc, constrained and exceptions), R29 and every CI run
   * - 32
     - The spare clusters were counted for a reach of 150 um at 7.14 ns. At
       6.4 ns the weakest spare gate reaches 133 um within 5% of the period,
       and the 70 clusters of the base layout leave logic cells up to
       144 um from a cluster (R21).
     - Moderate
     - The reach is derived again for the grade (133 um) and the spare
       stage counts 92 clusters from it (specification, section 18.6).
     - The grade's spare check, R32: every logic cell within 124 um
   * - 33
     - Global placement pulled the read registers toward the compare stage,
       so that the macro's output drove up to 0.9 mm of wire into its
       register, and once the registers sit beside their pins the run to the
       mouth falls on drive-1 flops. The engine, its other starts and the
       resolve read below zero at the global route.
     - Moderate
     - Read registers beside their pins, drive 2 on them and on every
       drive-1 cell that drives a long run or a wide fanout, and chains
       ending at their pins, as steps of the grade's flow (section 18.5).
     - Class tables of R32 at the placement and the global route: every
       class at least 0.284 and 0.097 ns
   * - 34
     - The lower band could not hold the units that the plan put in it. The
       core of 1,272.48 x 1,787.94 um less the macro column of 1,502.12 um
       leaves a band 285.8 um tall, 363,700 um2, and the stash, deny
       counters, key stage, register port and resolve take 87% of it at
       synthesis, 104% with scan flops and about 119% after repair and the
       tree. The plan's relief, a lower channel, does not exist: the same
       283 nets cross each mouth.
     - Major
     - Regions planned by area, with one of the stash and the counters in
       the column, the channel kept at 132.30 um, and the band's and the
       column's placed density held to a bar by the floorplan check
       (specification, sections 19.2 and 19.3).
     - The class tables of R35 at the placement and the global route, and
       the derivative's floorplan check on the layout of R36: band 52.8%
       and column 52.7% against 60%
   * - 35
     - The resolve's run to the verdict pins was understated. The compare
       stages sit at the mouths, y = 416 to 1,680 um and x up to 498 um,
       and the verdict pins at x = 925 to 1,165 um, so the run is 2.0 to
       2.5 mm, not 0.3 to 1.4 mm, against 1.2 mm in the base.
     - Moderate
     - The figure corrected, the resolve a watched class, and the verdict
       pins free to move west of the key pins if the class table asks
       (specification, section 19.3).
     - R35: with the pins at the base's places the resolve read 1.28 ns
       below zero at the global route (trial 1); with the verdicts at the
       column's foot it keeps 0.156 ns there (R35, trial 6)
   * - 36
     - The layout's constraints time ``rst_n`` and ``reg_rst_n`` as
       asynchronous inputs with no hold check, while the shift mode times
       them against ``clk`` and ``reg_clk``. No layout step repairs their
       removal at the reset synchronizers, so its margin is left to chance:
       0.007 ns on an early derivative layout, and -0.006 ns on a scratch
       grade layout with the ``test_mode`` exception (R34).
     - Moderate
     - The derivative's layout constraints keep both removal checks as the
       shift mode times them (specification, section 19.6). The released
       layouts keep theirs, which meet sign-off (0.047 and 0.033 ns).
     - The derivative's sign-off hold, 0.047 ns, R36
   * - 37
     - The router writes each net's paths by layer, and the sign-off
       extraction joins a path only where it starts at a point that an
       earlier path reaches. On one spare tie net of the derivative it built
       a branch apart from the rest although the metal touches, so the
       parasitics check failed on 1 of 33,313 nets; the layout tool's
       extraction joins it.
     - Minor
     - ``scripts/def_wire_order.py`` writes the named nets' paths again in
       a joined order, shapes unchanged, as a step of the derivative's
       build. A layout that brings another such net must name it there.
     - The parasitics check of R36 (3 of 3 items)
   * - 38
     - With the engine at the mouths, the logic column's east 200 um carried
       80 to 85% of the Metal4 and 65 to 72% of the Metal2 tracks at the
       mouths' heights while the west half carried 20 to 35%, and the global
       router lengthened the engine's nets up to 2.5 times: the engine's
       classes read up to 0.60 ns below zero at the global route.
     - Moderate
     - The engine is guided into the column's west part at the middle
       height of the mouths during global placement (specification,
       section 19.5).
     - R35, trials 4 and 6: engine classes at least 0.599 ns at the global
       route
   * - 39
     - The plan put the stash in the band and the counters in the column's
       south part. Guided so, the wire length grew by 30% and the counters
       and the engine fell below zero at the global route.
     - Moderate
     - The placer's own arrangement is kept: counters in the band, stash in
       the column beside the engine (specification, section 19.2).
     - R35, trials 2 and 3
   * - 40
     - Rows stopped 2.0 um short of the macros. Below way 0's word 0 the
       row ends 2.18 um under the macro with its N-well at the top, so a
       cell's N-well came within 1.6 um of the macro's at its southwest
       corner, inside the 1.8 um of rule NW.b1; the base's rows below a
       macro have their P-well at the top.
     - Moderate
     - Rows stop 2.5 um short of the derivative's macros (specification,
       section 19.2).
     - The sign-off DRC of R36, 0 faults
   * - 41
     - The derivative gives no more room to the hosts of one port in one /24.
       Both hashes take only {port, ipv4[31:8]}, so hosts 10.20.30.1 to
       10.20.30.8 on port 7 share four places at 8 or 9 bits alike; a fifth
       goes to the stash after eight moves among the four, and three such
       groups of eight fill the 11-entry stash with most of the table free.
       The plan's reason for the derivative, more hosts per port, was wrong,
       and section 3.5 said eight places.
     - Moderate
     - The derivative doubles the bindings spread over port and /24 pairs;
       the limit of four places and the shared stash is stated in sections
       3.5 and 20.2 and in the interface document, section 11.
     - The capacity run of the derivative: one pair filled with four
       inserts and eleven stashed, then refused (R38). The released
       configurations' testbench and cases are locked and were not run on it
   * - 42
     - The stash fills sooner at 2,048 entries, since it gathers the failed
       inserts of twice as many. A random-fill estimate gave a mean stash of
       7.3 entries at 80% load at 1,024 bindings and 14.6 at 2,048, and the
       median load at the first refusal 82.8% and 78.7%.
     - Moderate
     - The stash keeps 11 entries for the cost; the usable load is given
       from the project's model at both sizes (section 20.3) and the
       capacity case runs at it.
     - ``make 2k-usable-load`` (400 fills): median 79.6% at 1,024 and 76.9%
       at 2,048; the capacity run's first refusal at 79.4% (R38)
   * - 43
     - The released parity patch latches 8 bits of bucket. On the derivative
       a failing word of way 1 at bucket 300 would read as bucket 44, the
       raw-write repair would overwrite the good entry there, and every key
       with h0 = 300 would stay denied.
     - Serious
     - The derivative's RTL patch widens PARITY_STATUS to 12 flops, bucket
       bit 8 in bit 11 (section 20.1).
     - The ``fail_closed`` run of the derivative: 0xD2C for way 1 bucket 300,
       bucket 44 untouched by the repair, 0xFFF for way 3 bucket 511 (R38)
   * - 44
     - A rule of "9-bit hashes over all 30 bits, reducing to the released
       hash at 8 bits" is met by a ninth row equal to row 0, which leaves
       half of ways 0 and 1 unaddressed; the raw-write case bypasses the
       hash, and a loading report without a bar would pass it.
     - Serious
     - Each hash has rank 9 and the pair rank 18 over GF(2), checked by the
       case generator with the loading against derived bars (section 20.2).
       The released pair has rank 14, so the 9-bit hashes are new ones.
     - ``make 2k-cases`` (ranks 9, 9, 18; fullest bucket 11 against 16) and
       ``make 2k-ranks-bad``, which stops on a dependent ninth row (R38)
   * - 45
     - A bucket-width parameter in the frozen RTL would rewrite the very
       declarations that the parity patch's context holds, so make could
       no longer rebuild the released revisions.
     - Moderate
     - The derivative's RTL, testbench and model changes are patches on top
       of the monitor revision's copy; the released files and the locked
       testbench do not change.
     - The release sums of the five released configurations and the lock
       (R41)
   * - 46
     - The plan's usable load, 82.8% and 78.7%, is above the project's model,
       79.6% and 76.9%, at 1,024 and 2,048 entries. A random victim in place
       of the engine's round-robin pointer gave 80.9% and 78.5% in a
       scratch run, so the plan's figures are not reproduced either way.
     - Minor
     - The specification gives the model's figures (section 20.3).
     - ``make 2k-usable-load`` (R38)
   * - 47
     - The sign-off command allows at most twelve testbench runs, and the
       monitor revision's testbench holds twelve, so the derivative's cases
       cannot be runs of their own.
     - Minor
     - Each of the derivative's cases follows the steps of a released run
       (section 20.3); the bench reports each run's coverage line.
     - The derivative's bench check, 16 of 16 items (R38)
   * - 48
     - The cause given in finding 37 is wrong as a rule: 31,754 of the
       released tall layout's nets have a path that starts at a point no
       earlier path reaches, and sign-off joins all of them, the named spare
       tie net included, as the router writes them. The fault appears on the
       tall layout with rows 2.0 um from the macros, rebuilt here, and no
       rule read from the DEF picks out its net.
     - Minor
     - The wire order step keeps its named net, so the released tall DEF
       stays byte for byte, and stops on a named net that is open. A layout
       that brings another such net fails the sign-off parasitics check,
       which names the net.
     - The parasitics check of the rebuilt layout, failing before the step
       and passing after it (R40); ``make wire-order-bad``
   * - 49
     - Linear hashes place structured address plans worse than random ones.
       In a scratch run of the model, 52 ports with 40 consecutive /24s each
       were first refused at about 1,000 of 2,048 bindings, against 1,568
       for random pairs in the same run.
     - Moderate
     - None in the RTL: the hashes are fixed by finding 44. The usable load
       of section 20.3 is stated for random port and /24 pairs, and the
       structured case is listed as open.
     - Not covered by a committed target
