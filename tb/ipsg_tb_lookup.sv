// ============================================================================
// ipsg_tb_lookup.sv : key driver and verdict checker
// ============================================================================

`timescale 1ns / 1ps

module ipsg_tb_lookup #(
    parameter int MAX_KEYS = 16384
) (
    input  logic         clk,
    input  logic         rst_n,
    output logic         key_valid,
    input  logic         key_ready,
    output logic [111:0] key_data,
    input  logic         verdict_valid,
    input  logic [23:0]  verdict_data
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int CLASS_PRE    = 0;
    localparam int CLASS_DURING = 1;
    localparam int CLASS_POST   = 2;

    localparam int STREAM_OFF   = 0;
    localparam int STREAM_FULL  = 1;
    localparam int STREAM_GAPS  = 2;
    localparam int STREAM_BURST = 3;

    localparam int PORTS         = 52;
    localparam int LATENCY       = 5;
    localparam int CLEAR_CYCLES  = 256;
    localparam int QUEUE_SIZE    = 64;
    localparam int RING_SIZE     = 8192;
    localparam int RECORD_SIZE   = 2048;
    localparam int REPORT_LIMIT  = 40;

    // ------------------------------------------------------------------------
    // Controls written by the sequencer
    // ------------------------------------------------------------------------

    logic [271:0] keys [0:MAX_KEYS-1];

    int          block_start   = 0;
    int          block_count   = 0;
    int          stream_mode   = STREAM_OFF;
    int          window        = CLASS_POST;
    bit          engine_window = 1'b0;
    bit          measure_open  = 1'b0;
    int          burst_left    = 0;
    bit          started       = 1'b0;
    bit          anchor_armed  = 1'b0;
    int          step_note     = 0;
    int          record_port   = -1;
    int unsigned random_state  = 32'h1234_5678;

    // ------------------------------------------------------------------------
    // State read by the sequencer
    // ------------------------------------------------------------------------

    longint      cycle          = 0;
    longint      anchor_cycle   = 0;
    int          pending        = 0;
    bit          holding        = 1'b0;
    int          errors         = 0;
    int          latency_max    = 0;
    int          verdicts       = 0;
    int          accepted       = 0;
    bit          in_reset       = 1'b0;
    bit          clearing       = 1'b0;
    longint      release_cycle  = 0;
    longint      clear_length   = 0;
    int unsigned tally [0:PORTS-1];
    longint      record_cycles [0:RECORD_SIZE-1];
    int          record_count   = 0;
    longint      frame_count    = 0;
    longint      frame_accepts  = 0;

    // Expected verdicts in acceptance order
    int          queue_line   [0:QUEUE_SIZE-1];
    logic [13:0] queue_tag    [0:QUEUE_SIZE-1];
    longint      queue_cycle  [0:QUEUE_SIZE-1];
    int          queue_class  [0:QUEUE_SIZE-1];
    int          queue_head   = 0;
    int          queue_tail   = 0;

    int          position     = 0;
    int          held_line    = 0;
    int          last_start   = -1;
    int          last_count   = -1;
    logic [13:0] next_tag     = 14'd0;
    logic [15:0] ready_history = 16'hFFFF;
    int          history_fill = 0;
    bit          ring_accept  [0:RING_SIZE-1];
    bit          ring_offer   [0:RING_SIZE-1];
    longint      measure_from = 0;
    bit          measure_seen = 1'b0;

    string       key_file     = "";
    bit          keys_loaded  = 1'b0;

    initial begin
        wait (key_file != "");
        $readmemh(key_file, keys);
        keys_loaded = 1'b1;
    end

    initial begin
        key_valid = 1'b0;
        key_data  = '0;
        for (int port = 0; port < PORTS; port++) begin
            tally[port] = 0;
        end
        for (int index = 0; index < RING_SIZE; index++) begin
            ring_accept[index] = 1'b0;
            ring_offer[index]  = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic string verdict_text(logic [23:0] verdict);
        return $sformatf("permit %b hit %b parity %b source %0d priority %0d tag %0d",
                         verdict[0], verdict[1], verdict[2], verdict[5:3], verdict[9:6], verdict[23:10]);
    endfunction

    function automatic string options_text(logic [271:0] line, int expectation);
        string text = "";
        for (int slot = 0; slot < 8; slot++) begin
            logic [19:0] option = line[159 - 20 * slot -: 20];
            if (!option[0]) continue;
            if (expectation == CLASS_PRE && !option[17]) continue;
            if (expectation == CLASS_POST && !option[16]) continue;
            text = {text, $sformatf(" {permit %b hit %b parity %b sources %b priority %0d}",
                                    option[1], option[2], option[3], option[15:8], option[7:4])};
        end
        return text;
    endfunction

    function automatic bit allowed(logic [271:0] line, int expectation, logic [23:0] verdict);
        for (int slot = 0; slot < 8; slot++) begin
            logic [19:0] option = line[159 - 20 * slot -: 20];
            if (!option[0]) continue;
            if (expectation == CLASS_PRE && !option[17]) continue;
            if (expectation == CLASS_POST && !option[16]) continue;
            if (verdict[0] === option[1] && verdict[1] === option[2] && verdict[2] === option[3] &&
                verdict[9:6] === option[7:4] && option[8 + verdict[5:3]] === 1'b1) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit content_allowed(logic [271:0] line, int expectation, logic [23:0] verdict);
        for (int slot = 0; slot < 8; slot++) begin
            logic [19:0] option = line[159 - 20 * slot -: 20];
            if (!option[0]) continue;
            if (expectation == CLASS_PRE && !option[17]) continue;
            if (expectation == CLASS_POST && !option[16]) continue;
            if (verdict[0] === option[1] && verdict[1] === option[2] && verdict[2] === option[3] &&
                verdict[9:6] === option[7:4]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // A command changes what a key finds at most once, so a key whose
    // verdict has taken its content from after the command must not go
    // back to the content from before it. Its source may move back and
    // forth with an entry in a chain of moves.
    bit advanced [0:MAX_KEYS-1];
    int advanced_start = -1;

    task automatic check_order(int line_index, logic [23:0] verdict);
        bit earlier = content_allowed(keys[line_index], CLASS_PRE, verdict);
        bit later   = content_allowed(keys[line_index], CLASS_POST, verdict);
        if (advanced_start != block_start) begin
            for (int index = 0; index < block_count; index++) advanced[block_start + index] = 1'b0;
            advanced_start = block_start;
        end
        if (later && !earlier) advanced[line_index] = 1'b1;
        if (earlier && !later && advanced[line_index]) begin
            fail($sformatf("key line %0d went back to its verdict from before the command: %s",
                           line_index, verdict_text(verdict)));
        end
    endtask

    task automatic fail(string text);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("CHECK FAIL cycle %0d (%0t) step %0d: %s", cycle, $time, step_note, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Cycle count and the request anchor
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (anchor_armed) begin
            anchor_cycle = cycle;
            anchor_armed = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Core reset: lookups in the pipeline give no verdict
    // ------------------------------------------------------------------------

    always @(negedge rst_n) begin
        if (started) begin
            queue_head     = queue_tail;
            pending        = 0;
            holding        = 1'b0;
            advanced_start = -1;
            for (int port = 0; port < PORTS; port++) begin
                tally[port] = 0;
            end
        end
        in_reset      = 1'b1;
        clearing      = 1'b1;
        history_fill  = 0;
    end

    always @(posedge rst_n) begin
        in_reset      = 1'b0;
        release_cycle = cycle;
    end

    // ------------------------------------------------------------------------
    // Per-cycle work, between the clock edges
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        check_verdict();
        check_ready();
        drive_key();
        measure();
    end

    task automatic check_verdict();
        if (!started) return;
        if (in_reset) begin
            if (verdict_valid !== 1'b0) fail("verdict_valid is not low during the core reset");
            return;
        end
        if (verdict_valid === 1'b1) begin
            if (pending == 0) begin
                fail($sformatf("verdict without a key: %s", verdict_text(verdict_data)));
            end else begin
                int          line_index = queue_line[queue_head];
                int          expectation = queue_class[queue_head];
                logic [13:0] tag = queue_tag[queue_head];
                longint      latency = cycle - queue_cycle[queue_head];
                logic [5:0]  port = keys[line_index][160 + 97 -: 6];
                queue_head = (queue_head + 1) % QUEUE_SIZE;
                pending--;
                verdicts++;
                if (latency > latency_max) latency_max = int'(latency);
                if (latency != LATENCY) begin
                    fail($sformatf("latency of key tag %0d is %0d cycles, expected %0d", tag, latency, LATENCY));
                end
                if (verdict_data[23:10] !== tag) begin
                    fail($sformatf("verdict tag %0d, expected %0d", verdict_data[23:10], tag));
                end else if (!allowed(keys[line_index], expectation, verdict_data)) begin
                    fail($sformatf("key line %0d (%s, port %0d ipv4 %h) got %s, expected one of%s",
                                   line_index, expectation == CLASS_PRE ? "before" :
                                   expectation == CLASS_POST ? "after" : "during", port,
                                   keys[line_index][160 + 31 -: 32], verdict_text(verdict_data),
                                   options_text(keys[line_index], expectation)));
                end else if (expectation == CLASS_DURING && line_index >= block_start &&
                             line_index < block_start + block_count) begin
                    check_order(line_index, verdict_data);
                end
                if (verdict_data[0] === 1'b0 && port < PORTS) tally[port]++;
                if (int'(port) == record_port && record_count < RECORD_SIZE) begin
                    record_cycles[record_count] = cycle;
                    record_count++;
                end
            end
        end else if (verdict_valid !== 1'b0) begin
            fail("verdict_valid is unknown");
        end
        if (pending > 0 && cycle - queue_cycle[queue_head] > LATENCY + 2) begin
            fail($sformatf("no verdict for key tag %0d accepted at cycle %0d", queue_tag[queue_head],
                           queue_cycle[queue_head]));
            queue_head = (queue_head + 1) % QUEUE_SIZE;
            pending--;
        end
    endtask

    task automatic check_ready();
        int count;
        if (!started) return;
        if (in_reset || clearing) begin
            if (key_ready === 1'b1 && !in_reset) begin
                clearing     = 1'b0;
                clear_length = cycle - release_cycle;
                if (clear_length < CLEAR_CYCLES) begin
                    fail($sformatf("key_ready rose %0d cycles after the core reset, before the table clear",
                                   clear_length));
                end
            end else if (key_ready !== 1'b0) begin
                fail("key_ready is not low during the core reset or the table clear");
            end
            if (in_reset || clearing) return;
        end
        if (key_ready !== 1'b1 && !engine_window) begin
            fail($sformatf("key_ready is %b while the engine has no command", key_ready));
        end
        ready_history = {ready_history[14:0], key_ready === 1'b1};
        if (history_fill < 16) history_fill++;
        count = $countones(ready_history);
        if (history_fill == 16 && count < 15) begin
            fail($sformatf("only %0d keys could be accepted in 16 cycles", count));
        end
    endtask

    task automatic drive_key();
        bit offer = 1'b0;
        if (block_start != last_start || block_count != last_count) begin
            last_start = block_start;
            last_count = block_count;
            position   = 0;
        end
        if (started && !in_reset && block_count > 0) begin
            case (stream_mode)
                STREAM_FULL:  offer = 1'b1;
                STREAM_GAPS:  offer = holding || (next_random() % 4 != 0);
                STREAM_BURST: offer = burst_left > 0;
                default:      offer = 1'b0;
            endcase
        end
        if (!offer) begin
            holding   = 1'b0;
            key_valid = 1'b0;
            ring_offer[(cycle + 1) % RING_SIZE]  = 1'b0;
            ring_accept[(cycle + 1) % RING_SIZE] = 1'b0;
            return;
        end
        if (!holding) begin
            held_line = block_start + position;
            position  = (position + 1) % block_count;
            holding   = 1'b1;
        end
        key_valid = 1'b1;
        key_data  = {next_tag, keys[held_line][160 + 97:160]};
        ring_offer[(cycle + 1) % RING_SIZE]  = 1'b1;
        ring_accept[(cycle + 1) % RING_SIZE] = key_ready === 1'b1;
        if (key_ready === 1'b1 && !clearing) begin
            if (pending >= QUEUE_SIZE) begin
                fail("more keys outstanding than the queue holds");
            end else begin
                queue_line[queue_tail]  = held_line;
                queue_tag[queue_tail]   = next_tag;
                queue_cycle[queue_tail] = cycle + 1;
                queue_class[queue_tail] = window;
                queue_tail = (queue_tail + 1) % QUEUE_SIZE;
                pending++;
            end
            accepted++;
            next_tag = next_tag + 14'd1;
            holding  = 1'b0;
            if (stream_mode == STREAM_BURST) burst_left--;
        end
    endtask

    // ------------------------------------------------------------------------
    // Lookups per 16 cycles while the engine moves entries
    // ------------------------------------------------------------------------

    // Frames skip the first 32 and the last 16 cycles of a command so that
    // only cycles in which the engine holds its slot are counted.
    task automatic measure();
        if (measure_open && !measure_seen) begin
            measure_seen = 1'b1;
            measure_from = cycle;
        end else if (!measure_open && measure_seen) begin
            longint first = measure_from + 32;
            longint last  = cycle - 16;
            measure_seen = 1'b0;
            if (last - first > RING_SIZE - 64) first = last - (RING_SIZE - 64);
            for (longint frame = first; frame + 16 <= last; frame += 16) begin
                int offers  = 0;
                int accepts = 0;
                for (longint at = frame; at < frame + 16; at++) begin
                    offers  += ring_offer[at % RING_SIZE];
                    accepts += ring_accept[at % RING_SIZE];
                end
                if (offers == 16) begin
                    frame_count++;
                    frame_accepts += accepts;
                end
            end
        end
    endtask

endmodule
