# ============================================================================
# patch.tcl : gate list of the fail-closed parity patch
# ============================================================================

# Each gate below comes from one line of the RTL change in rtl.patch. The
# base layout's registers are found by their RTL names, and each edit acts at
# the input or output of one of them.

# ----------------------------------------------------------------------------
# Base registers read by the patch
# ----------------------------------------------------------------------------

set lookup_valid [register_net u_resolve.verdict_valid D]
set permit       [register_net {u_resolve.verdict_data[0]} D]
set matched      [register_net {u_resolve.verdict_data[1]} D]
set parity_error [register_net {u_resolve.verdict_data[2]} D]
set deny         [register_net u_resolve.deny_valid D]

for {set way 0} {$way < 4} {incr way} {
    set parity_fail($way) [register_net "g_way\[$way\].u_compare.parity_fail" Q]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set bucket_a($bit) [register_net "g_way\[0\].u_compare.bucket\[$bit\]" Q]
    set bucket_b($bit) [register_net "g_way\[2\].u_compare.bucket\[$bit\]" Q]
}
for {set bit 0} {$bit < 12} {incr bit} {
    set address($bit) [register_net "u_reg_port.access_addr\[$bit\]" Q]
}
set access_valid [register_net u_reg_port.access_valid Q]
set access_write [register_net u_reg_port.access_write Q]
for {set bit 0} {$bit < 11} {incr bit} {
    set read_value($bit) [register_net "u_registers.read_data\[$bit\]" D]
}

# ----------------------------------------------------------------------------
# Forced deny at the verdict registers
# ----------------------------------------------------------------------------

# The verdict registers load only while lookup_valid is high, so the force
# is qualified by it and the held value passes unchanged otherwise.
eco_gate forced        sg13g2_and2_1  [list A $lookup_valid B $parity_error X forced]
eco_gate forced_n      sg13g2_inv_1   [list A forced Y forced_n]
eco_gate matched_bad   sg13g2_and2_1  [list A forced B $matched X matched_bad]
eco_gate permit        sg13g2_nor2b_1 [list A matched_bad B_N $permit Y permit]
eco_gate matched       sg13g2_and2_1  [list A forced_n B $matched X matched]
eco_rewire {u_resolve.verdict_data[0]} D permit
eco_rewire {u_resolve.verdict_data[1]} D matched

# Priority reads zero and source reads 7 (none) when forced
for {set bit 6} {$bit < 10} {incr bit} {
    set old [register_net "u_resolve.verdict_data\[$bit\]" D]
    eco_gate priority_$bit sg13g2_and2_1 [list A forced_n B $old X priority_$bit]
    eco_rewire "u_resolve.verdict_data\[$bit\]" D priority_$bit
}
for {set bit 3} {$bit < 6} {incr bit} {
    set old [register_net "u_resolve.verdict_data\[$bit\]" D]
    eco_gate source_$bit sg13g2_or2_1 [list A forced B $old X source_$bit]
    eco_rewire "u_resolve.verdict_data\[$bit\]" D source_$bit
}

# A forced verdict of a guarded port counts as a deny
eco_gate deny sg13g2_or2_1 [list A matched_bad B $deny X deny]
eco_rewire u_resolve.deny_valid D deny

# ----------------------------------------------------------------------------
# Status capture beside the compare stage
# ----------------------------------------------------------------------------

eco_gate failure      sg13g2_or4_1   [list A $parity_fail(0) B $parity_fail(1) C $parity_fail(2) D $parity_fail(3) \
                                           X failure]

# Lowest failing way; way 1 is built twice to keep each copy within the
# fanout limit of eight
eco_gate way_1        sg13g2_nor2_1  [list A $parity_fail(0) B $parity_fail(1) Y failing_way_1]
eco_gate way_1_select sg13g2_nor2_1  [list A $parity_fail(0) B $parity_fail(1) Y bucket_select]
eco_gate way_0_term   sg13g2_nor2b_1 [list A $parity_fail(1) B_N $parity_fail(2) Y way_0_term]
eco_gate way_0        sg13g2_nor2_1  [list A $parity_fail(0) B way_0_term Y failing_way_0]

# Address 0x00E and the clearing write
eco_gate address_high   sg13g2_nor4_1  [list A $address(11) B $address(10) C $address(9) D $address(8) Y address_high]
eco_gate address_middle sg13g2_nor4_1  [list A $address(7) B $address(6) C $address(5) D $address(4) Y address_middle]
eco_gate address_low_n  sg13g2_nand3_1 [list A $address(3) B $address(2) C $address(1) Y address_low_n]
eco_gate address_low    sg13g2_nor2_1  [list A address_low_n B $address(0) Y address_low]
eco_gate status_address sg13g2_and3_1  [list A address_high B address_middle C address_low X status_address]
eco_gate status_clear   sg13g2_and3_1  [list A $access_valid B $access_write C status_address X status_clear]

# The first failure after a clear is kept, and one at the clearing edge is taken
eco_gate keep_n         sg13g2_nand2b_1 [list A_N status_clear B status_valid Y keep_n]
eco_gate capture_way    sg13g2_and2_1   [list A failure B keep_n X capture_way]
eco_gate capture_bucket sg13g2_and2_1   [list A failure B keep_n X capture_bucket]
eco_gate valid_next     sg13g2_nand2b_1 [list A_N failure B keep_n Y valid_next]
eco_flop u_registers.parity_status_valid sg13g2_sdfrbpq_1 [list D valid_next Q status_valid]

for {set bit 0} {$bit < 2} {incr bit} {
    eco_gate way_next_$bit sg13g2_mux2_1 [list A0 status_way_$bit A1 failing_way_$bit S capture_way X way_next_$bit]
    eco_flop "u_registers.parity_status_way\[$bit\]" sg13g2_sdfrbpq_1 [list D way_next_$bit Q status_way_$bit]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set capture [expr {$bit < 4 ? "capture_way" : "capture_bucket"}]
    eco_gate bucket_next_$bit sg13g2_mux4_1 [list A0 status_bucket_$bit A1 status_bucket_$bit \
        A2 $bucket_a($bit) A3 $bucket_b($bit) S0 bucket_select S1 $capture X bucket_next_$bit]
    eco_flop "u_registers.parity_status_bucket\[$bit\]" sg13g2_sdfrbpq_1 \
        [list D bucket_next_$bit Q status_bucket_$bit]
}

# ----------------------------------------------------------------------------
# Read leg at the read-data register
# ----------------------------------------------------------------------------

# The base reads zero at 0x00E, so each status bit joins the read value by an OR
eco_gate read_select_low  sg13g2_and2_1 [list A status_address B status_valid X read_select_low]
eco_gate read_select_high sg13g2_and2_1 [list A status_address B status_valid X read_select_high]
for {set bit 0} {$bit < 10} {incr bit} {
    set field [expr {$bit < 8 ? "status_bucket_$bit" : "status_way_[expr {$bit - 8}]"}]
    set select [expr {$bit < 5 ? "read_select_low" : "read_select_high"}]
    eco_gate read_$bit sg13g2_a21o_1 [list A1 $select A2 $field B1 $read_value($bit) X read_$bit]
    eco_rewire "u_registers.read_data\[$bit\]" D read_$bit
}
eco_gate read_10 sg13g2_or2_1 [list A read_select_low B $read_value(10) X read_10]
eco_rewire {u_registers.read_data[10]} D read_10

# The flops take the core reset from the compare stage beside them
set reset_nets [register_nets {g_way*.u_compare.*} RESET_B]
