// ============================================================================
// scan_shift_tb.sv : scan shift through every chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    // CHAINS, LENGTH[], MAX_LENGTH and the function held(chain, position),
    // written from the chain list for the netlist under test
    `include "scan_chains.svh"

    localparam real PERIOD_NS   = 40.0;
    localparam int  SHIFT_COUNT = 2 * MAX_LENGTH + 16;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic                clk = 1'b0;
    logic                reg_clk = 1'b0;
    logic                rst_n = 1'b0;
    logic                reg_rst_n = 1'b0;
    logic                test_mode = 1'b1;
    logic                scan_en = 1'b1;
    logic [CHAINS-1:0]   scan_in = '0;
    wire  [CHAINS-1:0]   scan_out;
    wire                 key_ready;
    wire                 verdict_valid;
    wire  [23:0]         verdict_data;
    wire                 reg_ack;
    wire  [31:0]         reg_rdata;

    ipsg dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .key_valid     (1'b0),
        .key_ready     (key_ready),
        .key_data      (112'd0),
        .verdict_valid (verdict_valid),
        .verdict_data  (verdict_data),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (12'd0),
        .reg_wdata     (32'd0),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks at the shift rate, in phase, so that one loop drives every chain
    always #(PERIOD_NS / 2) clk = !clk;
    always #(PERIOD_NS / 2) reg_clk = !reg_clk;

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    // One 32-bit Galois LFSR a chain, each from its own seed, so that bits
    // carried into another chain are caught as well
    logic sent [CHAINS][SHIFT_COUNT];

    initial begin
        logic [31:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            for (int cycle = 0; cycle < SHIFT_COUNT; cycle++) begin
                sent[chain][cycle] = state[0];
                state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // The flops' contents are compared with the chain list in the last cycles
    // of the shift. Two flops that exchanged places hold equal bits in one
    // cycle at random, but not in all of them.
    localparam int CONTENT_CYCLES = 16;

    int   compared   [CHAINS];
    int   mismatches [CHAINS];
    int   misplaced  [CHAINS];
    int   first_bad  [CHAINS];
    bit   wrong      [CHAINS][MAX_LENGTH];

    // After the n-th shift edge, position p holds the bit sent at cycle n - 1 - p.
    task automatic check_contents(input int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < LENGTH[chain]; position++) begin
                if (!wrong[chain][position] && held(chain, position) !== sent[chain][cycle - 1 - position]) begin
                    wrong[chain][position] = 1'b1;
                    if (misplaced[chain] < 3) begin
                        $display("position %0d of chain %0d (%s) holds %b after shift cycle %0d, expected %b",
                                 position, chain, flop_name(chain, position), held(chain, position), cycle,
                                 sent[chain][cycle - 1 - position]);
                    end
                    misplaced[chain]++;
                end
            end
        end
    endtask

    initial begin
        int failed;

        // Resets asserted, then released with scan_en held high
        repeat (4) @(negedge clk);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // At the negedge after the n-th shift edge, scan_out of a chain of
        // length L holds the bit sent n - L edges earlier.
        for (int cycle = 0; cycle <= SHIFT_COUNT; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== sent[chain][cycle - LENGTH[chain]]) begin
                        if (mismatches[chain] == 0) begin
                            first_bad[chain] = cycle;
                        end
                        mismatches[chain]++;
                    end
                end
            end
            if (cycle > SHIFT_COUNT - CONTENT_CYCLES) begin
                check_contents(cycle);
            end
            if (cycle == SHIFT_COUNT) begin
                break;
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = sent[chain][cycle];
            end
            @(negedge clk);
        end

        // Report
        failed = 0;
        $display("chain  length  compared  mismatches  misplaced");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%5d  %6d  %8d  %10d  %9d", chain, LENGTH[chain], compared[chain], mismatches[chain],
                     misplaced[chain]);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] != 0) begin
                $display("chain %0d: %0d of %0d bits out differ, the first after shift cycle %0d", chain,
                         mismatches[chain], compared[chain], first_bad[chain]);
            end
            if (misplaced[chain] != 0) begin
                $display("chain %0d: %0d flops hold another position's bit", chain, misplaced[chain]);
            end
            if (mismatches[chain] != 0 || misplaced[chain] != 0 || compared[chain] == 0) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, SHIFT_COUNT);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD_NS * (SHIFT_COUNT + 100));
        $error("SCAN FAIL: watchdog");
        $finish;
    end

endmodule
