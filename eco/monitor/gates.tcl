# ============================================================================
# gates.tcl : spare-cell gate list of the monitor revision
# ============================================================================

# Each gate is rewired from a spare cell of the parity layout, so only the
# spare mix appears here: sg13g2_sdfrbpq_1, mux2, nand2, nor2, a21oi, o21ai,
# xor2 and inv. Parity layout nets are found by register pins, by port or by
# the parity patch's own net names, never by synthesized net names.

# ----------------------------------------------------------------------------
# Parity layout nets read by the change
# ----------------------------------------------------------------------------

set permit [register_net {u_resolve.verdict_data[0]} Q]
set deny   [register_net u_resolve.deny_valid Q]

for {set bit 0} {$bit < 4} {incr bit} {
    set address($bit) [register_net "u_reg_port.access_addr\[$bit\]" Q]
}
set access_valid [register_net u_reg_port.access_valid Q]
set access_write [register_net u_reg_port.access_write Q]
set write_data   [register_net {u_reg_port.access_wdata[0]} Q]

set read_value(0) [register_net {u_registers.read_data[0]} D]
set read_value(5) [register_net {u_registers.read_data[5]} D]

# Address bits 11:8 and 7:4 all zero, from the parity patch's decode of 0x00E
foreach term {address_high address_middle} {
    set net [[ord::get_db_block] findNet eco_parity_$term]
    if {$net eq "NULL"} {
        error "eco: parity net eco_parity_$term not found"
    }
    set parity($term) $net
}

# ----------------------------------------------------------------------------
# Beside the read data register
# ----------------------------------------------------------------------------

# Addresses 0x000 to 0x007
eco_gate upper_n sg13g2_nand2_1 [list A $parity(address_high) B $parity(address_middle) Y upper_n]
eco_gate page    sg13g2_nor2_1  [list A upper_n B $address(3) Y page]

# CONTROL at 0x006 and its write
eco_gate pair_n        sg13g2_nand2_1 [list A $address(2) B $address(1) Y pair_n]
eco_gate control_low   sg13g2_nor2_1  [list A pair_n B $address(0) Y control_low]
eco_gate control_n     sg13g2_nand2_1 [list A page B control_low Y control_n]
eco_gate strobe_n      sg13g2_nand2_1 [list A $access_valid B $access_write Y strobe_n]
eco_gate control_write sg13g2_nor2_1  [list A control_n B strobe_n Y control_write]

# The spare flop sits on an ungated clk leaf, so it holds its value through
# the mux from its own output.
eco_gate control_next sg13g2_mux2_1 [list A0 monitor A1 $write_data S control_write X control_next]
eco_flop u_registers.control_monitor sg13g2_sdfrbpq_1 [list D control_next Q monitor]

# The parity revision reads zero in bit 0 at 0x006, so the mux replaces the
# leg there.
eco_gate read_0 sg13g2_mux2_1 [list A0 monitor A1 $read_value(0) S control_n X read_0]
eco_rewire {u_registers.read_data[0]} D read_0

# PARAMS bit 5 at 0x001. The select also takes 0x000, where address bit 0
# gives the zero of bit 5 of ID.
eco_gate pair_zero  sg13g2_nor2_1  [list A $address(2) B $address(1) Y pair_zero]
eco_gate identity_n sg13g2_nand2_1 [list A page B pair_zero Y identity_n]
eco_gate read_5     sg13g2_mux2_1  [list A0 $address(0) A1 $read_value(5) S identity_n X read_5]
eco_rewire {u_registers.read_data[5]} D read_5

# ----------------------------------------------------------------------------
# Beside the verdict register
# ----------------------------------------------------------------------------

# MONITOR as it stood at the verdict edge
eco_flop u_resolve.monitor_sampled sg13g2_sdfrbpq_1 [list D monitor Q monitor_sampled]

# The term is applied after the verdict and deny registers, where the port's
# output budget leaves room. deny_valid is high only for a valid verdict of a
# guarded port that the parity revision denies, and low while verdict_valid
# is low, so a held verdict shows the stored permit.
eco_gate released_n sg13g2_a21oi_1 [list A1 monitor_sampled A2 $deny B1 $permit Y released_n]
eco_gate released   sg13g2_inv_1   [list A released_n Y released]
eco_rewire_port {u_resolve.verdict_data[0]} {verdict_data[0]} released

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# Each flop takes the core reset from a branch that serves its neighbours.
# The read data register has no reset, and the reset pins of its flops are
# tied.
set tied [register_nets {u_registers.read_data*} RESET_B]
set branches {}
foreach name [register_nets {u_registers.*} RESET_B] {
    if {$name ni $tied} {
        lappend branches $name
    }
}
dict set reset_nets u_registers.control_monitor $branches
dict set reset_nets u_resolve.monitor_sampled [register_nets {u_resolve.*} RESET_B]
