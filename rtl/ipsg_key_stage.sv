// ============================================================================
// ipsg_key_stage.sv : key capture, hashes and key pipeline
// ============================================================================

module ipsg_key_stage
    import ipsg_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,

    // Key link
    input  logic            key_valid,
    input  logic [111:0]    key_data,
    output logic            key_ready,

    // Engine access
    input  logic            key_hold,
    input  logic            engine_drive,
    input  logic [7:0]      engine_address_a,
    input  logic [7:0]      engine_address_b,
    input  logic [3:0]      engine_enable,
    input  logic [3:0]      engine_write,
    input  probe_t          engine_probe,

    // Inputs of the address registers of the ways
    output logic [3:0][7:0] way_address,
    output logic [3:0]      way_enable,
    output logic [3:0]      way_write,

    // Stash compare at stage 1
    output probe_t          stash_probe,
    output logic            stash_lookup,
    output logic            stash_engine,

    // Way compare at stage 3
    output probe_t          compare_probe,
    output logic            compare_lookup,

    // Resolve at stage 4
    output logic            resolve_lookup,
    output logic [5:0]      resolve_port,
    output logic [13:0]     resolve_tag
);

    // ------------------------------------------------------------------------
    // Stage 0: key capture at the pins
    // ------------------------------------------------------------------------

    key_t key;
    logic key_taken;
    logic accepted;

    assign accepted = key_valid && key_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            key_ready <= 1'b0;
            key_taken <= 1'b0;
        end else begin
            key_ready <= !key_hold;
            key_taken <= accepted;
        end
    end

    // Loaded every cycle, so each pin drives a flop and nothing else.
    // key_taken marks the cycles that hold an accepted key.
    always_ff @(posedge clk) begin
        key <= key_data;
    end

    // ------------------------------------------------------------------------
    // Hashes and address multiplexer
    // ------------------------------------------------------------------------

    logic [7:0] lookup_hash0;
    logic [7:0] lookup_hash1;

    assign lookup_hash0 = hash0(key.port, key.ipv4);
    assign lookup_hash1 = hash1(key.port, key.ipv4);

    always_comb begin
        if (engine_drive) begin
            way_address = {engine_address_b, engine_address_b, engine_address_a, engine_address_a};
            way_enable  = engine_enable;
            way_write   = engine_write;
        end else begin
            way_address = {lookup_hash1, lookup_hash1, lookup_hash0, lookup_hash0};
            way_enable  = {4{key_taken}};
            way_write   = 4'b0000;
        end
    end

    // ------------------------------------------------------------------------
    // Key pipeline
    // ------------------------------------------------------------------------

    probe_t      lookup_probe;
    probe_t      probe1;
    probe_t      probe2;
    probe_t      probe3;
    logic        lookup1;
    logic        lookup2;
    logic        lookup3;
    logic        lookup4;
    logic        engine1;
    logic [5:0]  port4;
    logic [13:0] tag4;

    always_comb begin
        lookup_probe     = '0;
        lookup_probe.key = key;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup1 <= 1'b0;
            lookup2 <= 1'b0;
            lookup3 <= 1'b0;
            lookup4 <= 1'b0;
            engine1 <= 1'b0;
        end else begin
            lookup1 <= key_taken && !engine_drive;
            lookup2 <= lookup1;
            lookup3 <= lookup2;
            lookup4 <= lookup3;
            engine1 <= engine_drive;
        end
    end

    // The engine's operand takes the slot of the missing key
    always_ff @(posedge clk) begin
        probe1 <= engine_drive ? engine_probe : lookup_probe;
        probe2 <= probe1;
        probe3 <= probe2;
        port4  <= probe3.key.port;
        tag4   <= probe3.key.tag;
    end

    assign stash_probe    = probe1;
    assign stash_lookup   = lookup1;
    assign stash_engine   = engine1;
    assign compare_probe  = probe3;
    assign compare_lookup = lookup3;
    assign resolve_lookup = lookup4;
    assign resolve_port   = port4;
    assign resolve_tag    = tag4;

    // The engine's slot never meets an accepted key
    property engine_slot_free;
        @(posedge clk) disable iff (!rst_n) engine_drive |-> !key_taken;
    endproperty

    assert property (engine_slot_free);

endmodule
