// ============================================================================
// ipsg_engine.sv : update engine with one-cycle decision
// ============================================================================

module ipsg_engine
    import ipsg_pkg::*;
#(
    parameter  int STASH_DEPTH = 11,
    localparam int INDEX_WIDTH = $clog2(STASH_DEPTH + 1)
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // Command from the register unit
    input  logic                   cmd_start,
    input  logic [3:0]             cmd_opcode,
    input  logic [1:0]             cmd_way,
    input  logic [7:0]             cmd_bucket,
    input  logic [127:0]           cmd_entry,
    input  logic                   cmd_operands_ok,
    output logic                   cmd_done,
    output logic [3:0]             cmd_result,
    output logic [3:0]             cmd_moves,
    output logic [127:0]           read_entry,
    output logic                   parity_seen,
    output logic                   core_ready,

    // Slot towards the key stage and the ways
    output logic                   key_hold,
    output logic                   engine_drive,
    output logic [7:0]             engine_address_a,
    output logic [7:0]             engine_address_b,
    output logic [3:0]             engine_enable,
    output logic [3:0]             engine_write,
    output probe_t                 engine_probe,
    output logic [127:0]           write_data,

    // Ways in the decision cycle
    input  logic [3:0][127:0]      way_entry,
    input  logic [3:0]             way_bad,
    input  logic [3:0]             way_free,
    input  logic [3:0]             way_equal,

    // Stash and in-flight register
    input  logic [STASH_DEPTH-1:0] stash_valid,
    input  logic [STASH_DEPTH-1:0] stash_equal,
    input  logic [127:0]           stash_selected,
    input  logic [127:0]           in_flight_entry,
    input  logic                   in_flight_valid,
    output logic [STASH_DEPTH-1:0] stash_select,
    output logic [STASH_DEPTH-1:0] stash_write,
    output logic [STASH_DEPTH-1:0] stash_clear,
    output logic                   in_flight_load,
    output logic                   in_flight_clear,
    output logic [127:0]           captured_entry
);

    typedef enum logic [2:0] {
        STEP_IDLE,
        STEP_SLOT,
        STEP_DRAIN_FIND,
        STEP_DRAIN_LOAD,
        STEP_READ_STASH
    } step_t;

    // What the decision after the slot does
    typedef enum logic [2:0] {
        AFTER_FINISH,
        AFTER_SEARCH_INSERT,
        AFTER_SEARCH_DELETE,
        AFTER_MOVE,
        AFTER_DRAIN_READ,
        AFTER_DRAIN_NEXT,
        AFTER_READ_WAY
    } after_t;

    // ------------------------------------------------------------------------
    // One-hot helpers
    // ------------------------------------------------------------------------

    function automatic logic [3:0] lowest_way(input logic [3:0] ways);
        logic [3:0] first;
        first = '0;
        for (int way = 3; way >= 0; way--) begin
            if (ways[way]) begin
                first = '0;
                first[way] = 1'b1;
            end
        end
        return first;
    endfunction

    function automatic logic [STASH_DEPTH-1:0] lowest_entry(input logic [STASH_DEPTH-1:0] entries);
        logic [STASH_DEPTH-1:0] first;
        first = '0;
        for (int index = STASH_DEPTH - 1; index >= 0; index--) begin
            if (entries[index]) begin
                first = '0;
                first[index] = 1'b1;
            end
        end
        return first;
    endfunction

    function automatic logic [INDEX_WIDTH-1:0] entry_index(input logic [STASH_DEPTH-1:0] one_hot);
        logic [INDEX_WIDTH-1:0] index;
        index = '0;
        for (int entry = 0; entry < STASH_DEPTH; entry++) begin
            if (one_hot[entry]) begin
                index = index | INDEX_WIDTH'(entry);
            end
        end
        return index;
    endfunction

    // Valid stash entries at or after the drain index
    function automatic logic [STASH_DEPTH-1:0] drain_entries(input logic [STASH_DEPTH-1:0] valid, input logic [INDEX_WIDTH-1:0] first);
        logic [STASH_DEPTH-1:0] entries;
        for (int index = 0; index < STASH_DEPTH; index++) begin
            entries[index] = valid[index] && (INDEX_WIDTH'(index) >= first);
        end
        return entries;
    endfunction

    // First candidate at or after the pointer, counting up and wrapping. Each
    // way is one AND-OR over the decoded pointer, so the late candidate bits
    // pass few gates.
    function automatic logic [3:0] pick_victim(input logic [3:0] candidates, input logic [3:0] start);
        logic [3:0] victim;
        logic       reached;
        for (int way = 0; way < 4; way++) begin
            victim[way] = 1'b0;
            for (int distance = 0; distance < 4; distance++) begin
                reached = start[(way + 4 - distance) % 4];
                for (int between = 1; between <= distance; between++) begin
                    reached = reached && !candidates[(way + 4 - between) % 4];
                end
                victim[way] = victim[way] || reached;
            end
            victim[way] = victim[way] && candidates[way];
        end
        return victim;
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic [3:0]             slot_count;
    logic                   clearing;
    logic [7:0]             clear_bucket;
    step_t                  step;
    after_t                 after;
    logic                   claimed;
    logic [1:0]             pointer;
    logic [4:0]             count;
    logic [3:0]             result;
    logic [INDEX_WIDTH-1:0] drain_index;

    // Plan of the next slot
    logic [7:0]             slot_address_a;
    logic [7:0]             slot_address_b;
    logic [3:0]             slot_enable;
    logic [3:0]             slot_write;
    logic [STASH_DEPTH-1:0] slot_stash_write;
    logic [STASH_DEPTH-1:0] slot_stash_clear;
    logic                   slot_in_flight_load;
    logic                   slot_in_flight_clear;

    // ------------------------------------------------------------------------
    // Slot timing
    // ------------------------------------------------------------------------

    logic claim;
    logic macro_edge;
    logic decide;

    assign claim      = !clearing && (step == STEP_SLOT) && (slot_count == PHASE_CLAIM);
    assign macro_edge = claimed && (slot_count == PHASE_MACRO);
    assign decide     = claimed && (slot_count == PHASE_DECIDE);

    assign key_hold     = clearing || claim;
    assign engine_drive = clearing || (claimed && (slot_count == PHASE_ADDRESS));
    assign core_ready   = !clearing;

    // Table clear writes every way at one bucket a cycle
    assign engine_address_a = clearing ? clear_bucket : slot_address_a;
    assign engine_address_b = clearing ? clear_bucket : slot_address_b;
    assign engine_enable    = clearing ? 4'b1111 : slot_enable;
    assign engine_write     = clearing ? 4'b1111 : slot_write;

    // Stash and in-flight updates at the macro edge of the slot
    assign stash_write     = macro_edge ? slot_stash_write : '0;
    assign stash_clear     = macro_edge ? slot_stash_clear : '0;
    assign in_flight_load  = macro_edge && slot_in_flight_load;
    assign in_flight_clear = macro_edge && slot_in_flight_clear;

    assign read_entry = captured_entry;

    // ------------------------------------------------------------------------
    // Operand
    // ------------------------------------------------------------------------

    logic [127:0] operand;
    logic         operand_refused;
    logic [7:0]   operand_hash0;
    logic [7:0]   operand_hash1;
    logic [3:0]   command_way;

    // Canonical operand (the register unit holds cmd_entry during a command)
    assign operand      = canonical_entry(cmd_entry);
    assign engine_probe = entry_probe(operand);

    assign operand_refused = (cmd_entry[W0_PORT_LSB +: 6] >= 6'(PORT_COUNT))
                           || (cmd_entry[W0_PREFIX_LSB +: 4] > 4'd8);

    // Masking below the prefix never touches ipv4[31:8], so the raw operand hashes alike
    assign operand_hash0 = entry_hash0(cmd_entry);
    assign operand_hash1 = entry_hash1(cmd_entry);

    assign command_way = 4'b0001 << cmd_way;

    // ------------------------------------------------------------------------
    // Decision inputs
    // ------------------------------------------------------------------------

    logic [3:0]             read_ways;
    logic [3:0]             free_ways;
    logic [3:0]             equal_ways;
    logic [3:0]             candidates;
    logic [3:0]             first_free;
    logic [3:0]             first_equal;
    logic [3:0]             victim;
    logic [3:0]             capture_ways;
    logic [127:0]           victim_entry;
    logic [STASH_DEPTH-1:0] free_entries;
    logic [STASH_DEPTH-1:0] first_free_entry;
    logic [STASH_DEPTH-1:0] first_equal_entry;
    logic [3:0][7:0]        alternate_bucket;

    // Only the ways read in this slot hold the engine's data. Free and equal
    // ways are taken from the candidates, so they are never bad.
    assign read_ways  = slot_enable & ~slot_write;
    assign candidates = read_ways & ~way_bad;
    assign free_ways  = candidates & way_free;
    assign equal_ways = candidates & way_equal;

    assign first_free  = lowest_way(free_ways);
    assign first_equal = lowest_way(equal_ways);
    assign victim      = pick_victim(candidates, 4'b0001 << pointer);

    assign free_entries      = ~stash_valid;
    assign first_free_entry  = lowest_entry(free_entries);
    assign first_equal_entry = lowest_entry(stash_equal);

    // A read-back uses the victim multiplexer
    assign capture_ways = (after == AFTER_READ_WAY) ? read_ways : victim;

    always_comb begin
        victim_entry = '0;
        for (int way = 0; way < 4; way++) begin
            if (capture_ways[way]) begin
                victim_entry = victim_entry | way_entry[way];
            end
        end
    end

    // Alternate bucket of every way's entry, ahead of the victim pick
    always_comb begin
        for (int way = 0; way < 4; way++) begin
            alternate_bucket[way] = (way < 2) ? entry_hash1(way_entry[way]) : entry_hash0(way_entry[way]);
        end
    end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    // The outcomes exclude each other. The parity results arrive late, so
    // each outcome is the AND of early terms from registers with a few of
    // any_equal, any_free and any_candidate.
    logic any_equal;
    logic any_stash_equal;
    logic any_free;
    logic any_free_entry;
    logic any_candidate;
    logic moves_left;
    logic after_search_insert;
    logic after_move;
    logic after_search_delete;
    logic after_drain_read;
    logic insert_open;
    logic insert_room;
    logic move_again;
    logic update_way;
    logic update_stash;
    logic insert_way;
    logic refuse_full;
    logic stash_operand;
    logic move;
    logic place_way;
    logic place_stash;
    logic delete_found;
    logic delete_missed;
    logic drain_way;
    logic drain_skip;
    logic decide_finish;

    assign any_equal       = |equal_ways;
    assign any_stash_equal = |stash_equal;
    assign any_free        = |free_ways;
    assign any_free_entry  = |free_entries;
    assign any_candidate   = |candidates;
    assign moves_left      = count < 5'(MAX_MOVES);

    assign after_search_insert = decide && (after == AFTER_SEARCH_INSERT);
    assign after_move          = decide && (after == AFTER_MOVE);
    assign after_search_delete = decide && (after == AFTER_SEARCH_DELETE);
    assign after_drain_read    = decide && (after == AFTER_DRAIN_READ);

    assign insert_open = after_search_insert && !any_stash_equal;
    assign insert_room = insert_open && any_free_entry;
    assign move_again  = after_move && moves_left;

    // Without a candidate there is no free or equal way either
    assign update_way    = after_search_insert && any_equal;
    assign update_stash  = after_search_insert && any_stash_equal && !any_equal;
    assign insert_way    = insert_open && any_free && !any_equal;
    assign refuse_full   = insert_open && !any_free_entry && !any_free && !any_equal;
    assign stash_operand = insert_room && !any_candidate;
    assign move          = any_candidate && !any_free && ((insert_room && !any_equal) || move_again);
    assign place_way     = after_move && any_free;
    assign place_stash   = after_move && !any_free && !(moves_left && any_candidate);
    assign delete_found  = after_search_delete && (any_equal || any_stash_equal);
    assign delete_missed = after_search_delete && !(any_equal || any_stash_equal);
    assign drain_way     = after_drain_read && any_free;
    assign drain_skip    = after_drain_read && !any_free;
    assign decide_finish = refuse_full || delete_missed || (decide && ((after == AFTER_READ_WAY) || (after == AFTER_FINISH)));

    // Decided plan
    logic [7:0]             decided_address_a;
    logic [7:0]             decided_address_b;
    logic [3:0]             decided_enable;
    logic [3:0]             decided_write;
    logic [STASH_DEPTH-1:0] decided_stash_write;
    logic [STASH_DEPTH-1:0] decided_stash_clear;
    logic [3:0]             decided_result;
    logic [3:0]             decided_finish_result;
    step_t                  decided_step;
    after_t                 decided_after;

    // A victim in one group sends the other group to its alternate bucket.
    // The buckets are hashed beforehand, so the victim only picks a byte.
    logic [3:0] move_victim;

    assign move_victim = {4{move}} & victim;

    always_comb begin
        decided_address_a = ({8{!(move_victim[2] || move_victim[3])}} & slot_address_a)
                          | ({8{move_victim[2]}} & alternate_bucket[2])
                          | ({8{move_victim[3]}} & alternate_bucket[3]);
        decided_address_b = ({8{!(move_victim[0] || move_victim[1])}} & slot_address_b)
                          | ({8{move_victim[0]}} & alternate_bucket[0])
                          | ({8{move_victim[1]}} & alternate_bucket[1]);

        decided_enable = ({4{update_way}} & first_equal)
                       | ({4{insert_way || place_way || drain_way}} & first_free)
                       | (move_victim | {{2{move_victim[0] || move_victim[1]}}, {2{move_victim[2] || move_victim[3]}}})
                       | ({4{delete_found}} & equal_ways);
        decided_write  = ({4{update_way}} & first_equal)
                       | ({4{insert_way || place_way || drain_way}} & first_free)
                       | move_victim
                       | ({4{delete_found}} & equal_ways);

        decided_stash_write = ({STASH_DEPTH{update_stash}} & first_equal_entry)
                            | ({STASH_DEPTH{stash_operand || place_stash}} & first_free_entry);
        decided_stash_clear = ({STASH_DEPTH{delete_found}} & stash_equal)
                            | ({STASH_DEPTH{drain_way}} & (STASH_DEPTH'(1) << drain_index));

        decided_result = result;
        if (update_way || update_stash) begin
            decided_result = RESULT_UPDATED;
        end
        if (insert_way || place_way) begin
            decided_result = RESULT_INSERTED;
        end
        if (stash_operand || place_stash) begin
            decided_result = RESULT_STASHED;
        end
        if (delete_found) begin
            decided_result = RESULT_DELETED;
        end

        decided_finish_result = result;
        if (refuse_full) begin
            decided_finish_result = RESULT_FULL;
        end
        if (delete_missed) begin
            decided_finish_result = RESULT_NOT_FOUND;
        end
        if (after == AFTER_READ_WAY) begin
            decided_finish_result = RESULT_DONE;
        end

        decided_step = STEP_SLOT;
        if (drain_skip || (after == AFTER_DRAIN_NEXT)) begin
            decided_step = STEP_DRAIN_FIND;
        end
        if (decide_finish) begin
            decided_step = STEP_IDLE;
        end

        decided_after = AFTER_FINISH;
        if (move) begin
            decided_after = AFTER_MOVE;
        end
        if (delete_found || drain_way) begin
            decided_after = AFTER_DRAIN_NEXT;
        end
    end

    // ------------------------------------------------------------------------
    // Drain search and stash entry select
    // ------------------------------------------------------------------------

    // The next stash entry to drain is picked at the edge that enters
    // STEP_DRAIN_FIND, from the drain index that this edge loads. The stash
    // registers the entry named by the select at the end of that step, a
    // cycle before STEP_DRAIN_LOAD uses it, and at the end of the command's
    // first cycle for STEP_READ_STASH. No stash update falls on these edges.
    logic [STASH_DEPTH-1:0] drain_pick;

    always_comb begin
        if (step == STEP_DRAIN_FIND) begin
            stash_select = drain_pick;
        end else begin
            for (int index = 0; index < STASH_DEPTH; index++) begin
                stash_select[index] = cmd_bucket == 8'(index);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------

    step_t                  step_next;
    after_t                 after_next;
    logic [1:0]             pointer_next;
    logic [4:0]             count_next;
    logic [3:0]             result_next;
    logic [INDEX_WIDTH-1:0] drain_index_next;
    logic [7:0]             slot_address_a_next;
    logic [7:0]             slot_address_b_next;
    logic [3:0]             slot_enable_next;
    logic [3:0]             slot_write_next;
    logic [STASH_DEPTH-1:0] slot_stash_write_next;
    logic [STASH_DEPTH-1:0] slot_stash_clear_next;
    logic                   slot_in_flight_load_next;
    logic                   slot_in_flight_clear_next;
    logic                   finish;
    logic [3:0]             finish_result;

    // Wide registers
    logic                   write_data_load;
    logic [127:0]           write_data_next;
    logic                   capture_load;
    logic [127:0]           capture_next;

    // The decision comes first so that its late inputs pass the last
    // multiplexer only
    always_comb begin
        step_next                 = step;
        after_next                = after;
        pointer_next              = pointer;
        count_next                = count;
        result_next               = result;
        drain_index_next          = drain_index;
        slot_address_a_next       = slot_address_a;
        slot_address_b_next       = slot_address_b;
        slot_enable_next          = slot_enable;
        slot_write_next           = slot_write;
        slot_stash_write_next     = slot_stash_write;
        slot_stash_clear_next     = slot_stash_clear;
        slot_in_flight_load_next  = slot_in_flight_load;
        slot_in_flight_clear_next = slot_in_flight_clear;
        finish                    = 1'b0;
        finish_result             = result;
        write_data_load           = 1'b0;
        write_data_next           = operand;
        capture_load              = 1'b0;
        capture_next              = victim_entry;

        if (decide) begin
            step_next                 = decided_step;
            after_next                = decided_after;
            pointer_next              = move ? pointer + 2'd1 : pointer;
            count_next                = (move || drain_way) ? count + 5'd1 : count;
            result_next               = decided_result;
            drain_index_next          = after_search_delete ? '0 : (after_drain_read ? drain_index + 1'b1 : drain_index);
            slot_address_a_next       = decided_address_a;
            slot_address_b_next       = decided_address_b;
            slot_enable_next          = decided_enable;
            slot_write_next           = decided_write;
            slot_stash_write_next     = decided_stash_write;
            slot_stash_clear_next     = decided_stash_clear;
            slot_in_flight_load_next  = move;
            slot_in_flight_clear_next = place_way || place_stash;
            finish                    = decide_finish;
            finish_result             = decided_finish_result;
            capture_load              = 1'b1;

            // The entry in hand is written next: the in-flight entry after
            // a move, zero for a delete
            if (after == AFTER_MOVE) begin
                write_data_load = 1'b1;
                write_data_next = in_flight_entry;
            end
            if (after == AFTER_SEARCH_DELETE) begin
                write_data_load = 1'b1;
                write_data_next = '0;
            end
        end else if (clearing) begin
            write_data_load = 1'b1;
            write_data_next = '0;
        end else if ((step == STEP_IDLE) && cmd_start) begin
            count_next                = '0;
            result_next               = RESULT_DONE;
            slot_address_a_next       = operand_hash0;
            slot_address_b_next       = operand_hash1;
            slot_enable_next          = 4'b1111;
            slot_write_next           = 4'b0000;
            slot_stash_write_next     = '0;
            slot_stash_clear_next     = '0;
            slot_in_flight_load_next  = 1'b0;
            slot_in_flight_clear_next = 1'b0;
            case (cmd_opcode)
                OPCODE_INSERT,
                OPCODE_DELETE: begin
                    if (!cmd_operands_ok) begin
                        finish        = 1'b1;
                        finish_result = RESULT_NO_OPERANDS;
                    end else if (operand_refused) begin
                        finish        = 1'b1;
                        finish_result = RESULT_BAD_ENTRY;
                    end else begin
                        step_next       = STEP_SLOT;
                        after_next      = (cmd_opcode == OPCODE_INSERT) ? AFTER_SEARCH_INSERT : AFTER_SEARCH_DELETE;
                        write_data_load = 1'b1;
                    end
                end
                OPCODE_RAW_WRITE: begin
                    if (!cmd_operands_ok) begin
                        finish        = 1'b1;
                        finish_result = RESULT_NO_OPERANDS;
                    end else begin
                        step_next           = STEP_SLOT;
                        after_next          = AFTER_FINISH;
                        slot_address_a_next = cmd_bucket;
                        slot_address_b_next = cmd_bucket;
                        slot_enable_next    = command_way;
                        slot_write_next     = command_way;
                        write_data_load     = 1'b1;
                        write_data_next     = cmd_entry;
                    end
                end
                OPCODE_READ_WAY: begin
                    step_next           = STEP_SLOT;
                    after_next          = AFTER_READ_WAY;
                    slot_address_a_next = cmd_bucket;
                    slot_address_b_next = cmd_bucket;
                    slot_enable_next    = command_way;
                end
                OPCODE_READ_STASH: begin
                    if (cmd_bucket < 8'(STASH_DEPTH)) begin
                        step_next = STEP_READ_STASH;
                    end else begin
                        finish        = 1'b1;
                        finish_result = RESULT_DONE;
                        capture_load  = 1'b1;
                        capture_next  = '0;
                    end
                end
                default: begin
                    finish        = 1'b1;
                    finish_result = RESULT_BAD_COMMAND;
                end
            endcase
            if (finish) begin
                step_next = STEP_IDLE;
            end
        end else if (step == STEP_READ_STASH) begin
            step_next     = STEP_IDLE;
            finish        = 1'b1;
            finish_result = RESULT_DONE;
            capture_load  = 1'b1;
            capture_next  = stash_selected;
        end else if (step == STEP_DRAIN_FIND) begin
            if (|drain_pick) begin
                step_next        = STEP_DRAIN_LOAD;
                drain_index_next = entry_index(drain_pick);
            end else begin
                step_next     = STEP_IDLE;
                finish        = 1'b1;
                finish_result = RESULT_DELETED;
            end
        end else if (step == STEP_DRAIN_LOAD) begin
            step_next                 = STEP_SLOT;
            after_next                = AFTER_DRAIN_READ;
            slot_address_a_next       = entry_hash0(stash_selected);
            slot_address_b_next       = entry_hash1(stash_selected);
            slot_enable_next          = 4'b1111;
            slot_write_next           = 4'b0000;
            slot_stash_write_next     = '0;
            slot_stash_clear_next     = '0;
            slot_in_flight_load_next  = 1'b0;
            slot_in_flight_clear_next = 1'b0;
            write_data_load           = 1'b1;
            write_data_next           = stash_selected;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Drain pick from the drain index of the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_pick <= '0;
        end else begin
            drain_pick <= lowest_entry(drain_entries(stash_valid, drain_index_next));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count           <= '0;
            clearing             <= 1'b1;
            clear_bucket         <= '0;
            step                 <= STEP_IDLE;
            after                <= AFTER_FINISH;
            claimed              <= 1'b0;
            pointer              <= '0;
            count                <= '0;
            result               <= '0;
            drain_index          <= '0;
            slot_address_a       <= '0;
            slot_address_b       <= '0;
            slot_enable          <= '0;
            slot_write           <= '0;
            slot_stash_write     <= '0;
            slot_stash_clear     <= '0;
            slot_in_flight_load  <= 1'b0;
            slot_in_flight_clear <= 1'b0;
            cmd_done             <= 1'b0;
            cmd_result           <= '0;
            cmd_moves            <= '0;
            parity_seen          <= 1'b0;
        end else begin
            slot_count <= slot_count + 4'd1;

            if (clearing) begin
                clear_bucket <= clear_bucket + 8'd1;
                if (clear_bucket == 8'hFF) begin
                    clearing <= 1'b0;
                end
            end

            if (claim) begin
                claimed <= 1'b1;
            end else if (decide) begin
                claimed <= 1'b0;
            end

            step                 <= step_next;
            after                <= after_next;
            pointer              <= pointer_next;
            count                <= count_next;
            result               <= result_next;
            drain_index          <= drain_index_next;
            slot_address_a       <= slot_address_a_next;
            slot_address_b       <= slot_address_b_next;
            slot_enable          <= slot_enable_next;
            slot_write           <= slot_write_next;
            slot_stash_write     <= slot_stash_write_next;
            slot_stash_clear     <= slot_stash_clear_next;
            slot_in_flight_load  <= slot_in_flight_load_next;
            slot_in_flight_clear <= slot_in_flight_clear_next;

            cmd_done <= finish;
            if (finish) begin
                cmd_result <= finish_result;
                cmd_moves  <= (count > 5'd15) ? 4'd15 : count[3:0];
            end

            parity_seen <= decide && (|(read_ways & way_bad));
        end
    end

    // Write data and the captured entry drive only data pins, so they go without reset
    always_ff @(posedge clk) begin
        if (write_data_load) begin
            write_data <= write_data_next;
        end
        if (capture_load) begin
            captured_entry <= capture_next;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    property command_when_idle;
        @(posedge clk) disable iff (!rst_n) cmd_start |-> ((step == STEP_IDLE) && !clearing);
    endproperty

    property in_flight_empty_at_start;
        @(posedge clk) disable iff (!rst_n) cmd_start |-> !in_flight_valid;
    endproperty

    // The insert moved only because a stash entry was free
    property stash_free_after_move;
        @(posedge clk) disable iff (!rst_n) (decide && (after == AFTER_MOVE)) |-> (|free_entries);
    endproperty

    // The pick made an edge early equals the search over the stash as it
    // stands in STEP_DRAIN_FIND, and no stash update falls on an edge that
    // loads the stash's selected entry
    property drain_pick_current;
        @(posedge clk) disable iff (!rst_n) (step == STEP_DRAIN_FIND) |-> (drain_pick == lowest_entry(drain_entries(stash_valid, drain_index)));
    endproperty

    property select_steady;
        @(posedge clk) disable iff (!rst_n) ((step == STEP_IDLE) || (step == STEP_DRAIN_FIND)) |-> !macro_edge;
    endproperty

    assert property (command_when_idle);
    assert property (in_flight_empty_at_start);
    assert property (stash_free_after_move);
    assert property (drain_pick_current);
    assert property (select_steady);

endmodule
