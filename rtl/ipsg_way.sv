// ============================================================================
// ipsg_way.sv : one way of two macros with read registers
// ============================================================================

module ipsg_way (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Access loaded at edge 1
    input  logic [7:0]   address_next,
    input  logic         enable_next,
    input  logic         write_next,
    input  logic [127:0] write_data,

    // Read data registered at the macro pins
    output logic [127:0] read_data,
    output logic [7:0]   read_bucket
);

    // ------------------------------------------------------------------------
    // Address and control registers at the channel mouth
    // ------------------------------------------------------------------------

    // Both ways of a group load the same address, but each keeps its own
    // register at its channel mouth
    (* keep *)
    logic [7:0] address;
    logic       enable;
    logic       write;
    logic       read_issued;
    logic [7:0] issued_bucket;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address       <= '0;
            enable        <= 1'b0;
            write         <= 1'b0;
            read_issued   <= 1'b0;
            issued_bucket <= '0;
        end else begin
            address       <= address_next;
            enable        <= enable_next;
            write         <= write_next;
            read_issued   <= enable && !write;
            issued_bucket <= address;
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    logic [63:0] word0;
    logic [63:0] word1;

    ipsg_sram_256x64 u_word0 (
        .clk    (clk),
        .enable (enable),
        .write  (write),
        .addr   (address),
        .wdata  (write_data[63:0]),
        .rdata  (word0)
    );

    ipsg_sram_256x64 u_word1 (
        .clk    (clk),
        .enable (enable),
        .write  (write),
        .addr   (address),
        .wdata  (write_data[127:64]),
        .rdata  (word1)
    );

    // ------------------------------------------------------------------------
    // Read-data registers
    // ------------------------------------------------------------------------

    logic read_clk;

    ipsg_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // Loaded straight from the macro outputs, which settle late in the cycle
    always_ff @(posedge read_clk) begin
        read_data   <= {word1, word0};
        read_bucket <= issued_bucket;
    end

endmodule
