// ============================================================================
// ipsg_pkg.sv : entry format, hashes and compare functions
// ============================================================================

package ipsg_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int WAYS        = 4;
    localparam int ENTRY_WIDTH = 128;
    localparam int MAX_MOVES   = 8;

    // ------------------------------------------------------------------------
    // Entry fields (word 0 in bits 63:0, word 1 in bits 127:64)
    // ------------------------------------------------------------------------

    localparam int W0_IPV4_LSB      = 0;
    localparam int W0_PORT_LSB      = 32;
    localparam int W0_VLAN_LSB      = 38;
    localparam int W0_PREFIX_LSB    = 50;
    localparam int W0_VLAN_CARE     = 54;
    localparam int W0_VALID         = 55;
    localparam int W1_MAC_LSB       = 64;
    localparam int W1_MAC_CARE      = 112;
    localparam int W1_PRIORITY_LSB  = 113;
    localparam int W1_ACTION        = 117;

    // ------------------------------------------------------------------------
    // Key and probe
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [13:0] tag;
        logic [5:0]  port;
        logic [11:0] vlan;
        logic [47:0] mac;
        logic [31:0] ipv4;
    } key_t;

    // A lookup key, or the engine's operand with the fields that only the
    // exact compare reads
    typedef struct packed {
        key_t       key;
        logic [3:0] prefix;
        logic       vlan_care;
        logic       mac_care;
    } probe_t;

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------

    localparam logic [3:0] OPCODE_INSERT     = 4'd1;
    localparam logic [3:0] OPCODE_DELETE     = 4'd2;
    localparam logic [3:0] OPCODE_RAW_WRITE  = 4'd3;
    localparam logic [3:0] OPCODE_READ_WAY   = 4'd4;
    localparam logic [3:0] OPCODE_READ_STASH = 4'd5;

    localparam logic [3:0] RESULT_INSERTED    = 4'd1;
    localparam logic [3:0] RESULT_STASHED     = 4'd2;
    localparam logic [3:0] RESULT_UPDATED     = 4'd3;
    localparam logic [3:0] RESULT_FULL        = 4'd4;
    localparam logic [3:0] RESULT_DELETED     = 4'd5;
    localparam logic [3:0] RESULT_NOT_FOUND   = 4'd6;
    localparam logic [3:0] RESULT_BAD_ENTRY   = 4'd7;
    localparam logic [3:0] RESULT_NO_OPERANDS = 4'd8;
    localparam logic [3:0] RESULT_DONE        = 4'd9;
    localparam logic [3:0] RESULT_BAD_COMMAND = 4'd10;

    localparam logic [2:0] SOURCE_STASH     = 3'd4;
    localparam logic [2:0] SOURCE_IN_FLIGHT = 3'd5;
    localparam logic [2:0] SOURCE_NONE      = 3'd7;

    localparam int PORT_COUNT = 52;

    // ------------------------------------------------------------------------
    // Engine slot phases of the free-running slot counter
    // ------------------------------------------------------------------------

    // The claim is registered at the end of PHASE_CLAIM, so key_ready is low
    // in the next cycle and the key that would have been accepted at its end
    // never meets the engine's address at the end of PHASE_ADDRESS. The
    // macros latch the engine's access at the end of PHASE_MACRO, its read
    // data is registered at the end of phase 0 and the decision at the end of
    // PHASE_DECIDE.
    localparam logic [3:0] PHASE_CLAIM   = 4'd12;
    localparam logic [3:0] PHASE_ADDRESS = 4'd14;
    localparam logic [3:0] PHASE_MACRO   = 4'd15;
    localparam logic [3:0] PHASE_DECIDE  = 4'd1;

    // ------------------------------------------------------------------------
    // Field access
    // ------------------------------------------------------------------------

    function automatic logic entry_valid(input logic [ENTRY_WIDTH-1:0] entry);
        return entry[W0_VALID];
    endfunction

    function automatic logic [3:0] entry_priority(input logic [ENTRY_WIDTH-1:0] entry);
        return entry[W1_PRIORITY_LSB +: 4];
    endfunction

    function automatic logic entry_action(input logic [ENTRY_WIDTH-1:0] entry);
        return entry[W1_ACTION];
    endfunction

    // Codes 8 to 15 all mean /32, so bit 3 alone marks the full length
    function automatic logic [3:0] prefix_length(input logic [3:0] prefix);
        return {prefix[3], prefix[2:0] & {3{~prefix[3]}}};
    endfunction

    function automatic logic [3:0] entry_prefix(input logic [ENTRY_WIDTH-1:0] entry);
        return prefix_length(entry[W0_PREFIX_LSB +: 4]);
    endfunction

    // Address bits that the prefix compares (31 down to 32 - (24 + length))
    function automatic logic [31:0] prefix_mask(input logic [3:0] prefix);
        logic [3:0] length;
        length = prefix_length(prefix);
        return 32'hFFFF_FFFF << (4'd8 - length);
    endfunction

    // ------------------------------------------------------------------------
    // Hashes over {port, ipv4[31:8]}
    // ------------------------------------------------------------------------

    function automatic logic [7:0] rotate_left(input logic [7:0] value, input int places);
        return (value << places) | (value >> (8 - places));
    endfunction

    function automatic logic [7:0] hash0(input logic [5:0] port, input logic [31:0] ipv4);
        return ipv4[15:8] ^ ipv4[23:16] ^ ipv4[31:24] ^ {2'b00, port};
    endfunction

    function automatic logic [7:0] hash1(input logic [5:0] port, input logic [31:0] ipv4);
        return rotate_left(ipv4[15:8], 1)
             ^ rotate_left(ipv4[23:16], 3)
             ^ rotate_left(ipv4[31:24], 5)
             ^ rotate_left({2'b00, port}, 7);
    endfunction

    function automatic logic [7:0] entry_hash0(input logic [ENTRY_WIDTH-1:0] entry);
        return hash0(entry[W0_PORT_LSB +: 6], entry[W0_IPV4_LSB +: 32]);
    endfunction

    function automatic logic [7:0] entry_hash1(input logic [ENTRY_WIDTH-1:0] entry);
        return hash1(entry[W0_PORT_LSB +: 6], entry[W0_IPV4_LSB +: 32]);
    endfunction

    // ------------------------------------------------------------------------
    // Parity and canonical form
    // ------------------------------------------------------------------------

    function automatic logic [ENTRY_WIDTH-1:0] canonical_entry(input logic [ENTRY_WIDTH-1:0] operand);
        logic [63:0] word0;
        logic [63:0] word1;
        logic        vlan_care;
        logic        mac_care;
        vlan_care = operand[W0_VLAN_CARE];
        mac_care  = operand[W1_MAC_CARE];
        word0                         = '0;
        word0[31:0]                   = operand[W0_IPV4_LSB +: 32] & prefix_mask(operand[W0_PREFIX_LSB +: 4]);
        word0[37:32]                  = operand[W0_PORT_LSB +: 6];
        word0[49:38]                  = operand[W0_VLAN_LSB +: 12] & {12{vlan_care}};
        word0[53:50]                  = operand[W0_PREFIX_LSB +: 4];
        word0[54]                     = vlan_care;
        word0[55]                     = 1'b1;
        word0[63]                     = ^word0[62:0];
        word1                         = '0;
        word1[47:0]                   = operand[W1_MAC_LSB +: 48] & {48{mac_care}};
        word1[48]                     = mac_care;
        word1[52:49]                  = operand[W1_PRIORITY_LSB +: 4];
        word1[53]                     = operand[W1_ACTION];
        word1[63]                     = ^word1[62:0];
        return {word1, word0};
    endfunction

    function automatic probe_t entry_probe(input logic [ENTRY_WIDTH-1:0] entry);
        probe_t probe;
        probe.key.tag   = '0;
        probe.key.port  = entry[W0_PORT_LSB +: 6];
        probe.key.vlan  = entry[W0_VLAN_LSB +: 12];
        probe.key.mac   = entry[W1_MAC_LSB +: 48];
        probe.key.ipv4  = entry[W0_IPV4_LSB +: 32];
        probe.prefix    = entry[W0_PREFIX_LSB +: 4];
        probe.vlan_care = entry[W0_VLAN_CARE];
        probe.mac_care  = entry[W1_MAC_CARE];
        return probe;
    endfunction

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic hit;
        logic equal;
    } match_t;

    // Masked mode against a key and exact mode against a canonical operand
    // share the field differences. Neither mode checks parity.
    function automatic match_t match_entry(input logic [ENTRY_WIDTH-1:0] entry, input probe_t probe);
        logic [31:0] ipv4_difference;
        logic        port_same;
        logic        vlan_same;
        logic        mac_same;
        logic        masks_same;
        match_t      result;
        ipv4_difference = entry[W0_IPV4_LSB +: 32] ^ probe.key.ipv4;
        port_same       = entry[W0_PORT_LSB +: 6] == probe.key.port;
        vlan_same       = entry[W0_VLAN_LSB +: 12] == probe.key.vlan;
        mac_same        = entry[W1_MAC_LSB +: 48] == probe.key.mac;
        masks_same      = (entry[W0_PREFIX_LSB +: 4] == probe.prefix)
                        & (entry[W0_VLAN_CARE] == probe.vlan_care)
                        & (entry[W1_MAC_CARE] == probe.mac_care)
                        & (entry[62:56] == 7'd0);
        result.hit   = entry[W0_VALID]
                     & port_same
                     & ((ipv4_difference & prefix_mask(entry[W0_PREFIX_LSB +: 4])) == 32'd0)
                     & (~entry[W0_VLAN_CARE] | vlan_same)
                     & (~entry[W1_MAC_CARE] | mac_same);
        result.equal = entry[W0_VALID]
                     & port_same
                     & (ipv4_difference == 32'd0)
                     & vlan_same
                     & mac_same
                     & masks_same;
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Resolve order
    // ------------------------------------------------------------------------

    // Higher priority, then deny before permit, then the longer prefix
    function automatic logic [8:0] hit_rank(input logic [3:0] hit_priority, input logic action, input logic [3:0] prefix);
        return {hit_priority, ~action, prefix};
    endfunction

endpackage
