// ============================================================================
// ipsg_resolve.sv : priority resolve and verdict register
// ============================================================================

module ipsg_resolve
    import ipsg_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,

    input  logic            lookup_valid,
    input  logic [5:0]      port,
    input  logic [13:0]     tag,

    // Compare stage of the ways
    input  logic [3:0]      way_hit,
    input  logic [3:0][3:0] way_priority,
    input  logic [3:0]      way_action,
    input  logic [3:0][3:0] way_prefix,
    input  logic [3:0]      way_parity_fail,

    // Best of the stash and the in-flight register
    input  logic            stash_hit,
    input  logic [3:0]      stash_priority,
    input  logic            stash_action,
    input  logic [3:0]      stash_prefix,
    input  logic            stash_from_in_flight,

    input  logic [51:0]     port_enable,

    output logic            verdict_valid,
    output logic [23:0]     verdict_data,
    output logic            deny_valid,
    output logic [5:0]      deny_port
);

    // Sources 0 to 3 are the ways, 4 the stash or in-flight register
    localparam int SOURCES = 5;

    logic [SOURCES-1:0]      source_hit;
    logic [SOURCES-1:0][3:0] source_priority;
    logic [SOURCES-1:0]      source_action;
    logic [SOURCES-1:0][8:0] source_rank;

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            source_hit[way]      = way_hit[way];
            source_priority[way] = way_priority[way];
            source_action[way]   = way_action[way];
            source_rank[way]     = hit_rank(way_priority[way], way_action[way], way_prefix[way]);
        end
        source_hit[4]      = stash_hit;
        source_priority[4] = stash_priority;
        source_action[4]   = stash_action;
        source_rank[4]     = hit_rank(stash_priority, stash_action, stash_prefix);
    end

    // ------------------------------------------------------------------------
    // Winner
    // ------------------------------------------------------------------------

    // A source wins when no hit outranks it; ties go to the lower source
    logic [SOURCES-1:0] winner;

    logic [SOURCES-1:0][SOURCES-1:0] ahead;

    // One compare for each pair: the lower source is ahead unless the
    // higher one outranks it
    always_comb begin
        ahead = '0;
        for (int lower = 0; lower < SOURCES; lower++) begin
            for (int higher = lower + 1; higher < SOURCES; higher++) begin
                ahead[lower][higher] = source_rank[lower] >= source_rank[higher];
            end
        end
    end

    always_comb begin
        for (int source = 0; source < SOURCES; source++) begin
            winner[source] = source_hit[source];
            for (int other = 0; other < SOURCES; other++) begin
                if ((other < source) && source_hit[other] && ahead[other][source]) begin
                    winner[source] = 1'b0;
                end
                if ((other > source) && source_hit[other] && !ahead[source][other]) begin
                    winner[source] = 1'b0;
                end
            end
        end
    end

    logic       any_hit;
    logic [3:0] best_priority;
    logic       best_action;
    logic [2:0] best_source;

    always_comb begin
        any_hit       = |source_hit;
        best_priority = '0;
        best_action   = 1'b0;
        best_source   = SOURCE_NONE;
        for (int source = 0; source < SOURCES; source++) begin
            if (winner[source]) begin
                best_priority = source_priority[source];
                best_action   = source_action[source];
                best_source   = 3'(source);
            end
        end
        if (winner[4]) begin
            best_source = stash_from_in_flight ? SOURCE_IN_FLIGHT : SOURCE_STASH;
        end
    end

    // ------------------------------------------------------------------------
    // Port rules and verdict
    // ------------------------------------------------------------------------

    logic       port_known;
    logic       port_guarded;
    logic       permit;
    logic       matched;
    logic [3:0] verdict_priority;
    logic [2:0] verdict_source;
    logic       parity_error;

    assign port_known   = port < 6'(PORT_COUNT);
    assign port_guarded = port_known && port_enable[port];
    assign parity_error = |way_parity_fail;

    always_comb begin
        if (!port_known) begin
            permit = 1'b0;
        end else if (!port_guarded) begin
            permit = 1'b1;
        end else begin
            permit = any_hit && best_action;
        end
    end

    assign matched          = port_guarded && any_hit;
    assign verdict_priority = matched ? best_priority : 4'd0;
    assign verdict_source   = matched ? best_source : SOURCE_NONE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
            verdict_data  <= '0;
            deny_valid    <= 1'b0;
            deny_port     <= '0;
        end else begin
            verdict_valid <= lookup_valid;
            deny_valid    <= lookup_valid && port_guarded && !permit;
            if (lookup_valid) begin
                verdict_data <= {tag, verdict_priority, verdict_source, parity_error, matched, permit};
                deny_port    <= port;
            end
        end
    end

endmodule
