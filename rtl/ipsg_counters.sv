// ============================================================================
// ipsg_counters.sv : per-port deny counters
// ============================================================================

module ipsg_counters (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        deny_valid,
    input  logic [5:0]  deny_port,

    input  logic [5:0]  counter_index,
    input  logic        counter_clear,
    output logic [31:0] counter_value
);

    localparam int COUNTERS = 52;

    // Indexes 52 to 63 read zero, so every index has a defined value
    logic [31:0] count [64];

    for (genvar index = COUNTERS; index < 64; index++) begin : g_unused
        assign count[index] = 32'd0;
    end

    // ------------------------------------------------------------------------
    // Shared incrementer
    // ------------------------------------------------------------------------

    // At most one verdict arrives per cycle, so one adder serves every
    // counter. A clear of the counter being incremented starts it from zero.
    logic        clear_same;
    logic [31:0] increment_base;
    logic [31:0] incremented;

    assign clear_same     = counter_clear && (counter_index == deny_port);
    assign increment_base = clear_same ? 32'd0 : count[deny_port];
    assign incremented    = increment_base + 32'd1;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    for (genvar port = 0; port < COUNTERS; port++) begin : g_counter
        logic        increment_hit;
        logic        clear_hit;
        logic        counter_clk;
        logic [31:0] value;

        assign increment_hit = deny_valid && (deny_port == 6'(port));
        assign clear_hit     = counter_clear && (counter_index == 6'(port));

        ipsg_clock_gate u_gate (
            .clk         (clk),
            .enable      (increment_hit || clear_hit),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                value <= 32'd0;
            end else if (clear_hit && !increment_hit) begin
                value <= 32'd0;
            end else begin
                value <= incremented;
            end
        end

        assign count[port] = value;
    end

    // ------------------------------------------------------------------------
    // Read selection
    // ------------------------------------------------------------------------

    // Registered next to the counters to keep the 52-way selection out of
    // the register read path. The index settles one cycle before the read.
    always_ff @(posedge clk) begin
        counter_value <= count[counter_index];
    end

    port_in_range : assert property (
        @(posedge clk) disable iff (!core_rst_n)
        deny_valid |-> (deny_port < 6'(COUNTERS))
    );

endmodule
