==========================================
R24 Mutant draws before the bench changes
==========================================

1. Run
======

R24 ran the sign-off command's mutant check of each revision in sign-off's
own draw and in the draws of seeds 1 to 9 (``make mutant-draws`` with seeds
0 to 9, where 0 stands for sign-off's draw; 30 draws, three side by side at
4 threads each, each in its own copy of the sources with its own output
folder), on the files of commit 9e28bc3: the testbench of release 1.2 and
the RTL of the three revisions. The 30 draws took 23.6 minutes on the 15
cores of the machine, beside a fill measurement. The monitor revision's
draws of seeds 6 to 9 were run again from a checkout of that commit, because
the first ones had started after the monitor bench had gained its edge
check, and their figures are the ones below.

2. Caught counts
================

The caught counts of both bars are listed below. The sign-off command's
bars are 26 of 30 over all modules and 14 of 20 in control logic.

=========  ========  ===========  ===========  =========
Revision   Draw      All, of 30   Control,     Survivors
                                  of 20
=========  ========  ===========  ===========  =========
base       sign-off  30           19           1
base       seed 1    28           18           4
base       seed 2    24 (below)   17           9
base       seed 3    30           20           0
base       seed 4    29           19           2
base       seed 5    29           20           1
base       seed 6    28           19           3
base       seed 7    28           17           5
base       seed 8    29           19           2
base       seed 9    29           18           3
parity     sign-off  30           19           1
parity     seed 1    28           18           4
parity     seed 2    24 (below)   17           9
parity     seed 3    30           20           0
parity     seed 4    28           20           2
parity     seed 5    29           20           1
parity     seed 6    28           19           3
parity     seed 7    28           17           5
parity     seed 8    29           19           2
parity     seed 9    29           18           3
monitor    sign-off  30           19           1
monitor    seed 1    29           18           3
monitor    seed 2    24 (below)   17           9
monitor    seed 3    30           20           0
monitor    seed 4    29           20           1
monitor    seed 5    29           20           1
monitor    seed 6    28           19           3
monitor    seed 7    28           18           4
monitor    seed 8    29           19           2
monitor    seed 9    29           18           3
=========  ========  ===========  ===========  =========

Three draws miss a bar, seed 2 of each revision, with 24 of 30. Every draw
meets the control bar. The draws of a seed are almost the same in the three
revisions, because a draw follows each expression's own text, which the
patches leave alone outside the lines that they change.

3. Survivors
============

