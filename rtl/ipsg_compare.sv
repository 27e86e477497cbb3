// ============================================================================
// ipsg_compare.sv : masked and exact compare of one way
// ============================================================================

module ipsg_compare
    import ipsg_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic [127:0] read_data,
    input  logic [7:0]   read_bucket,
    input  probe_t       probe,
    input  logic         lookup_valid,

    // Engine's decision cycle
    output logic         bad,
    output logic         free,
    output logic         equal,

    // Compare stage at edge 4
    output logic         hit,
    output logic [3:0]   hit_priority,
    output logic         action,
    output logic [3:0]   prefix,
    output logic         parity_fail,
    (* keep *)
    output logic [7:0]   bucket
);

    // ------------------------------------------------------------------------
    // Parity
    // ------------------------------------------------------------------------

    // A word is bad when it holds an odd number of ones. The nodes of each
    // word's balanced XOR tree are kept, because synthesis otherwise chains
    // part of the tree or shares it with the compare, and the result is the
    // latest input of the engine's one-cycle decision. Nodes 0 to 31 pair
    // the bits, and every later node pairs two earlier ones.
    (* keep *)
    logic [1:0][61:0] parity_node;
    logic [1:0]       word_bad;

    always_comb begin
        for (int word = 0; word < 2; word++) begin
            for (int pair = 0; pair < 32; pair++) begin
                parity_node[word][pair] = read_data[64 * word + 2 * pair] ^ read_data[64 * word + 2 * pair + 1];
            end
            for (int pair = 0; pair < 30; pair++) begin
                parity_node[word][32 + pair] = parity_node[word][2 * pair] ^ parity_node[word][2 * pair + 1];
            end
            word_bad[word] = parity_node[word][60] ^ parity_node[word][61];
        end
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    match_t match;

    assign match = match_entry(read_data, probe);
    assign bad   = |word_bad;
    assign free  = !bad && !entry_valid(read_data);
    assign equal = !bad && match.equal;

    // The bucket and the parity result are registered here for the later
    // fail-closed parity status, which sits beside this stage. Nothing reads
    // the bucket yet, so it carries a keep attribute through synthesis.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit          <= 1'b0;
            hit_priority <= '0;
            action       <= 1'b0;
            prefix       <= '0;
            parity_fail  <= 1'b0;
            bucket       <= '0;
        end else begin
            hit          <= lookup_valid && !bad && match.hit;
            hit_priority <= entry_priority(read_data);
            action       <= entry_action(read_data);
            prefix       <= entry_prefix(read_data);
            parity_fail  <= lookup_valid && bad;
            bucket       <= read_bucket;
        end
    end

endmodule
