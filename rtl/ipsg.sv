// ============================================================================
// ipsg.sv : IP source guard lookup top level
// ============================================================================

module ipsg
    import ipsg_pkg::*;
#(
    parameter int STASH_DEPTH = 11
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         key_valid,
    output logic         key_ready,
    input  logic [111:0] key_data,

    output logic         verdict_valid,
    output logic [23:0]  verdict_data,

    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // Chains are stitched in the layout
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic reg_side_rst_n;

    ipsg_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    ipsg_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (reg_side_rst_n)
    );

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    // Engine access
    logic                   key_hold;
    logic                   engine_drive;
    logic [7:0]             engine_address_a;
    logic [7:0]             engine_address_b;
    logic [3:0]             engine_enable;
    logic [3:0]             engine_write;
    probe_t                 engine_probe;
    logic [127:0]           write_data;

    // Key pipeline
    logic [3:0][7:0]        way_address;
    logic [3:0]             way_enable;
    logic [3:0]             way_write;
    probe_t                 stash_probe;
    logic                   stash_lookup;
    logic                   stash_engine;
    probe_t                 compare_probe;
    logic                   compare_lookup;
    logic                   resolve_lookup;
    logic [5:0]             resolve_port;
    logic [13:0]            resolve_tag;

    // Ways and compare stage
    logic [3:0][127:0]      read_data;
    logic [3:0][7:0]        read_bucket;
    logic [3:0]             way_bad;
    logic [3:0]             way_free;
    logic [3:0]             way_equal;
    logic [3:0]             way_hit;
    logic [3:0][3:0]        way_priority;
    logic [3:0]             way_action;
    logic [3:0][3:0]        way_prefix;
    logic [3:0]             way_parity_fail;
    logic [3:0][7:0]        way_bucket;

    // Stash
    logic [STASH_DEPTH-1:0] stash_valid;
    logic [STASH_DEPTH-1:0] stash_equal;
    logic [127:0]           stash_selected;
    logic [STASH_DEPTH-1:0] stash_select;
    logic [STASH_DEPTH-1:0] stash_write;
    logic [STASH_DEPTH-1:0] stash_clear;
    logic [127:0]           in_flight_entry;
    logic                   in_flight_valid;
    logic                   in_flight_load;
    logic                   in_flight_clear;
    logic [127:0]           captured_entry;
    logic [4:0]             stash_count;
    logic                   stash_hit;
    logic [3:0]             stash_priority;
    logic                   stash_action;
    logic [3:0]             stash_prefix;
    logic                   stash_from_in_flight;

    // Register side
    logic                   core_ready;
    logic                   access_valid;
    logic                   access_write;
    logic [11:0]            access_addr;
    logic [31:0]            access_wdata;
    logic                   access_done;
    logic [31:0]            access_rdata;
    logic [51:0]            port_enable;
    logic                   cmd_start;
    logic [3:0]             cmd_opcode;
    logic [1:0]             cmd_way;
    logic [7:0]             cmd_bucket;
    logic [127:0]           cmd_entry;
    logic                   cmd_operands_ok;
    logic                   cmd_done;
    logic [3:0]             cmd_result;
    logic [3:0]             cmd_moves;
    logic [127:0]           read_entry;
    logic                   parity_seen;
    logic [5:0]             counter_index;
    logic                   counter_clear;
    logic [31:0]            counter_value;
    logic                   deny_valid;
    logic [5:0]             deny_port;

    // ------------------------------------------------------------------------
    // Key stage
    // ------------------------------------------------------------------------

    ipsg_key_stage u_key_stage (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .key_valid        (key_valid),
        .key_data         (key_data),
        .key_ready        (key_ready),
        .key_hold         (key_hold),
        .engine_drive     (engine_drive),
        .engine_address_a (engine_address_a),
        .engine_address_b (engine_address_b),
        .engine_enable    (engine_enable),
        .engine_write     (engine_write),
        .engine_probe     (engine_probe),
        .way_address      (way_address),
        .way_enable       (way_enable),
        .way_write        (way_write),
        .stash_probe      (stash_probe),
        .stash_lookup     (stash_lookup),
        .stash_engine     (stash_engine),
        .compare_probe    (compare_probe),
        .compare_lookup   (compare_lookup),
        .resolve_lookup   (resolve_lookup),
        .resolve_port     (resolve_port),
        .resolve_tag      (resolve_tag)
    );

    // ------------------------------------------------------------------------
    // Ways and compare stage
    // ------------------------------------------------------------------------

    for (genvar way = 0; way < WAYS; way++) begin : g_way
        ipsg_way u_way (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .address_next (way_address[way]),
            .enable_next  (way_enable[way]),
            .write_next   (way_write[way]),
            .write_data   (write_data),
            .read_data    (read_data[way]),
            .read_bucket  (read_bucket[way])
        );

        ipsg_compare u_compare (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .read_data    (read_data[way]),
            .read_bucket  (read_bucket[way]),
            .probe        (compare_probe),
            .lookup_valid (compare_lookup),
            .bad          (way_bad[way]),
            .free         (way_free[way]),
            .equal        (way_equal[way]),
            .hit          (way_hit[way]),
            .hit_priority (way_priority[way]),
            .action       (way_action[way]),
            .prefix       (way_prefix[way]),
            .parity_fail  (way_parity_fail[way]),
            .bucket       (way_bucket[way])
        );
    end

    // ------------------------------------------------------------------------
    // Stash and in-flight register
    // ------------------------------------------------------------------------

    ipsg_stash #(
        .STASH_DEPTH (STASH_DEPTH)
    ) u_stash (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .probe            (stash_probe),
        .lookup_valid     (stash_lookup),
        .engine_valid     (stash_engine),
        .entry_write      (stash_write),
        .entry_clear      (stash_clear),
        .write_data       (write_data),
        .in_flight_load   (in_flight_load),
        .in_flight_clear  (in_flight_clear),
        .in_flight_data   (captured_entry),
        .select           (stash_select),
        .selected_entry   (stash_selected),
        .entry_valid_bits (stash_valid),
        .engine_equal     (stash_equal),
        .in_flight_entry  (in_flight_entry),
        .in_flight_valid  (in_flight_valid),
        .stash_count      (stash_count),
        .hit              (stash_hit),
        .hit_priority     (stash_priority),
        .action           (stash_action),
        .prefix           (stash_prefix),
        .from_in_flight   (stash_from_in_flight)
    );

    // ------------------------------------------------------------------------
    // Update engine
    // ------------------------------------------------------------------------

    ipsg_engine #(
        .STASH_DEPTH (STASH_DEPTH)
    ) u_engine (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .cmd_start        (cmd_start),
        .cmd_opcode       (cmd_opcode),
        .cmd_way          (cmd_way),
        .cmd_bucket       (cmd_bucket),
        .cmd_entry        (cmd_entry),
        .cmd_operands_ok  (cmd_operands_ok),
        .cmd_done         (cmd_done),
        .cmd_result       (cmd_result),
        .cmd_moves        (cmd_moves),
        .read_entry       (read_entry),
        .parity_seen      (parity_seen),
        .core_ready       (core_ready),
        .key_hold         (key_hold),
        .engine_drive     (engine_drive),
        .engine_address_a (engine_address_a),
        .engine_address_b (engine_address_b),
        .engine_enable    (engine_enable),
        .engine_write     (engine_write),
        .engine_probe     (engine_probe),
        .write_data       (write_data),
        .way_entry        (read_data),
        .way_bad          (way_bad),
        .way_free         (way_free),
        .way_equal        (way_equal),
        .stash_valid      (stash_valid),
        .stash_equal      (stash_equal),
        .stash_selected   (stash_selected),
        .in_flight_entry  (in_flight_entry),
        .in_flight_valid  (in_flight_valid),
        .stash_select     (stash_select),
        .stash_write      (stash_write),
        .stash_clear      (stash_clear),
        .in_flight_load   (in_flight_load),
        .in_flight_clear  (in_flight_clear),
        .captured_entry   (captured_entry)
    );

    // ------------------------------------------------------------------------
    // Resolve
    // ------------------------------------------------------------------------

    ipsg_resolve u_resolve (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .lookup_valid         (resolve_lookup),
        .port                 (resolve_port),
        .tag                  (resolve_tag),
        .way_hit              (way_hit),
        .way_priority         (way_priority),
        .way_action           (way_action),
        .way_prefix           (way_prefix),
        .way_parity_fail      (way_parity_fail),
        .stash_hit            (stash_hit),
        .stash_priority       (stash_priority),
        .stash_action         (stash_action),
        .stash_prefix         (stash_prefix),
        .stash_from_in_flight (stash_from_in_flight),
        .port_enable          (port_enable),
        .verdict_valid        (verdict_valid),
        .verdict_data         (verdict_data),
        .deny_valid           (deny_valid),
        .deny_port            (deny_port)
    );

    // ------------------------------------------------------------------------
    // Register port, registers and counters
    // ------------------------------------------------------------------------

    ipsg_reg_port u_reg_port (
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_side_rst_n),
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .core_ready   (core_ready),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata)
    );

    ipsg_registers #(
        .STASH_DEPTH (STASH_DEPTH)
    ) u_registers (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata),
        .port_enable     (port_enable),
        .cmd_start       (cmd_start),
        .cmd_opcode      (cmd_opcode),
        .cmd_way         (cmd_way),
        .cmd_bucket      (cmd_bucket),
        .cmd_entry       (cmd_entry),
        .cmd_operands_ok (cmd_operands_ok),
        .cmd_done        (cmd_done),
        .cmd_result      (cmd_result),
        .cmd_moves       (cmd_moves),
        .read_entry      (read_entry),
        .stash_count     (stash_count),
        .parity_seen     (parity_seen),
        .counter_index   (counter_index),
        .counter_clear   (counter_clear),
        .counter_value   (counter_value)
    );

    ipsg_counters u_counters (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .deny_valid    (deny_valid),
        .deny_port     (deny_port),
        .counter_index (counter_index),
        .counter_clear (counter_clear),
        .counter_value (counter_value)
    );

endmodule