The 87 survivors are 31 distinct changes, listed below by place in the base
revision's sources (the patched copies' line numbers differ in
``ipsg_registers.sv``). The draws are named by revision (B base, P parity,
M monitor) and seed (s for sign-off's draw).

.. list-table::
   :header-rows: 1
   :widths: 22 58 8 12

   * - Place
     - Change
     - Bar
     - Draws
   * - rtl/ipsg_clock_gate.sv:12
     - g_way[0].u_way.u_read_gate.clk inverted at pin CLK of u_stash.g_entry[8].u_gate.u_cell
     - all
     - B2 P2 M2
   * - rtl/ipsg_clock_gate.sv:12
     - g_way[0].u_way.u_read_gate.clk inverted at pin CLK of u_stash.g_entry[2].u_gate.u_cell
     - all
     - B4 P4 M4
   * - rtl/ipsg_clock_gate.sv:12
     - u_reg_port.u_capture_gate.enable stuck at 1 at pin GATE of u_reg_port.u_capture_gate.u_cell
     - all
     - B6 P6 M6
   * - rtl/ipsg_clock_gate.sv:12
     - g_way[0].u_way.u_read_gate.clk inverted at pin CLK of u_counters.g_counter[23].u_gate.u_cell
     - all
     - B7 P7 M7
   * - rtl/ipsg_counters.sv:52
     - u_registers.counter_clear stuck at 1 in 'counter_clear && (counter_index == 6'(port))', in the logic of u_counters.g_counter[24].clear_hit
     - all
     - B1 P1
   * - rtl/ipsg_counters.sv:61
     - u_counters.g_counter[26].value[30] stuck at 0 (Yosys's $aldff, pin Q, bit 30 of 32)
     - all
     - B1 P1 M1
   * - rtl/ipsg_counters.sv:81
     - u_counters.count[575] stuck at 0 in 'count[counter_index]', in the logic of u_counters.counter_value (Yosys's $bmux, pin A, bit 575 of 2048)
     - all
     - B5 P5 M5
   * - rtl/ipsg_engine.sv:322
     - u_engine.any_free_entry stuck at 1 in 'insert_open && any_free_entry', in the logic of u_engine.insert_room
     - control
     - B4
   * - rtl/ipsg_engine.sv:327
     - u_engine.after_search_insert stuck at 1 in 'after_search_insert && any_stash_equal', in the logic of u_engine.update_stash
     - control
     - B2 P2 M2
   * - rtl/ipsg_engine.sv:592
     - u_engine.drain_index[1] stuck at 1 in 'end else if (step == STEP_READ_STASH) begin', in the logic of u_engine.drain_index_next (Yosys's $mux, pin B, bit 1 of 4)
     - control
     - B7 P7
   * - rtl/ipsg_engine.sv:636
     - u_engine.cmd_done is never reset
     - control
     - Bs Ps Ms
   * - rtl/ipsg_engine.sv:636
     - u_engine.slot_count is never reset
     - control
     - B1 P1 M1
   * - rtl/ipsg_engine.sv:636
     - u_engine.slot_in_flight_clear inverted
     - all
     - B2 P2 M2
   * - rtl/ipsg_pkg.sv:111
     - '~prefix[3]' stuck at 1, in the logic of u_stash.macro_prefix
     - all
     - B2 P2 M2
   * - rtl/ipsg_pkg.sv:212
     - 'entry[W0_PORT_LSB +: 6] == probe.key.port' stuck at 1, in the logic of g_way[2].u_compare.match
     - control
     - B7 P7 M7
   * - rtl/ipsg_pkg.sv:219
     - 'entry[W0_PORT_LSB +: 6] == probe.key.port' stuck at 1 in 'result.hit = entry[W0_VALID]', in the logic of g_way[0].u_compare.match
     - control
     - B9 P9 M9
   * - rtl/ipsg_registers.sv:159, rtl/ipsg_registers.sv:164, rtl/ipsg_registers.sv:182
     - u_registers.operand_written is never reset
     - all
     - B2 P2 M2
   * - rtl/ipsg_registers.sv:210, rtl/ipsg_registers.sv:215, rtl/ipsg_registers.sv:233
     - u_reg_port.access_addr[4] stuck at 1 in 'access_addr == ADDR_STATUS', in the logic of u_registers.status_parity_seen (Yosys's $eq, pin A, bit 4 of 12)
     - all
     - B7 P7 M7
   * - rtl/ipsg_registers.sv:224, rtl/ipsg_registers.sv:270, rtl/ipsg_registers.sv:288
     - 'cmd_opcode == OPCODE_READ_STASH' stuck at 1, in the logic of u_registers.read_back_load
     - control
     - B6 P6 M6
   * - rtl/ipsg_reset_sync.sv:16
     - u_core_reset.stage1 stuck at 1
     - control
     - B7 P7 M7
   * - rtl/ipsg_reset_sync.sv:27
     - u_reg_reset.rst_in_n stuck at 0 in 'test_mode ? rst_in_n : stage2', in the logic of u_reg_reset.rst_out_n
     - control
     - B1 P1 M1
   * - rtl/ipsg_reset_sync.sv:27
     - u_core_reset.test_mode stuck at 1 as the condition of 'test_mode ? rst_in_n : stage2', in the logic of u_core_reset.rst_out_n
     - control
     - B2 P2 M2
   * - rtl/ipsg_reset_sync.sv:27
     - u_core_reset.test_mode stuck at 0 as the condition of 'test_mode ? rst_in_n : stage2', in the logic of u_reg_reset.rst_out_n
     - all
     - B6 P6 M6
   * - rtl/ipsg_reset_sync.sv:27
     - u_core_reset.test_mode stuck at 0 as the condition of 'test_mode ? rst_in_n : stage2', in the logic of u_core_reset.rst_out_n
     - all
     - B8 P8 M8
   * - rtl/ipsg_reset_sync.sv:27
     - u_core_reset.test_mode inverted as the condition of 'test_mode ? rst_in_n : stage2', in the logic of u_reg_reset.rst_out_n
     - control
     - B8 P8 M8
   * - rtl/ipsg_stash.sv:185
     - '(other < source) && macro_hit[other] && ahead[other][source]' stuck at 0, in the logic of u_stash.winner
     - all
     - B2 P2 M2
   * - rtl/ipsg_sync.sv:15
     - u_reg_port.u_ack_sync.stage1 is never reset
     - all
     - B2 P2 M2
   * - rtl/ipsg_sync.sv:15
     - u_reg_port.u_request_sync.stage2 is never reset
     - all
     - B9 P9 M9
   * - rtl/ipsg_way.sv:34
     - g_way[2].u_way.read_issued is never reset
     - control
     - B2 P2 M2
   * - rtl/ipsg_way.sv:34
     - g_way[1].u_way.address[2] stuck at 1 (Yosys's $aldff, pin Q, bit 2 of 8)
     - all
     - P4
   * - rtl/ipsg_way.sv:45
     - g_way[0].u_way.enable stuck at 1 in 'enable && !write', in the logic of g_way[0].u_way.read_issued
     - control
     - B9 P9 M9

They fall into four kinds: resets and the test mode (lost resets, the reset
synchronizers' bypass in test mode, synchronizer stages), clock gates (an
inverted clock into a gate, a capture gate held open), the lookup datapath
(the entry-port compare, the stash's tie order and prefix), and the engine,
registers and counters (the read-back load of READ_STASH, STATUS address
bit 4, a counter clear, two high counter bits, the engine's drain index,
free-entry and stash-update terms).

``u_engine.drain_index[1]`` stuck at 1 was proved equivalent and replaced in
the draw of seed 7 of the monitor revision that ran first, and survived in
the same draw of the base and parity revisions and of the second run. A
proof that is still undecided after about a minute counts as a survivor,
and the machine was loaded differently in those runs, so the verdict of such
a mutant can depend on the load.

4. Not run
==========

The draws ran on the RTL only. Gate-level runs of the bench are part of
each sign-off run and were not repeated here.
