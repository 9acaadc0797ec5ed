// Drain arbiter that moves one full tail cell to the head cache or spills two to HBM.

module voq_drain #(
    parameter int NUM_QUEUES = 64,
    parameter int CELL_BITS = 2
) (
    input  logic                              gclk_mem,
    input  logic                              core_reset,

    // Queue state, as written at the last edge
    input  logic [NUM_QUEUES-1:0][2:0]        tail_wr,
    input  logic [NUM_QUEUES-1:0][2:0]        tail_rd,
    input  logic [NUM_QUEUES-1:0][7:0]        slot_bank,
    input  logic [NUM_QUEUES-1:0][2:0]        head_res,
    input  logic [NUM_QUEUES-1:0][2:0]        head_rd,
    input  logic [NUM_QUEUES-1:0][3:0]        waiting,
    input  logic [NUM_QUEUES-1:0]             in_hbm,
    input  logic [NUM_QUEUES-1:0]             region_full,

    // Queue whose cell the fill-offset stage completed at the last edge
    input  logic                              completed_valid,
    input  logic [5:0]                        completed_queue,

    // Burst buffer room
    input  logic [CELL_BITS-1:0]              free_first,
    input  logic [CELL_BITS-1:0]              free_second,
    input  logic                              free_one,
    input  logic                              free_two,
    input  logic                              burst_room,

    // Requests to the tail cache, held until its pointer passes them
    output logic [1:0]                        token_write_pointer,
    output logic [1:0][5:0]                   token_queue,
    output logic [1:0][3:0]                   token_banks,
    output logic [1:0]                        token_pair,
    output logic [1:0][1:0][CELL_BITS-1:0]    token_dest,
    input  logic [1:0]                        token_read_pointer,

    // Decision, taken by the queue state and the burst buffer at this edge
    output logic                              drain_issue,
    output logic [NUM_QUEUES-1:0]             drain_grant,       // one-hot queue
    output logic                              drain_spill,

    // Decision registered at the last edge
    output logic                              drain_fire,
    output logic [5:0]                        drain_fire_queue,
    output logic                              drain_fire_spill,
    output logic [CELL_BITS-1:0]              drain_fire_first,
    output logic [CELL_BITS-1:0]              drain_fire_second,
    output logic [1:0]                        move_slot,         // head slot of a move registered at the last edge
    output logic [NUM_QUEUES-1:0]             drain_ready,       // queues that could be served now

    output logic                              busy
);

    logic [NUM_QUEUES-1:0] move_ok;
    logic [NUM_QUEUES-1:0] spill_ok;
    logic [NUM_QUEUES-1:0] eligible;
    logic [NUM_QUEUES-1:0] priority_mask;
    logic                  channel_room;
    logic [5:0]            turn;
    logic [NUM_QUEUES-1:0] turn_mask;
    logic                  hint_ok;
    logic                  by_turn;
    logic [5:0]            pick;
    logic [3:0]            pick_banks;
    logic [1:0]            fire_head_res;

    // Lowest request at or after the turn, wrapping, as a one-hot vector
    function automatic logic [NUM_QUEUES-1:0] lowest(input logic [NUM_QUEUES-1:0] request);
        return request & (~request + NUM_QUEUES'(1));
    endfunction

    function automatic logic [NUM_QUEUES-1:0] round_robin(input logic [NUM_QUEUES-1:0] request,
                                                          input logic [NUM_QUEUES-1:0] mask);
        if ((request & mask) != '0) begin
            return lowest(request & mask);
        end
        return lowest(request);
    endfunction

    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            turn_mask[q] = 6'(q) >= turn;
        end
    end

    // ELIGIBILITY
    // A queue with nothing in HBM and a free head slot moves one cell.
    // Otherwise a queue with two full cells spills them, except in the cycle
    // after its own spill, when its region-full flag has not caught up yet.
    assign channel_room = (token_write_pointer - token_read_pointer) != 2'd2;

    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            logic [2:0] full;
            logic [2:0] used;
            full = tail_wr[q] - tail_rd[q];
            used = head_res[q] - head_rd[q];
            move_ok[q] = (full != 3'd0) & ~in_hbm[q] & (used != 3'd4);
            spill_ok[q] = (full >= 3'd2) & ~region_full[q] & ~(drain_fire & drain_fire_spill & (drain_fire_queue == 6'(q)));
            eligible[q] = channel_room & (move_ok[q] ? free_one : (spill_ok[q] & free_two & burst_room));
            priority_mask[q] = eligible[q] & (waiting[q] != 4'd0);
        end
    end

    // PICK
    // Queues with a waiting miss first, then the queue whose cell was just
    // completed, so that its drain read finds the merged cell still in the
    // write buffer, then the rest in turn.
    assign hint_ok = completed_valid & eligible[completed_queue];

    always_comb begin
        by_turn = 1'b1;
        if (priority_mask != '0) begin
            drain_grant = round_robin(priority_mask, turn_mask);
        end else if (hint_ok) begin
            drain_grant = '0;
            drain_grant[completed_queue] = 1'b1;
            by_turn = 1'b0;
        end else begin
            drain_grant = round_robin(eligible, turn_mask);
        end
    end

    // The queue number, its first full cell and that cell's banks, taken
    // from the one-hot grant
    always_comb begin
        pick = '0;
        pick_banks = '0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
            logic [1:0] slot;
            logic [1:0] next_slot;
            slot = tail_rd[q][1:0];
            next_slot = slot + 2'd1;
            if (drain_grant[q]) begin
                pick = pick | 6'(q);
                pick_banks = pick_banks | {slot_bank[q][2 * next_slot +: 2], slot_bank[q][2 * slot +: 2]};
            end
        end
    end

    assign drain_issue = eligible != '0;
    assign drain_ready = eligible;
    assign drain_spill = (drain_grant & move_ok) == '0;

    // REGISTERED DECISION
    always_ff @(posedge gclk_mem) begin
        if (core_reset) begin
            drain_fire <= 1'b0;
            turn <= '0;
            token_write_pointer <= '0;
        end else begin
            drain_fire <= drain_issue;
            if (drain_issue && by_turn) begin
                turn <= pick + 6'd1;
            end
            if (drain_issue) begin
                token_write_pointer <= token_write_pointer + 2'd1;
            end
        end
    end

    always_ff @(posedge gclk_mem) begin
        if (drain_issue) begin
            drain_fire_queue <= pick;
            drain_fire_spill <= drain_spill;
            drain_fire_first <= free_first;
            drain_fire_second <= free_second;
            token_queue[token_write_pointer[0]] <= pick;
            token_banks[token_write_pointer[0]] <= pick_banks;
            token_pair[token_write_pointer[0]] <= drain_spill;
            token_dest[token_write_pointer[0]][0] <= free_first;
            token_dest[token_write_pointer[0]][1] <= free_second;
        end
    end

    // The move's head slot is the one reserved at the last edge
    assign fire_head_res = head_res[drain_fire_queue][1:0];
    assign move_slot = fire_head_res - 2'd1;

    assign busy = drain_fire | (eligible != '0) | (token_write_pointer != token_read_pointer);

endmodule
