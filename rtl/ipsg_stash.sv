// ============================================================================
// ipsg_stash.sv : stash entries, in-flight register and their compare
// ============================================================================

module ipsg_stash
    import ipsg_pkg::*;
#(
    parameter int STASH_DEPTH = 11
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Probe at stage 1, compared in the cycle of its macro edge
    input  probe_t                 probe,
    input  logic                   lookup_valid,
    input  logic                   engine_valid,

    // Engine updates at the macro edge of its slot
    input  logic [STASH_DEPTH-1:0] entry_write,
    input  logic [STASH_DEPTH-1:0] entry_clear,
    input  logic [127:0]           write_data,
    input  logic                   in_flight_load,
    input  logic                   in_flight_clear,
    input  logic [127:0]           in_flight_data,

    // Engine view
    input  logic [STASH_DEPTH-1:0] select,
    output logic [127:0]           selected_entry,
    output logic [STASH_DEPTH-1:0] entry_valid_bits,
    output logic [STASH_DEPTH-1:0] engine_equal,
    output logic [127:0]           in_flight_entry,
    output logic                   in_flight_valid,
    output logic [4:0]             stash_count,

    // Best hit, aligned with the compare stage
    output logic                   hit,
    output logic [3:0]             hit_priority,
    output logic                   action,
    output logic [3:0]             prefix,
    output logic                   from_in_flight
);

    localparam int SOURCES = STASH_DEPTH + 1;

    logic [SOURCES-1:0][127:0] source_entry;

    // ------------------------------------------------------------------------
    // Stash entries
    // ------------------------------------------------------------------------

    // A slot either writes one entry or clears some, never both, so the
    // entries share one data multiplexer
    logic [127:0] entry_data;

    assign entry_data = (|entry_clear) ? '0 : write_data;

    for (genvar index = 0; index < STASH_DEPTH; index++) begin : g_entry
        logic         entry_clk;
        logic [127:0] stored;

        ipsg_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_write[index] || entry_clear[index]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                stored <= '0;
            end else begin
                stored <= entry_data;
            end
        end

        assign source_entry[index] = stored;
    end

    // ------------------------------------------------------------------------
    // In-flight register
    // ------------------------------------------------------------------------

    logic in_flight_clk;

    ipsg_clock_gate u_in_flight_gate (
        .clk         (clk),
        .enable      (in_flight_load || in_flight_clear),
        .test_enable (scan_en),
        .gated_clk   (in_flight_clk)
    );

    always_ff @(posedge in_flight_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight_entry <= '0;
        end else begin
            in_flight_entry <= in_flight_clear ? '0 : in_flight_data;
        end
    end

    assign source_entry[STASH_DEPTH] = in_flight_entry;
    assign in_flight_valid           = entry_valid(in_flight_entry);

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    match_t [SOURCES-1:0]   source_match;
    logic [SOURCES-1:0]     source_hit;
    logic [STASH_DEPTH-1:0] entry_equal;

    always_comb begin
        for (int source = 0; source < SOURCES; source++) begin
            source_match[source] = match_entry(source_entry[source], probe);
            source_hit[source]   = source_match[source].hit;
        end
        for (int index = 0; index < STASH_DEPTH; index++) begin
            entry_equal[index]      = source_match[index].equal;
            entry_valid_bits[index] = entry_valid(source_entry[index]);
        end
    end

    // ------------------------------------------------------------------------
    // Hits at the macro edge
    // ------------------------------------------------------------------------

    // Every source's hit is registered with its rank fields as they stand at
    // the macro edge, so a move at a later edge cannot change the verdict
    logic                    macro_lookup;
    logic [SOURCES-1:0]      macro_hit;
    logic [SOURCES-1:0][3:0] macro_priority;
    logic [SOURCES-1:0]      macro_action;
    logic [SOURCES-1:0][3:0] macro_prefix;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_lookup   <= 1'b0;
            macro_hit      <= '0;
            macro_priority <= '0;
            macro_action   <= '0;
            macro_prefix   <= '0;
        end else begin
            macro_lookup <= lookup_valid;
            macro_hit    <= source_hit;
            for (int source = 0; source < SOURCES; source++) begin
                macro_priority[source] <= entry_priority(source_entry[source]);
                macro_action[source]   <= entry_action(source_entry[source]);
                macro_prefix[source]   <= entry_prefix(source_entry[source]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Best hit
    // ------------------------------------------------------------------------

    // Picked in the cycle after the macro edge from the registered hits and
    // ranks. Ties go to the lower source.
    logic [SOURCES-1:0]      winner;
    logic [SOURCES-1:0][8:0] source_rank;

    logic [SOURCES-1:0][SOURCES-1:0] ahead;

    always_comb begin
        for (int source = 0; source < SOURCES; source++) begin
            source_rank[source] = hit_rank(macro_priority[source], macro_action[source], macro_prefix[source]);
        end
    end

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
            winner[source] = macro_hit[source];
            for (int other = 0; other < SOURCES; other++) begin
                if ((other < source) && macro_hit[other] && ahead[other][source]) begin
                    winner[source] = 1'b0;
                end
                if ((other > source) && macro_hit[other] && !ahead[source][other]) begin
                    winner[source] = 1'b0;
                end
            end
        end
    end

    logic [3:0] best_priority;
    logic       best_action;
    logic [3:0] best_prefix;

    always_comb begin
        best_priority = '0;
        best_action   = 1'b0;
        best_prefix   = '0;
        for (int source = 0; source < SOURCES; source++) begin
            if (winner[source]) begin
                best_priority = best_priority | macro_priority[source];
                best_action   = best_action | macro_action[source];
                best_prefix   = best_prefix | macro_prefix[source];
            end
        end
    end

    logic [4:0] valid_count;

    always_comb begin
        valid_count = '0;
        for (int index = 0; index < STASH_DEPTH; index++) begin
            valid_count = valid_count + 5'(entry_valid_bits[index]);
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // The best hit is registered one edge after the macro edge, and one more
    // stage aligns it with the ways
    logic [1:0]      stage_hit;
    logic [1:0][3:0] stage_priority;
    logic [1:0]      stage_action;
    logic [1:0][3:0] stage_prefix;
    logic [1:0]      stage_in_flight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_hit       <= '0;
            stage_priority  <= '0;
            stage_action    <= '0;
            stage_prefix    <= '0;
            stage_in_flight <= '0;
            engine_equal    <= '0;
            stash_count     <= '0;
        end else begin
            stage_hit[0]       <= macro_lookup && (|macro_hit);
            stage_priority[0]  <= best_priority;
            stage_action[0]    <= best_action;
            stage_prefix[0]    <= best_prefix;
            stage_in_flight[0] <= winner[STASH_DEPTH];
            stage_hit[1]       <= stage_hit[0];
            stage_priority[1]  <= stage_priority[0];
            stage_action[1]    <= stage_action[0];
            stage_prefix[1]    <= stage_prefix[0];
            stage_in_flight[1] <= stage_in_flight[0];
            if (engine_valid) begin
                engine_equal <= entry_equal;
            end
            stash_count <= valid_count;
        end
    end

    assign hit            = stage_hit[1];
    assign hit_priority   = stage_priority[1];
    assign action         = stage_action[1];
    assign prefix         = stage_prefix[1];
    assign from_in_flight = stage_in_flight[1];

    // ------------------------------------------------------------------------
    // Entry read for the drain and the read-back
    // ------------------------------------------------------------------------

    // The engine names the entry one cycle before it uses it, so the wide
    // multiplexer ends here, next to the entries
    logic [127:0] select_data;

    always_comb begin
        select_data = '0;
        for (int index = 0; index < STASH_DEPTH; index++) begin
            select_data = select_data | ({128{select[index]}} & source_entry[index]);
        end
    end

    always_ff @(posedge clk) begin
        selected_entry <= select_data;
    end

    // The shared entry data relies on this
    property write_or_clear;
        @(posedge clk) disable iff (!rst_n) !((|entry_write) && (|entry_clear));
    endproperty

    assert property (write_or_clear);

endmodule
