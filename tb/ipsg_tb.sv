// ============================================================================
// ipsg_tb.sv : self-checking top-level testbench of ipsg
// ============================================================================

`timescale 1ns / 1ps

module ipsg_tb;

    // ------------------------------------------------------------------------
    // Case file format
    // ------------------------------------------------------------------------

    localparam int MAX_STEPS = 16384;
    localparam int MAX_KEYS  = 16384;

    localparam logic [7:0] OP_WRITE       = 8'h01;
    localparam logic [7:0] OP_READ        = 8'h02;
    localparam logic [7:0] OP_IDLE        = 8'h03;
    localparam logic [7:0] OP_CORE_RESET  = 8'h04;
    localparam logic [7:0] OP_REG_RESET   = 8'h05;
    localparam logic [7:0] OP_BURST       = 8'h06;
    localparam logic [7:0] OP_COLLIDE     = 8'h07;
    localparam logic [7:0] OP_CHECK_TALLY = 8'h08;
    localparam logic [7:0] OP_STREAM      = 8'h09;
    localparam logic [7:0] OP_HEADER      = 8'hFE;
    localparam logic [7:0] OP_END         = 8'hFF;

    localparam int FLAG_START     = 'h001;
    localparam int FLAG_END       = 'h002;
    localparam int FLAG_ALT       = 'h004;
    localparam int FLAG_QUIET     = 'h010;
    localparam int FLAG_IMMEDIATE = 'h020;
    localparam int FLAG_WRITE     = 'h040;
    localparam int FLAG_NO_ACCESS = 'h080;
    localparam int FLAG_DECOY     = 'h100;

    localparam int STREAM_OFF   = 0;
    localparam int STREAM_FULL  = 1;
    localparam int STREAM_BURST = 3;

    localparam int CLASS_PRE    = 0;
    localparam int CLASS_DURING = 1;
    localparam int CLASS_POST   = 2;

    localparam int POINT_TRAFFIC       = 0;
    localparam int POINT_AFTER_REQUEST = 1;
    localparam int POINT_AFTER_ACK     = 2;

    localparam logic [11:0] ADDR_PARAMS     = 12'h001;
    localparam logic [11:0] ADDR_COMMAND    = 12'h00C;
    localparam logic [11:0] ADDR_DENY_COUNT = 12'h100;

    localparam int    PORTS          = 52;
    localparam real   REG_PERIOD_NS  = 20.0;
    localparam longint REG_PERIOD_PS = 20000;
    localparam real   ACCESS_TIMEOUT_NS = 40000.0;
    localparam int    CLEAR_TIMEOUT  = 2000;

    // A reset this soon after the request rises comes before the core can
    // have captured it
    localparam int    EARLY_RESET_NS = 15;

    // ------------------------------------------------------------------------
    // Clocks, resets and the design
    // ------------------------------------------------------------------------

    real period_ns = 7.14;
    real watchdog_ns = 6000000.0;
    string test_name = "workload";
    int unsigned seed = 1;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b1;
    logic reg_rst_n = 1'b1;
    logic test_mode = 1'b0;

    logic          key_valid;
    logic          key_ready;
    logic [111:0]  key_data;
    logic          verdict_valid;
    logic [23:0]   verdict_data;
    logic          reg_req = 1'b0;
    logic          reg_write = 1'b0;
    logic [11:0]   reg_addr = '0;
    logic [31:0]   reg_wdata = '0;
    logic          reg_ack;
    logic [31:0]   reg_rdata;
    logic [8:0]    scan_out;

    // Clock arithmetic, in picoseconds. Rising edge n of clk falls at n
    // periods, and lookup.cycle counts them. Rising edges of reg_clk fall at
    // reg_rise_ps and every 20 ns after it.
    longint clock_ps;
    longint grid_ps;
    longint reg_rise_ps;
    longint reg_residue_ps;

    function automatic longint common_factor(longint first, longint second);
        longint rest;
        while (second != 0) begin
            rest = first % second;
            first = second;
            second = rest;
        end
        return first;
    endfunction

    initial begin
        longint start_ps;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
        clock_ps = 2 * longint'($rtoi(period_ns * 500.0 + 0.5));
        grid_ps = common_factor(REG_PERIOD_PS, clock_ps);

        // Start offset of reg_clk. Within a run the rising edges of reg_clk
        // step through every phase against clk on a grid of the two periods'
        // highest common factor, so the seed sets where on that grid they
        // fall: on rising edges of clk, on falling edges, 1 ps after or before
        // a rising edge, or between.
        case (seed % 6)
            0:       reg_residue_ps = 0;
            1:       reg_residue_ps = 1;
            2:       reg_residue_ps = (clock_ps / 2) % grid_ps;
            3:       reg_residue_ps = grid_ps / 2;
            4:       reg_residue_ps = grid_ps - 1;
            default: reg_residue_ps = grid_ps / 3;
        endcase
        reg_residue_ps = reg_residue_ps % grid_ps;
        start_ps = 1300 + (((reg_residue_ps - 1300 - REG_PERIOD_PS / 2) % grid_ps) + grid_ps) % grid_ps;
        reg_rise_ps = start_ps + REG_PERIOD_PS / 2;

        fork
            begin
                #(clock_ps / 2000.0);
                forever #(clock_ps / 2000.0) clk = ~clk;
            end
            begin
                #(start_ps / 1000.0);
                forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
            end
        join_none
    end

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
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .scan_in       (9'd0),
        .scan_out      (scan_out)
    );

    ipsg_tb_lookup #(.MAX_KEYS(MAX_KEYS)) lookup (
        .clk           (clk),
        .rst_n         (rst_n),
        .key_valid     (key_valid),
        .key_ready     (key_ready),
        .key_data      (key_data),
        .verdict_valid (verdict_valid),
        .verdict_data  (verdict_data)
    );

    // ------------------------------------------------------------------------
    // Checks and reporting
    // ------------------------------------------------------------------------

    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    int errors = 0;
    int step_index = 0;
    int accesses = 0;
    longint reg_cycle = 0;

    task automatic fail(string text);
        errors++;
        if (errors <= 40) begin
            $display("CHECK FAIL cycle %0d (%0t) step %0d: %s", lookup.cycle, $time, step_index, text);
        end
    endtask

    initial begin
        #(watchdog_ns);
        $display("CHECK FAIL watchdog: the run did not end within %0.0f ns, at step %0d", watchdog_ns, step_index);
        $display("BENCH FAIL");
        $finish;
    end

    always @(posedge reg_clk) begin
        reg_cycle = reg_cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Edges of both clocks
    // ------------------------------------------------------------------------

    // The time goes through a variable, because a cast of an expression
    // that holds $realtime takes whole nanoseconds in Verilator 5.046
    function automatic longint now_ps();
        realtime now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    // Rising edges of clk at or before an instant. An edge of clk at the same
    // instant as an edge of reg_clk counts as before it, because a flop
    // clocked at that instant takes the value from before it. The process
    // order between the two clocks at such an instant is left to the
    // simulator, so edges are counted from the time, never from lookup.cycle.
    function automatic longint clk_edges_by(longint at_ps);
        return at_ps / clock_ps;
    endfunction

    // Rising edges of clk strictly before an instant
    function automatic longint clk_edges_before(longint at_ps);
        return (at_ps + clock_ps - 1) / clock_ps - 1;
    endfunction

    function automatic longint reg_rise_after(longint at_ps);
        if (at_ps < reg_rise_ps) return reg_rise_ps;
        return reg_rise_ps + ((at_ps - reg_rise_ps) / REG_PERIOD_PS + 1) * REG_PERIOD_PS;
    endfunction

    // Falling edges of reg_clk from a request raised at a falling edge on an
    // idle port to the one that sees reg_ack, for any access but a COMMAND
    // write: the request level at R + 1, edge c after it, the core's
    // acknowledge at c + 5, and two edges of the acknowledge synchronizer
    // after the first rising edge of reg_clk that follows
    function automatic int ack_falls(longint raised_ps);
        longint core_ps = (clk_edges_by(raised_ps + 3 * REG_PERIOD_PS / 2) + 1) * clock_ps;
        longint ack_ps = reg_rise_after(core_ps + 5 * clock_ps) + 2 * REG_PERIOD_PS;
        return int'((ack_ps + REG_PERIOD_PS / 2 - raised_ps) / REG_PERIOD_PS);
    endfunction

    // Trials that steer their request choose the phase of R + 1 after the
    // last rising edge of clk. Every third meets that edge (or falls on the
    // grid nearest after it), the next lies one grid step before or after
    // it by turns, and the rest step through the period in eighths.
    function automatic longint trial_phase(int trial);
        longint steps = clock_ps / grid_ps;
        longint round = trial / 3;
        if (trial % 3 == 0) return reg_residue_ps;
        if (trial % 3 == 2) return (reg_residue_ps + (round % 2 == 0 ? steps - 1 : 1) * grid_ps) % clock_ps;
        return (reg_residue_ps + ((3 * round + 1) * steps / 8 % steps) * grid_ps) % clock_ps;
    endfunction

    // The first falling edge of reg_clk at or after an instant from which
    // the request level rises level_ps later at the phase (R + 1 is 30 ns
    // after a request raised on an idle port). Phases repeat after as many
    // edges of reg_clk as the grid has steps in a period of clk.
    function automatic longint raise_for_phase(longint from_ps, longint phase_ps,
                                               longint level_ps = 3 * REG_PERIOD_PS / 2);
        longint fall = reg_rise_ps + REG_PERIOD_PS / 2;
        if (from_ps > fall) fall += ((from_ps - fall + REG_PERIOD_PS - 1) / REG_PERIOD_PS) * REG_PERIOD_PS;
        if (phase_ps < 0) return fall;
        for (longint step = 0; step < clock_ps / grid_ps; step++) begin
            if ((fall + level_ps) % clock_ps == phase_ps) return fall;
            fall += REG_PERIOD_PS;
        end
        return -1;
    endfunction

    task automatic wait_until_ps(input longint at_ps);
        if (at_ps > now_ps()) #((at_ps - now_ps()) / 1000.0);
    endtask

    // The clocks must keep to the arithmetic above
    longint clk_rises = 0;

    always @(posedge clk) begin
        clk_rises++;
        if (now_ps() != clk_rises * clock_ps) begin
            fail($sformatf("rising edge %0d of clk at %0d ps, not at %0d ps", clk_rises, now_ps(), clk_rises * clock_ps));
        end
    end

    always @(posedge reg_clk) begin
        if (now_ps() < reg_rise_ps || (now_ps() - reg_rise_ps) % REG_PERIOD_PS != 0) begin
            fail($sformatf("rising edge of reg_clk at %0d ps, off its period from %0d ps", now_ps(), reg_rise_ps));
        end
    end

    always @(negedge clk) begin
        if (lookup.cycle != clk_edges_by(now_ps())) begin
            fail($sformatf("the verdict checker counts %0d edges of clk, the time gives %0d", lookup.cycle,
                           clk_edges_by(now_ps())));
        end
    end

    // ------------------------------------------------------------------------
    // Register port protocol monitor
    // ------------------------------------------------------------------------

    logic        previous_ack = 1'b0;
    logic [31:0] previous_rdata = '0;
    bit          reg_reset_active = 1'b0;

    // The master moves reg_req on falling edges, so the monitor judges each
    // change of reg_ack against the request levels of the rising edges.
    logic        request_at_edge = 1'b0;
    logic        request_before_edge = 1'b0;

    always @(posedge reg_clk) begin
        request_before_edge <= request_at_edge;
        request_at_edge <= reg_req;
    end

    always @(negedge reg_clk) begin
        if (lookup.started && reg_rst_n === 1'b1 && !reg_reset_active) begin
            if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
                fail("reg_ack is unknown");
            end else if (reg_ack === 1'b1 && previous_ack !== 1'b1 && request_at_edge !== 1'b1) begin
                fail("reg_ack rose without a request");
            end else if (reg_ack !== 1'b1 && previous_ack === 1'b1 && request_at_edge === 1'b1 &&
                         request_before_edge === 1'b1) begin
                fail("reg_ack fell while reg_req was still high");
            end else if (reg_ack === 1'b1 && previous_ack === 1'b1 && reg_rdata !== previous_rdata) begin
                fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", previous_rdata, reg_rdata));
            end
        end
        previous_ack   = reg_ack;
        previous_rdata = reg_rdata;
    end

    // ------------------------------------------------------------------------
    // Register master
    // ------------------------------------------------------------------------

    // Between requests, and once reg_ack has risen, the handshake leaves
    // the write flag, address and data free, so they carry noise there.
    int unsigned bus_random_state = 32'h6A09_E667;

    task automatic scramble_bus();
        bus_random_state = bus_random_state ^ (bus_random_state << 13);
        bus_random_state = bus_random_state ^ (bus_random_state >> 17);
        bus_random_state = bus_random_state ^ (bus_random_state << 5);
        reg_write = bus_random_state[31];
        reg_addr  = bus_random_state[11:0];
        reg_wdata = bus_random_state ^ 32'hA5C3_0F96;
    endtask

    task automatic raise_request(input bit write, input logic [11:0] address, input logic [31:0] data);
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        accesses++;
    endtask

    task automatic wait_ack(input logic level, output bit timed_out);
        realtime start = $realtime;
        timed_out = 1'b0;
        while (reg_ack !== level) begin
            @(negedge reg_clk);
            if ($realtime - start > ACCESS_TIMEOUT_NS) begin
                timed_out = 1'b1;
                return;
            end
        end
    endtask

    // A four-phase access, started on a falling edge of reg_clk.
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, input bit measure);
        bit timed_out;
        bit in_clear = lookup.clearing || lookup.in_reset;
        raise_request(write, address, data);
        if (measure) lookup.measure_open = 1'b1;
        @(posedge reg_clk);
        lookup.anchor_armed = 1'b1;
        wait_ack(1'b1, timed_out);
        if (timed_out) begin
            fail($sformatf("no reg_ack for the %s of address %h", write ? "write" : "read", address));
            reg_req = 1'b0;
            lookup.measure_open = 1'b0;
            return;
        end
        rdata = reg_rdata;
        scramble_bus();
        lookup.measure_open = 1'b0;
        if (in_clear && lookup.clearing) fail($sformatf("access to %h acknowledged during the table clear", address));
        @(negedge reg_clk);
        reg_req = 1'b0;
        scramble_bus();
        wait_ack(1'b0, timed_out);
        if (timed_out) fail($sformatf("reg_ack stayed high after the request of address %h fell", address));
        scramble_bus();
    endtask

    task automatic check_read(input logic [11:0] address, input logic [31:0] rdata, input logic [31:0] expected_value,
                              input logic [31:0] mask, input bit alternative, input logic [31:0] other);
        if ((rdata & mask) === (expected_value & mask)) return;
        if (alternative && (rdata & mask) === (other & mask)) return;
        if (alternative) begin
            fail($sformatf("read of %h gave %h, expected %h or %h under mask %h", address, rdata, expected_value, other, mask));
        end else begin
            fail($sformatf("read of %h gave %h, expected %h under mask %h", address, rdata, expected_value, mask));
        end
    endtask

    task automatic clk_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_clear();
        int waited = 0;
        while (lookup.clearing || lookup.in_reset) begin
            @(negedge clk);
            waited++;
            if (waited > CLEAR_TIMEOUT) begin
                fail("key_ready did not rise after the core reset");
                return;
            end
        end
    endtask

    int saved_stream = 0;

    task automatic quiet();
        lookup.stream_mode = STREAM_OFF;
        clk_cycles(2);
        while (lookup.pending > 0) @(negedge clk);
        clk_cycles(3);
    endtask

    task automatic resume();
        lookup.stream_mode = saved_stream;
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic report_reset(input string name, input int point, input int delay, input bit write,
                                input logic [11:0] address, input bit acknowledged);
        string when = point == POINT_AFTER_ACK ? "after" : $sformatf("%0d ns into", delay);
        string kind = write ? "write" : "read";
        string order = acknowledged ? "after" : "before";
        $display("%s %s the %s of %h, %s the acknowledge", name, when, kind, address, order);
    endtask

    bit core_reset_last = 1'b0;

    // The verdict and key_ready checks sample at falling edges of clk. A core
    // reset that would assert at the same instant is moved 1 ps later, so
    // that the sample there is taken before the reset whatever order the
    // simulator runs the two in. No flop of the design is clocked on that
    // edge.
    task automatic core_reset_pulse();
        if (now_ps() % clock_ps == clock_ps / 2) #0.001;
        rst_n = 1'b0;
        clk_cycles(4);
        rst_n = 1'b1;
        core_reset_last = 1'b1;
    endtask

    task automatic core_reset_step(input logic [191:0] step);
        int          flags = step[183:172];
        logic [11:0] address = step[171:160];
        logic [31:0] data = step[159:128];
        logic [31:0] expected_value = step[127:96];
        logic [31:0] mask = step[95:64];
        int          point = step[23:20];
        int          hold = step[19:16];
        int          delay = step[15:0];
        bit          write = (flags & FLAG_WRITE) != 0;
        bit          acked_before;
        bit          timed_out;
        logic [31:0] rdata;

        if (flags & FLAG_NO_ACCESS) begin
            clk_cycles(delay);
            #(period_ns * (0.2 + 0.1 * (seed % 5)));
            core_reset_pulse();
            return;
        end

        @(negedge reg_clk);
        raise_request(write, address, data);
        if (point == POINT_AFTER_REQUEST) begin
            #(delay * 1.0);
        end else begin
            wait_ack(1'b1, timed_out);
            #1;
        end
        acked_before = reg_ack === 1'b1;
        rdata = reg_rdata;
        if (acked_before) scramble_bus();
        report_reset("core reset", point, delay, write, address, acked_before);
        core_reset_pulse();

        if (acked_before) begin
            // The acknowledge and its data hold until the request falls
            repeat (hold) begin
                @(negedge reg_clk);
                if (reg_ack !== 1'b1) fail("reg_ack fell after a core reset, before reg_req fell");
                if (reg_rdata !== rdata) fail("reg_rdata changed after a core reset, before reg_req fell");
            end
        end else begin
            wait_ack(1'b1, timed_out);
            if (timed_out) begin
                fail($sformatf("no reg_ack after a core reset for address %h", address));
            end else if (point == POINT_AFTER_REQUEST && delay <= EARLY_RESET_NS && lookup.clearing) begin
                fail("a request from before the core reset was acknowledged during the table clear");
            end
            rdata = reg_rdata;
            scramble_bus();
        end
        if (!write) check_read(address, rdata, expected_value, mask, (flags & FLAG_ALT) != 0, data);
        @(negedge reg_clk);
        reg_req = 1'b0;
        scramble_bus();
        wait_ack(1'b0, timed_out);
        if (timed_out) fail("reg_ack stayed high after a core reset");
    endtask

    task automatic reg_reset_pulse();
        reg_rst_n = 1'b0;
        reg_reset_active = 1'b1;
        reg_req = 1'b0;
        #1;
        if (reg_ack !== 1'b0) fail("reg_ack is not low in the register-port reset");
        repeat (3) begin
            @(negedge reg_clk);
            if (reg_ack !== 1'b0) fail("reg_ack is not low in the register-port reset");
        end
        reg_rst_n = 1'b1;
        previous_ack = reg_ack;
        reg_reset_active = 1'b0;
        core_reset_last = 1'b0;
    endtask

    // With FLAG_DECOY the master turns the dropped request into a write of
    // other data, to the same or another address, as the reset asserts.
    // Only the request that the core had captured may execute.
    task automatic reg_reset_step(input logic [191:0] step);
        int          flags = step[183:172];
        logic [11:0] address = step[171:160];
        logic [31:0] data = step[159:128];
        logic [31:0] decoy_data = step[127:96];
        logic [11:0] decoy_address = step[75:64];
        int          point = step[23:20];
        int          delay = step[15:0];
        bit          timed_out;

        if (flags & FLAG_NO_ACCESS) begin
            clk_cycles(delay);
            #(period_ns * (0.3 + 0.1 * (seed % 5)));
            reg_reset_pulse();
            return;
        end
        @(negedge reg_clk);
        raise_request((flags & FLAG_WRITE) != 0, address, data);
        if (point == POINT_AFTER_REQUEST) begin
            #(delay * 1.0);
        end else begin
            wait_ack(1'b1, timed_out);
            #1;
        end
        report_reset("register-port reset", point, delay, (flags & FLAG_WRITE) != 0, address, reg_ack === 1'b1);
        if (flags & FLAG_DECOY) begin
            reg_write = 1'b1;
            reg_addr  = decoy_address;
            reg_wdata = decoy_data;
        end
        reg_reset_pulse();
    endtask

    // ------------------------------------------------------------------------
    // Reset release, engine slot phase and test mode
    // ------------------------------------------------------------------------

    localparam logic [11:0] ADDR_ID             = 12'h000;
    localparam logic [11:0] ADDR_PORT_ENABLE_LO = 12'h004;
    localparam logic [11:0] ADDR_STATUS         = 12'h00D;
    localparam logic [31:0] ID_VALUE            = 32'h4950_5347;

    localparam int SYNC_EDGES   = 2;
    localparam int CLEAR_CYCLES = 256;
    localparam int ACK_EDGES    = 100;

    // Each clear ends at a fixed cycle after rst_n rises: the synchronizer's
    // edges, the clear and the key_ready register, with no synchronizer
    // edges in test mode. The engine's slots keep one phase from the end of
    // every clear, because the slot counter starts at reset.
    bit     release_in_test_mode = 1'b0;
    bit     clear_open = 1'b1;
    longint clear_end_cycle = -1;
    int     slot_phase = -1;

    always @(posedge rst_n) begin
        release_in_test_mode = test_mode === 1'b1;
    end

    task automatic check_release();
        longint length;
        longint expected;
        int     phase;
        if (rst_n !== 1'b1) begin
            clear_open = 1'b1;
        end else if (clear_open) begin
            if (key_ready === 1'b1) begin
                length = lookup.cycle - lookup.release_cycle;
                expected = CLEAR_CYCLES + 1 + (release_in_test_mode ? 0 : SYNC_EDGES);
                clear_open = 1'b0;
                clear_end_cycle = lookup.cycle;
                if (length != expected) begin
                    fail($sformatf("key_ready rose %0d cycles after rst_n rose (test_mode %b), expected %0d",
                                   length, release_in_test_mode, expected));
                end
            end
        end else if (key_ready === 1'b0) begin
            phase = int'((lookup.cycle - clear_end_cycle) % 16);
            if (slot_phase < 0) begin
                slot_phase = phase;
            end else if (phase != slot_phase) begin
                fail($sformatf("key_ready is low at phase %0d of the slot after the clear, before at phase %0d",
                               phase, slot_phase));
            end
        end
    endtask

    always @(negedge clk) begin
        check_release();
    end

    // In test mode both resets act at once, so the core clears and the
    // register side answers as in functional mode, only sooner.
    task automatic core_test_mode_phase();
        logic [31:0] rdata;

        quiet();
        @(negedge clk);
        test_mode = 1'b1;
        @(negedge reg_clk);
        access(1'b0, ADDR_ID, 32'd0, rdata, 1'b0);
        check_read(ADDR_ID, rdata, ID_VALUE, '1, 1'b0, 32'd0);

        clk_cycles(3);
        core_reset_pulse();
        wait_clear();
        $display("test mode: table clear took %0d cycles", lookup.clear_length);
        @(negedge reg_clk);
        access(1'b0, ADDR_STATUS, 32'd0, rdata, 1'b0);
        check_read(ADDR_STATUS, rdata, 32'd0, '1, 1'b0, 32'd0);
        @(negedge reg_clk);
        access(1'b0, ADDR_PORT_ENABLE_LO, 32'd0, rdata, 1'b0);
        check_read(ADDR_PORT_ENABLE_LO, rdata, 32'hFFFF_FFFF, '1, 1'b0, 32'd0);

        @(negedge reg_clk);
        reg_reset_pulse();
        access(1'b0, ADDR_ID, 32'd0, rdata, 1'b0);
        check_read(ADDR_ID, rdata, ID_VALUE, '1, 1'b0, 32'd0);

        @(negedge clk);
        test_mode = 1'b0;
        clk_cycles(3);
        core_reset_pulse();
        wait_clear();
        @(negedge reg_clk);
        access(1'b0, ADDR_ID, 32'd0, rdata, 1'b0);
        check_read(ADDR_ID, rdata, ID_VALUE, '1, 1'b0, 32'd0);
        core_reset_last = 1'b0;
    endtask

    int release_trials_met = 0;

    // Both clocks come back to the same phase after their common period, so
    // an access made a whole number of such periods later sees the same
    // edges. A request raised as reg_rst_n is released waits for the reset
    // synchronizer and then the acknowledge synchronizer, so it must be
    // acknowledged as a request of the idle port raised before the fourth
    // edge (the second in test mode).
    task automatic negedges_to_ack(output int count);
        count = 0;
        while (reg_ack !== 1'b1 && count < ACK_EDGES) begin
            @(negedge reg_clk);
            count++;
        end
    endtask

    task automatic finish_read(input logic [11:0] address, input logic [31:0] expected_value);
        bit timed_out;
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no reg_ack for the read of %h after the register-port reset", address));
        end else begin
            check_read(address, reg_rdata, expected_value, '1, 1'b0, 32'd0);
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        scramble_bus();
        wait_ack(1'b0, timed_out);
        if (timed_out) fail($sformatf("reg_ack stayed high after the request of address %h fell", address));
    endtask

    task automatic register_release_trial(input bit test_phase, input int spacing, input int trial);
        longint common_ps = clock_ps / grid_ps * REG_PERIOD_PS;
        longint level_ps = (test_phase ? 2 : 4) * REG_PERIOD_PS + REG_PERIOD_PS / 2;
        longint released_ps;
        longint repeat_ps;
        longint raised_ps;
        int     wait_edges = test_phase ? 1 : 2 * SYNC_EDGES - 1;
        int     after_reset;
        int     idle_port;
        int     expected;

        if (common_ps > 100000000) begin
            fail($sformatf("clk and reg_clk share no period under 100 us (%0.1f ns)", common_ps / 1000.0));
            return;
        end

        // The release is placed so that the request level rises at the
        // trial's phase
        @(negedge reg_clk);
        test_mode = test_phase;
        released_ps = raise_for_phase(now_ps() + (spacing + 3) * REG_PERIOD_PS, trial_phase(trial), level_ps);
        if (released_ps < 0) begin
            fail($sformatf("no falling edge of reg_clk gives release trial %0d its phase", trial));
            released_ps = raise_for_phase(now_ps() + (spacing + 3) * REG_PERIOD_PS, -1);
        end
        while (now_ps() < released_ps - 3 * REG_PERIOD_PS) @(negedge reg_clk);
        reg_reset_pulse();
        if (now_ps() != released_ps) begin
            fail($sformatf("reg_rst_n was released at %0d ps, not at %0d ps", now_ps(), released_ps));
            released_ps = now_ps();
        end
        if ((released_ps + level_ps) % clock_ps == 0) release_trials_met++;
        raise_request(1'b0, ADDR_ID, 32'd0);
        negedges_to_ack(after_reset);
        finish_read(ADDR_ID, ID_VALUE);

        // The repeat starts a whole number of common periods after the
        // release, at the first such instant after the first access has ended
        repeat_ps = released_ps + ((now_ps() - released_ps) / common_ps + 1) * common_ps;
        while (now_ps() < repeat_ps) @(negedge reg_clk);
        if (now_ps() != repeat_ps) begin
            fail($sformatf("reg_clk fell at %0.3f ns, not at the repeat %0.3f ns", now_ps() / 1000.0, repeat_ps / 1000.0));
        end
        repeat (wait_edges) @(negedge reg_clk);
        raised_ps = now_ps();
        raise_request(1'b0, ADDR_ID, 32'd0);
        negedges_to_ack(idle_port);
        expected = ack_falls(raised_ps);
        if (idle_port != expected) begin
            fail($sformatf("a read raised on the idle port at %0d ps had reg_ack at falling edge %0d of reg_clk, the clock periods give %0d",
                           raised_ps, idle_port, expected));
        end
        idle_port += wait_edges;
        finish_read(ADDR_ID, ID_VALUE);

        $display("register release (test_mode %b): reg_ack at edge %0d after the release, %0d for the idle port %0d common periods later, %0d from the clock periods (level %0d ps after a rising edge of clk)",
                 test_phase, after_reset, idle_port, (repeat_ps - released_ps) / common_ps, expected + wait_edges,
                 (released_ps + level_ps) % clock_ps);
        if (after_reset != idle_port) begin
            fail($sformatf("a request raised as reg_rst_n rose (test_mode %b) had reg_ack at edge %0d, expected %0d",
                           test_phase, after_reset, idle_port));
        end
        test_mode = 1'b0;
    endtask

    // A counter read samples the count at edge c + 3, where c is the first
    // edge of clk after the second edge of reg_clk that samples reg_req high.
    // In a stream of denies of the read port, one on every cycle, the read
    // must count exactly the increments up to edge c + 2.
    int counter_reads_met = 0;

    task automatic counter_read_trial(input int port, input int line);
        logic [11:0] address = ADDR_DENY_COUNT + port;
        logic [31:0] rdata;
        longint      first_edge;
        longint      lead_ps = (13 + port % 5) * clock_ps + REG_PERIOD_PS;
        longint      raised_ps;
        int          expected = 0;
        bit          timed_out;

        quiet();
        @(negedge reg_clk);
        access(1'b1, address, 32'd0, rdata, 1'b0);
        lookup.tally[port] = 0;

        // The stream starts early enough for the request to wait for the
        // falling edge of reg_clk that gives the read its phase
        raised_ps = raise_for_phase(now_ps() + lead_ps, trial_phase(port));
        if (raised_ps < 0) begin
            fail($sformatf("no falling edge of reg_clk gives the read of counter %0d its phase", port));
            raised_ps = raise_for_phase(now_ps() + lead_ps, -1);
        end
        wait_until_ps(raised_ps - lead_ps);
        lookup.block_start = line;
        lookup.block_count = 1;
        lookup.record_count = 0;
        lookup.record_port = port;
        lookup.stream_mode = STREAM_FULL;
        clk_cycles(12 + port % 5);

        while (now_ps() < raised_ps) @(negedge reg_clk);
        if (now_ps() != raised_ps) begin
            fail($sformatf("the read of counter %0d was raised at %0d ps, not at %0d ps", port, now_ps(), raised_ps));
            raised_ps = now_ps();
        end
        raise_request(1'b0, address, 32'd0);
        first_edge = clk_edges_by(raised_ps + 3 * REG_PERIOD_PS / 2) + 1;
        if ((raised_ps + 3 * REG_PERIOD_PS / 2) % clock_ps == 0) counter_reads_met++;
        wait_ack(1'b1, timed_out);
        if (timed_out) begin
            fail($sformatf("no reg_ack for the read of counter %0d in its stream", port));
            reg_req = 1'b0;
            return;
        end
        if (now_ps() != raised_ps + ack_falls(raised_ps) * REG_PERIOD_PS) begin
            fail($sformatf("the read of counter %0d had reg_ack at falling edge %0d of reg_clk, the clock periods give %0d",
                           port, (now_ps() - raised_ps) / REG_PERIOD_PS, ack_falls(raised_ps)));
        end
        rdata = reg_rdata;
        scramble_bus();
        @(negedge reg_clk);
        reg_req = 1'b0;
        wait_ack(1'b0, timed_out);
        if (timed_out) fail($sformatf("reg_ack stayed high after the read of counter %0d fell", port));
        clk_cycles(8);
        quiet();
        lookup.record_port = -1;

        for (int index = 0; index < lookup.record_count; index++) begin
            if (lookup.record_cycles[index] + 1 <= first_edge + 2) expected++;
        end
        if (rdata !== expected) begin
            fail($sformatf("counter %0d read in a stream of its denies gave %0d, expected the %0d up to edge c + 2",
                           port, rdata, expected));
        end
    endtask

    task automatic counter_read_phase();
        int first_line = lookup.block_start;
        bit complete = lookup.block_count == PORTS;

        for (int port = 0; port < PORTS && complete; port++) begin
            if (lookup.keys[first_line + port][160 + 97 -: 6] != port) complete = 1'b0;
        end
        if (!complete) begin
            fail("the last key block does not hold one key of each port in order");
            return;
        end
        for (int port = 0; port < PORTS; port++) begin
            counter_read_trial(port, first_line + port);
        end
        lookup.block_start = first_line;
        lookup.block_count = PORTS;
        $display("counter reads in a stream of denies: %0d ports, %0d with R + 1 on a rising edge of clk",
                 PORTS, counter_reads_met);
        if (reg_residue_ps == 0 && counter_reads_met == 0) begin
            fail("no counter read had R + 1 on a rising edge of clk, although the run's offset allows it");
        end
    endtask

    task automatic register_port_phase();
        quiet();
        for (int trial = 0; trial < 6; trial++) begin
            register_release_trial(trial >= 4, 1 + 7 * trial, trial % 4);
        end
        if (reg_residue_ps == 0 && release_trials_met == 0) begin
            fail("no release trial had its request level rise on a rising edge of clk, although the run's offset allows it");
        end
        counter_read_phase();
    endtask

    // ------------------------------------------------------------------------
    // Deny counter cleared while its port denies on every cycle
    // ------------------------------------------------------------------------

    // Keys of the port stream at full rate, so the clear necessarily lands
    // in the cycle of an increment. The edge at which a write lands is not
    // visible at the ports, so the count must fit some edge between the
    // request and the acknowledge, with at least the colliding increment.
    task automatic collide_step(input logic [191:0] step);
        int          port = step[23:0];
        logic [11:0] address = ADDR_DENY_COUNT + port;
        logic [31:0] rdata;
        longint      first_edge;
        longint      last_edge;
        longint      stream_from;
        longint      stream_to;
        longint      landing = -1;
        int          most = 0;
        int          least = 0;
        bit          timed_out;

        quiet();
        @(negedge reg_clk);
        access(1'b1, address, 32'd0, rdata, 1'b0);
        lookup.record_count = 0;
        lookup.record_port = port;
        lookup.stream_mode = STREAM_FULL;
        clk_cycles(24 + int'(random_word() % 16));
        @(negedge reg_clk);
        raise_request(1'b1, address, 32'hFFFF_FFFF);
        // An edge of clk at the same instant as R or as the falling edge that
        // sees reg_ack counts outside the bounds of the landing edge, and
        // inside the span over which denies must arrive on every cycle
        @(posedge reg_clk);
        first_edge = clk_edges_by(now_ps()) + 1;
        stream_from = clk_edges_before(now_ps()) + 1;
        wait_ack(1'b1, timed_out);
        if (timed_out) fail($sformatf("no reg_ack for the clear of counter %0d", port));
        last_edge = clk_edges_before(now_ps());
        stream_to = clk_edges_by(now_ps());
        @(negedge reg_clk);
        reg_req = 1'b0;
        wait_ack(1'b0, timed_out);
        clk_cycles(24);
        lookup.stream_mode = STREAM_OFF;
        clk_cycles(12);
        lookup.record_port = -1;
        @(negedge reg_clk);
        access(1'b0, address, 32'd0, rdata, 1'b0);

        for (int index = 0; index < lookup.record_count; index++) begin
            longint edge_of_increment = lookup.record_cycles[index] + 1;
            if (edge_of_increment >= first_edge) most++;
            if (edge_of_increment > last_edge) least++;
            if (index > 0 && edge_of_increment > stream_from && edge_of_increment <= stream_to + 1 &&
                lookup.record_cycles[index] != lookup.record_cycles[index - 1] + 1) begin
                fail($sformatf("denies of port %0d did not arrive on every cycle around the clear", port));
            end
            if (int'(rdata) == lookup.record_count - index) landing = edge_of_increment;
        end
        if (rdata < 1 || int'(rdata) < least || int'(rdata) > most) begin
            fail($sformatf("counter %0d cleared during a stream of denies holds %0d, expected %0d to %0d",
                           port, rdata, least < 1 ? 1 : least, most));
        end else begin
            $display("collide: counter %0d holds %0d of %0d denies, so the clear landed %0d edges after the request",
                     port, rdata, lookup.record_count, landing - first_edge);
        end
        lookup.tally[port] = rdata;
    endtask

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    logic [191:0] steps [0:MAX_STEPS-1];
    int step_count;
    int key_count;
    int stash_depth;

    function automatic bit group_uses_engine(int first);
        for (int index = first; index < MAX_STEPS; index++) begin
            logic [191:0] step = steps[index];
            int flags = step[183:172];
            if ((step[191:184] == OP_WRITE || step[191:184] == OP_CORE_RESET || step[191:184] == OP_REG_RESET) &&
                step[171:160] == ADDR_COMMAND && (step[191:184] == OP_WRITE || (flags & FLAG_WRITE))) begin
                return 1'b1;
            end
            if (flags & FLAG_END) return 1'b0;
        end
        return 1'b0;
    endfunction

    task automatic run_step(input logic [191:0] step);
        logic [7:0]  op = step[191:184];
        int          flags = step[183:172];
        logic [11:0] address = step[171:160];
        logic [31:0] data = step[159:128];
        logic [31:0] expected_value = step[127:96];
        logic [31:0] mask = step[95:64];
        int          first_key = step[63:40];
        int          keys_in_block = step[39:24];
        int          argument = step[23:0];
        logic [31:0] rdata;
        bit          special = op == OP_BURST || op == OP_COLLIDE || op == OP_CHECK_TALLY;

        if ((flags & FLAG_START) && keys_in_block > 0) begin
            lookup.block_start = first_key;
            lookup.block_count = keys_in_block;
        end
        if ((flags & FLAG_START) && !special && !(flags & FLAG_QUIET)) begin
            lookup.engine_window = group_uses_engine(step_index);
            lookup.window = CLASS_PRE;
            clk_cycles(8 + int'(random_word() % 8));
            lookup.window = CLASS_DURING;
            clk_cycles(8);
        end

        case (op)
            OP_WRITE, OP_READ: begin
                bit measure = test_name == "workload" && op == OP_WRITE && address == ADDR_COMMAND;
                if (flags & FLAG_QUIET) quiet();
                if (!(flags & FLAG_IMMEDIATE) || core_reset_last) @(negedge reg_clk);
                core_reset_last = 1'b0;
                access(op == OP_WRITE, address, data, rdata, measure);
                if (op == OP_READ) check_read(address, rdata, expected_value, mask, (flags & FLAG_ALT) != 0, data);
                if (op == OP_WRITE && address >= ADDR_DENY_COUNT && address < ADDR_DENY_COUNT + PORTS) begin
                    lookup.tally[address - ADDR_DENY_COUNT] = 0;
                end
                if (flags & FLAG_QUIET) resume();
            end
            OP_IDLE: clk_cycles(argument);
            OP_CORE_RESET: core_reset_step(step);
            OP_REG_RESET: reg_reset_step(step);
            OP_STREAM: begin
                saved_stream = argument;
                lookup.stream_mode = argument;
            end
            OP_BURST: begin
                quiet();
                lookup.window = CLASS_PRE;
                lookup.burst_left = keys_in_block;
                lookup.stream_mode = STREAM_BURST;
                while (lookup.burst_left > 0) @(negedge clk);
                quiet();
                resume();
            end
            OP_COLLIDE: begin
                collide_step(step);
                resume();
            end
            OP_CHECK_TALLY: begin
                quiet();
                for (int port = 0; port < PORTS; port++) begin
                    @(negedge reg_clk);
                    access(1'b0, ADDR_DENY_COUNT + port, 32'd0, rdata, 1'b0);
                    if (rdata !== lookup.tally[port]) begin
                        fail($sformatf("deny counter %0d reads %0d, the checked deny verdicts give %0d",
                                       port, rdata, lookup.tally[port]));
                    end
                end
                resume();
            end
            default: fail($sformatf("unknown step operation %h", op));
        endcase

        if (flags & FLAG_END) begin
            wait_clear();
            lookup.window = CLASS_POST;
            lookup.engine_window = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] params;
        string folder;

        lookup.random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
        random_state = random_state ^ (seed * 32'h0001_0003);

        // Both resets from the start. Each is released for two edges and
        // asserted again, so that the synchronized resets also fall in a
        // simulator that starts every flop at zero. Registers behind a
        // closed clock gate would otherwise never take their reset value.
        #1;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        clk_cycles(6);
        fork
            begin
                rst_n = 1'b1;
                repeat (2) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b0;
            end
            begin
                @(negedge reg_clk);
                reg_rst_n = 1'b1;
                repeat (2) @(posedge reg_clk);
                @(negedge reg_clk);
                reg_rst_n = 1'b0;
            end
        join
        clk_cycles(6);
        lookup.started = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        previous_ack = reg_ack;
        wait_clear();
        $display("table clear took %0d cycles", lookup.clear_length);

        @(negedge reg_clk);
        access(1'b0, ADDR_PARAMS, 32'd0, params, 1'b0);
        stash_depth = params[4:0];
        folder = $sformatf("tests/cases/depth%0d", stash_depth);
        for (int index = 0; index < MAX_STEPS; index++) steps[index] = '0;
        $readmemh({folder, "/", test_name, ".steps.hex"}, steps);
        lookup.key_file = {folder, "/", test_name, ".keys.hex"};
        wait (lookup.keys_loaded);
        step_count = steps[0][159:128];
        key_count = steps[0][127:96];
        if (steps[0][191:184] !== OP_HEADER || steps[0][23:0] !== stash_depth || step_count < 2 ||
            steps[step_count - 1][191:184] !== OP_END) begin
            fail($sformatf("no case files for test %s at STASH_DEPTH %0d in %s", test_name, stash_depth, folder));
            step_count = 0;
        end else begin
            $display("test %s seed %0d: %0d steps, %0d keys, STASH_DEPTH %0d, clk %0.3f ns",
                     test_name, seed, step_count - 2, key_count, stash_depth, clock_ps / 1000.0);
            $display("reg_clk rises at %0d ps and every 20 ns, %0d ps after a rising edge of clk on a grid of %0d ps",
                     reg_rise_ps, reg_residue_ps, grid_ps);
        end

        for (step_index = 1; step_index < step_count - 1; step_index++) begin
            lookup.step_note = step_index;
            run_step(steps[step_index]);
            if (errors + lookup.errors > 200) begin
                $display("stopping after %0d failed checks", errors + lookup.errors);
                break;
            end
        end

        if (test_name == "core_reset") core_test_mode_phase();
        if (test_name == "reg_reset") register_port_phase();

        // Drain and report
        lookup.stream_mode = STREAM_OFF;
        clk_cycles(16);
        $display("%0d accesses, %0d keys accepted, %0d verdicts checked, %0d cycles",
                 accesses, lookup.accepted, lookup.verdicts, lookup.cycle);
        $display("FIGURE latency_cycles %0d", lookup.latency_max);
        if (test_name == "workload") begin
            if (lookup.frame_count == 0) begin
                fail("no whole 16-cycle frame was measured while the engine moved entries");
            end else begin
                $display("FIGURE lookups_per_16_cycles %0.2f",
                         real'(lookup.frame_accepts) / real'(lookup.frame_count));
                $display("measured over %0d frames", lookup.frame_count);
            end
        end
        if (lookup.verdicts == 0) fail("no verdict was checked");
        if (errors + lookup.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d failed checks", errors + lookup.errors);
        end
        $finish;
    end

endmodule
