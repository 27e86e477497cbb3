// ============================================================================
// ipsg_registers.sv : configuration, status, command issue and read multiplexer
// ============================================================================

module ipsg_registers #(
    parameter int STASH_DEPTH = 11
) (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,

    input  logic         access_valid,
    input  logic         access_write,
    input  logic [11:0]  access_addr,
    input  logic [31:0]  access_wdata,
    output logic         access_done,
    output logic [31:0]  access_rdata,

    output logic [51:0]  port_enable,

    output logic         cmd_start,
    output logic [3:0]   cmd_opcode,
    output logic [1:0]   cmd_way,
    output logic [7:0]   cmd_bucket,
    output logic [127:0] cmd_entry,
    output logic         cmd_operands_ok,
    input  logic         cmd_done,
    input  logic [3:0]   cmd_result,
    input  logic [3:0]   cmd_moves,
    input  logic [127:0] read_entry,
    input  logic [4:0]   stash_count,
    input  logic         parity_seen,

    output logic [5:0]   counter_index,
    output logic         counter_clear,
    input  logic [31:0]  counter_value
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [11:0] ADDR_ID             = 12'h000;
    localparam logic [11:0] ADDR_PARAMS         = 12'h001;
    localparam logic [11:0] ADDR_PORT_ENABLE_LO = 12'h004;
    localparam logic [11:0] ADDR_PORT_ENABLE_HI = 12'h005;
    localparam logic [11:0] ADDR_ENTRY_W0_LO    = 12'h008;
    localparam logic [11:0] ADDR_ENTRY_W0_HI    = 12'h009;
    localparam logic [11:0] ADDR_ENTRY_W1_LO    = 12'h00A;
    localparam logic [11:0] ADDR_ENTRY_W1_HI    = 12'h00B;
    localparam logic [11:0] ADDR_COMMAND        = 12'h00C;
    localparam logic [11:0] ADDR_STATUS         = 12'h00D;
    localparam logic [11:0] ADDR_PARITY_STATUS  = 12'h00E;
    localparam logic [11:0] ADDR_READ_W0_LO     = 12'h010;
    localparam logic [11:0] ADDR_READ_W0_HI     = 12'h011;
    localparam logic [11:0] ADDR_READ_W1_LO     = 12'h012;
    localparam logic [11:0] ADDR_READ_W1_HI     = 12'h013;
    localparam logic [5:0]  COUNTER_PAGE        = 6'h04;
    localparam int          COUNTERS            = 52;

    localparam logic [31:0] ID_VALUE            = 32'h4950_5347;
    localparam logic [31:0] PARAMS_VALUE        = {16'd256, 8'd4, 3'd0, 5'(STASH_DEPTH)};

    localparam logic [3:0]  OPCODE_READ_WAY     = 4'd4;
    localparam logic [3:0]  OPCODE_READ_STASH   = 4'd5;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic write_strobe;
    logic counter_address;
    logic command_write;

    assign write_strobe    = access_valid && access_write;
    assign counter_address = (access_addr[11:6] == COUNTER_PAGE) && (access_addr[5:0] < 6'(COUNTERS));
    assign command_write   = write_strobe && (access_addr == ADDR_COMMAND);
    assign counter_index   = access_addr[5:0];

    // ------------------------------------------------------------------------
    // Port enable
    // ------------------------------------------------------------------------

    logic [31:0] port_enable_low;
    logic [19:0] port_enable_high;
    logic        port_enable_low_clk;
    logic        port_enable_high_clk;

    ipsg_clock_gate u_port_enable_low_gate (
        .clk         (clk),
        .enable      (write_strobe && (access_addr == ADDR_PORT_ENABLE_LO)),
        .test_enable (scan_en),
        .gated_clk   (port_enable_low_clk)
    );

    ipsg_clock_gate u_port_enable_high_gate (
        .clk         (clk),
        .enable      (write_strobe && (access_addr == ADDR_PORT_ENABLE_HI)),
        .test_enable (scan_en),
        .gated_clk   (port_enable_high_clk)
    );

    always_ff @(posedge port_enable_low_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            port_enable_low <= '1;
        end else begin
            port_enable_low <= access_wdata;
        end
    end

    always_ff @(posedge port_enable_high_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            port_enable_high <= '1;
        end else begin
            port_enable_high <= access_wdata[19:0];
        end
    end

    assign port_enable = {port_enable_high, port_enable_low};

    // ------------------------------------------------------------------------
    // Command operand
    // ------------------------------------------------------------------------

    localparam logic [11:0] OPERAND_ADDR [4] = '{
        ADDR_ENTRY_W0_LO,
        ADDR_ENTRY_W0_HI,
        ADDR_ENTRY_W1_LO,
        ADDR_ENTRY_W1_HI
    };

    logic [31:0] operand [4];
    logic [3:0]  operand_written;
    logic [3:0]  operand_clk;

    for (genvar word = 0; word < 4; word++) begin : g_operand
        logic        operand_load;
        logic [31:0] value;

        assign operand_load = write_strobe && (access_addr == OPERAND_ADDR[word]);

        ipsg_clock_gate u_gate (
            .clk         (clk),
            .enable      (operand_load),
            .test_enable (scan_en),
            .gated_clk   (operand_clk[word])
        );

        always_ff @(posedge operand_clk[word] or negedge core_rst_n) begin
            if (!core_rst_n) begin
                value <= 32'd0;
            end else begin
                value <= access_wdata;
            end
        end

        assign operand[word] = value;

        always_ff @(posedge clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                operand_written[word] <= 1'b0;
            end else if (operand_load) begin
                operand_written[word] <= 1'b1;
            end
        end
    end

    assign cmd_entry       = {operand[3], operand[2], operand[1], operand[0]};
    assign cmd_operands_ok = &operand_written;

    // ------------------------------------------------------------------------
    // Command issue and status
    // ------------------------------------------------------------------------

    logic       command_pending;
    logic [3:0] status_result;
    logic [3:0] status_moves;
    logic       status_parity_seen;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cmd_opcode         <= 4'd0;
            cmd_way            <= 2'd0;
            cmd_bucket         <= 8'd0;
            cmd_start          <= 1'b0;
            command_pending    <= 1'b0;
            status_result      <= 4'd0;
            status_moves       <= 4'd0;
            status_parity_seen <= 1'b0;
        end else begin
            cmd_start <= command_write;

            if (command_write) begin
                cmd_opcode      <= access_wdata[3:0];
                cmd_way         <= access_wdata[5:4];
                cmd_bucket      <= access_wdata[15:8];
                command_pending <= 1'b1;
            end else if (cmd_done) begin
                command_pending <= 1'b0;
            end

            if (cmd_done) begin
                status_result <= cmd_result;
                status_moves  <= cmd_moves;
            end

            // A parity event in the cycle of the clear is kept
            if (parity_seen) begin
                status_parity_seen <= 1'b1;
            end else if (write_strobe && (access_addr == ADDR_STATUS) && access_wdata[16]) begin
                status_parity_seen <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry read-back
    // ------------------------------------------------------------------------

    logic [127:0] read_back;
    logic         read_back_load;
    logic         read_back_clk;

    assign read_back_load = cmd_done && ((cmd_opcode == OPCODE_READ_WAY) || (cmd_opcode == OPCODE_READ_STASH));

    ipsg_clock_gate u_read_back_gate (
        .clk         (clk),
        .enable      (read_back_load),
        .test_enable (scan_en),
        .gated_clk   (read_back_clk)
    );

    always_ff @(posedge read_back_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_back <= 128'd0;
        end else begin
            read_back <= read_entry;
        end
    end

    // ------------------------------------------------------------------------
    // Deny counter clear
    // ------------------------------------------------------------------------

    // Issued with access_done, while the address still selects the counter
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            counter_clear <= 1'b0;
        end else begin
            counter_clear <= write_strobe && counter_address;
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    logic [31:0] read_value;
    logic [31:0] read_data;
    logic        read_data_clk;

    always_comb begin
        if (counter_address) begin
            read_value = counter_value;
        end else begin
            case (access_addr)
                ADDR_ID:             read_value = ID_VALUE;
                ADDR_PARAMS:         read_value = PARAMS_VALUE;
                ADDR_PORT_ENABLE_LO: read_value = port_enable_low;
                ADDR_PORT_ENABLE_HI: read_value = {12'd0, port_enable_high};
                ADDR_ENTRY_W0_LO:    read_value = operand[0];
                ADDR_ENTRY_W0_HI:    read_value = operand[1];
                ADDR_ENTRY_W1_LO:    read_value = operand[2];
                ADDR_ENTRY_W1_HI:    read_value = operand[3];
                ADDR_COMMAND:        read_value = {16'd0, cmd_bucket, 2'd0, cmd_way, cmd_opcode};
                ADDR_STATUS:         read_value = {15'd0, status_parity_seen, 3'd0, stash_count,
                                                   status_moves, status_result};
                ADDR_PARITY_STATUS:  read_value = 32'd0;
                ADDR_READ_W0_LO:     read_value = read_back[31:0];
                ADDR_READ_W0_HI:     read_value = read_back[63:32];
                ADDR_READ_W1_LO:     read_value = read_back[95:64];
                ADDR_READ_W1_HI:     read_value = read_back[127:96];
                default:             read_value = 32'd0;
            endcase
        end
    end

    // Read data, without reset because it crosses to reg_clk. It is loaded
    // once per access and then holds until the next one.
    ipsg_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        read_data <= read_value;
    end

    assign access_rdata = read_data;

    // ------------------------------------------------------------------------
    // Access completion
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_done <= 1'b0;
        end else begin
            access_done <= (access_valid && !command_write) || (cmd_done && command_pending);
        end
    end

    // ------------------------------------------------------------------------
    // Access invariants
    // ------------------------------------------------------------------------

    one_access_at_a_time : assert property (
        @(posedge clk) disable iff (!core_rst_n)
        access_valid |-> !command_pending
    );

    done_only_for_command : assert property (
        @(posedge clk) disable iff (!core_rst_n)
        cmd_done |-> command_pending
    );

    counter_address_settled : assert property (
        @(posedge clk) disable iff (!core_rst_n)
        access_valid |-> $stable(access_addr)
    );

endmodule
