// ============================================================================
// four_state_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

    localparam real CLK_PERIOD_NS     = 7.14;
    localparam real REG_CLK_PERIOD_NS = 20.0;
    localparam int  RESET_CYCLES      = 8;
    localparam int  TRAFFIC_CYCLES    = 600;
    localparam int  READY_TIMEOUT     = 2000;
    localparam int  ACK_TIMEOUT       = 400;
    localparam int  MIN_VERDICTS      = 300;

    localparam logic [11:0] ADDR_ID             = 12'h000;
    localparam logic [11:0] ADDR_PARAMS         = 12'h001;
    localparam logic [11:0] ADDR_PORT_ENABLE_HI = 12'h005;
    localparam logic [11:0] ADDR_ENTRY          = 12'h008;
    localparam logic [11:0] ADDR_COMMAND        = 12'h00C;
    localparam logic [11:0] ADDR_STATUS         = 12'h00D;
    localparam logic [11:0] ADDR_DENY_COUNT     = 12'h100;
    localparam logic [31:0] ID_VALUE            = 32'h4950_5347;
    localparam logic [3:0]  INSERT              = 4'd1;
    localparam logic [3:0]  INSERTED            = 4'd1;

    // One binding, so that the engine takes slots and some verdicts hit:
    // port 1, 10.0.0.1/32, priority 1, permit
    localparam logic [5:0]   BOUND_PORT = 6'd1;
    localparam logic [31:0]  BOUND_IPV4 = 32'h0A00_0001;
    localparam logic [31:0]  ENTRY [4]  = '{BOUND_IPV4, 32'h00A0_0001, 32'h0000_0000, 32'h0022_0000};

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         reg_rst_n = 1'b1;
    logic         key_valid = 1'b0;
    logic [111:0] key_data = '0;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [11:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire          key_ready;
    wire          verdict_valid;
    wire  [23:0]  verdict_data;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    wire  [8:0]   scan_out;

    ipsg dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .key_valid     (key_valid),
        .key_ready     (key_ready),
        .key_data      (key_data),
        .verdict_valid (verdict_valid),
        .verdict_data  (verdict_data),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (9'd0),
        .scan_out      (scan_out)
    );

    initial $timeformat(-9, 2, " ns", 12);

    always #(CLK_PERIOD_NS / 2) clk = !clk;
    always #(REG_CLK_PERIOD_NS / 2) reg_clk = !reg_clk;

    // ------------------------------------------------------------------------
    // Unknown outputs
    // ------------------------------------------------------------------------

    // Checked from the third cycle of each reset on, so that the reset has
    // reached every flop, to the end of the run
    logic core_checked = 1'b0;
    logic reg_checked  = 1'b0;
    int   unknowns     = 0;
    int   verdicts     = 0;
    int   reads        = 0;
    int   hits         = 0;

    task automatic unknown(input string name, input logic [31:0] value);
        unknowns++;
        if (unknowns <= 10) begin
            $display("%t: %s is unknown (%h)", $realtime, name, value);
        end
    endtask

    always @(negedge clk) begin
        if (core_checked) begin
            if ($isunknown(key_ready)) begin
                unknown("key_ready", key_ready);
            end
            if ($isunknown(verdict_valid)) begin
                unknown("verdict_valid", verdict_valid);
            end else if (verdict_valid) begin
                verdicts++;
                if ($isunknown(verdict_data)) begin
                    unknown("verdict_data", verdict_data);
                end else if (verdict_data[1]) begin
                    hits++;
                end
            end
        end
    end

    always @(negedge reg_clk) begin
        if (reg_checked) begin
            if ($isunknown(reg_ack)) begin
                unknown("reg_ack", reg_ack);
            end else if (reg_ack && $isunknown(reg_rdata)) begin
                unknown("reg_rdata", reg_rdata);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register port, four-phase handshake
    // ------------------------------------------------------------------------

    int unanswered = 0;

    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] value);
        int cycles;
        @(negedge reg_clk);
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        cycles = 0;
        while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT) begin
            @(negedge reg_clk);
            cycles++;
        end
        value = reg_rdata;
        if (reg_ack !== 1'b1) begin
            unanswered++;
            $display("%t: no acknowledge at address %h", $realtime, address);
        end else if (!write) begin
            reads++;
        end
        reg_req = 1'b0;
        cycles = 0;
        while (reg_ack !== 1'b0 && cycles < ACK_TIMEOUT) begin
            @(negedge reg_clk);
            cycles++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] value;
        logic [31:0] first_id;
        logic [31:0] status;
        int          cycles;
        int          failed;
        logic        ready_seen;

        // Both resets asserted together, released one after the other
        #1;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        fork
            begin
                repeat (2) @(negedge clk);
                core_checked = 1'b1;
                repeat (RESET_CYCLES) @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (2) @(negedge reg_clk);
                reg_checked = 1'b1;
                repeat (RESET_CYCLES) @(negedge reg_clk);
                reg_rst_n = 1'b1;
            end
        join

        fork
            // Keys offered in every cycle, ports beyond 51 included
            begin
                cycles = 0;
                while (key_ready !== 1'b1 && cycles < READY_TIMEOUT) begin
                    @(negedge clk);
                    key_valid = 1'b1;
                    key_data  = {$urandom, $urandom, $urandom, $urandom};
                    cycles++;
                end
                ready_seen = (key_ready === 1'b1);
                for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
                    @(negedge clk);
                    key_data = {$urandom, $urandom, $urandom, $urandom};
                    if (cycle % 8 == 0) begin
                        key_data[97:92] = BOUND_PORT;
                        key_data[31:0]  = BOUND_IPV4;
                    end
                end
                @(negedge clk);
                key_valid = 1'b0;
                repeat (10) @(negedge clk);
            end

            // Register accesses, the first one waiting out the table clear
            begin
                access(1'b0, ADDR_ID, 32'd0, first_id);
                access(1'b1, ADDR_PORT_ENABLE_HI, 32'h000F_FFFF, value);
                access(1'b0, ADDR_PARAMS, 32'd0, value);
                access(1'b0, ADDR_STATUS, 32'd0, value);
                for (int word = 0; word < 4; word++) begin
                    access(1'b1, ADDR_ENTRY + word, ENTRY[word], value);
                end
                access(1'b1, ADDR_COMMAND, {28'd0, INSERT}, value);
                access(1'b0, ADDR_STATUS, 32'd0, status);
                for (int port = 0; port < 4; port++) begin
                    access(1'b0, ADDR_DENY_COUNT + port, 32'd0, value);
                end
            end
        join

        // Report
        failed = 0;
        if (unknowns != 0) begin
            $display("%0d unknown output samples", unknowns);
            failed++;
        end
        if (!ready_seen) begin
            $display("key_ready never rose");
            failed++;
        end
        if (verdicts < MIN_VERDICTS) begin
            $display("%0d verdicts, fewer than %0d", verdicts, MIN_VERDICTS);
            failed++;
        end
        if (unanswered != 0) begin
            $display("%0d register accesses without an acknowledge", unanswered);
            failed++;
        end
        if (first_id !== ID_VALUE) begin
            $display("ID reads %h, expected %h", first_id, ID_VALUE);
            failed++;
        end
        if (status[3:0] !== INSERTED) begin
            $display("STATUS reads %h after the insert", status);
            failed++;
        end
        if (hits == 0) begin
            $display("no verdict hit the binding");
            failed++;
        end
        if (failed != 0) begin
            $error("FOUR-STATE FAIL");
        end else begin
            $display("FOUR-STATE PASS: %0d verdicts (%0d hits), %0d register reads, no unknown output",
                     verdicts, hits, reads);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #((READY_TIMEOUT + TRAFFIC_CYCLES) * CLK_PERIOD_NS + 12 * ACK_TIMEOUT * REG_CLK_PERIOD_NS);
        $error("FOUR-STATE FAIL: watchdog");
        $finish;
    end

endmodule
