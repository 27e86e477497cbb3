// ============================================================================
// ipsg_reg_port.sv : register port and its clock-domain crossing
// ============================================================================

module ipsg_reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        core_ready,
    output logic        access_valid,
    output logic        access_write,
    output logic [11:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    // ------------------------------------------------------------------------
    // Register side (reg_clk)
    // ------------------------------------------------------------------------

    logic        request_pin;
    logic        request_level;
    logic        hold_write;
    logic [11:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        core_ack_n;
    logic        core_ack_n_synced;
    logic        accept;
    logic        acknowledged;
    logic        hold_load;
    logic        hold_clk;
    logic        rdata_clk;

    // The acknowledge crosses active low. The synchronizer resets to 0, which
    // reads as an acknowledge still asserted, so after reg_rst_n the register
    // side waits for the core's real level before it accepts a request. A
    // late acknowledge of the dropped request ends within three clk cycles,
    // which is inside that wait while three clk periods are shorter than two
    // reg_clk periods (21 ns against 40 ns).
    ipsg_sync u_ack_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .data_in  (core_ack_n),
        .data_out (core_ack_n_synced)
    );

    assign accept       = request_pin && !request_level && !reg_ack && core_ack_n_synced;
    assign acknowledged = request_level && !core_ack_n_synced;

    // The hold flops have no reset and load only while the register side is
    // idle and has seen the core's acknowledge low, so a reset in mid-request
    // never changes the address or data that the core may still capture.
    assign hold_load = !request_level && !reg_ack && core_ack_n_synced;

    // Pin capture and request hold
    ipsg_clock_gate u_hold_gate (
        .clk         (reg_clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_write <= reg_write;
        hold_addr  <= reg_addr;
        hold_wdata <= reg_wdata;
    end

    // Handshake
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request_pin   <= 1'b0;
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
        end else begin
            request_pin <= reg_req;

            if (accept) begin
                request_level <= 1'b1;
            end else if (acknowledged) begin
                request_level <= 1'b0;
            end

            if (acknowledged) begin
                reg_ack <= 1'b1;
            end else if (!request_pin) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // Read data out
    ipsg_clock_gate u_rdata_gate (
        .clk         (reg_clk),
        .enable      (acknowledged),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= access_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Core side (clk)
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        EXECUTE,
        ACKNOWLEDGE
    } core_state_t;

    core_state_t state;
    logic        request_synced;
    logic        request_dropped;
    logic        capture;
    logic        capture_clk;

    ipsg_sync u_request_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  (request_level),
        .data_out (request_synced)
    );

    assign capture = (state == IDLE) && request_synced && core_ready;

    // Request capture
    ipsg_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        access_write <= hold_write;
        access_addr  <= hold_addr;
        access_wdata <= hold_wdata;
    end

    // access_valid trails the capture by one cycle, so that the counter
    // selected by the new address is registered before the read takes it.
    // A request level that falls before the access finishes is never
    // acknowledged, because a high level after it is a new request.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state           <= IDLE;
            access_valid    <= 1'b0;
            request_dropped <= 1'b0;
            core_ack_n      <= 1'b1;
        end else begin
            access_valid <= 1'b0;

            case (state)
                IDLE: begin
                    request_dropped <= 1'b0;
                    if (capture) begin
                        state <= LOAD;
                    end
                end

                LOAD: begin
                    access_valid <= 1'b1;
                    state        <= EXECUTE;
                    if (!request_synced) begin
                        request_dropped <= 1'b1;
                    end
                end

                EXECUTE: begin
                    if (!request_synced) begin
                        request_dropped <= 1'b1;
                    end
                    if (access_done) begin
                        if (request_synced && !request_dropped) begin
                            state      <= ACKNOWLEDGE;
                            core_ack_n <= 1'b0;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end

                ACKNOWLEDGE: begin
                    if (!request_synced) begin
                        state      <= IDLE;
                        core_ack_n <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Handshake invariants
    // ------------------------------------------------------------------------

    // The read data crosses from the register unit's read-data register,
    // which holds its value from one access to the next.
    read_data_stable : assert property (
        @(posedge clk) disable iff (!core_rst_n)
        (state == ACKNOWLEDGE && $past(state == ACKNOWLEDGE)) |-> $stable(access_rdata)
    );

    done_while_executing : assert property (
        @(posedge clk) disable iff (!core_rst_n)
        access_done |-> (state == EXECUTE)
    );

    request_or_ack : assert property (
        @(posedge reg_clk) disable iff (!reg_rst_n)
        !(request_level && reg_ack)
    );

    hold_stable : assert property (
        @(posedge reg_clk) disable iff (!reg_rst_n)
        (request_level && $past(request_level)) |-> $stable({hold_write, hold_addr, hold_wdata})
    );

    rdata_stable : assert property (
        @(posedge reg_clk) disable iff (!reg_rst_n)
        (reg_ack && $past(reg_ack)) |-> $stable(reg_rdata)
    );

endmodule
