// Burst buffer for drained cells and the HBM write port.

module voq_spill #(
    parameter int CELL_ENTRIES = 4,         // burst buffer cells, shared by spills and moves
    parameter int CELL_BITS = $clog2(CELL_ENTRIES),
    parameter int BURSTS = 2                // bursts queued for the port
) (
    input  logic                 gclk_mem,
    input  logic                 core_reset,
    input  logic [7:0]           hbm_base,

    // Entry allocation at the edge that registers a drain request
    output logic [CELL_BITS-1:0] free_first,
    output logic [CELL_BITS-1:0] free_second,
    output logic                 free_one,
    output logic                 free_two,
    output logic                 burst_room,
    input  logic                 drain_issue,
    input  logic                 drain_spill,

    // Registered drain requests
    input  logic                 spill_event,
    input  logic [5:0]           spill_event_queue,
    input  logic [CELL_BITS-1:0] spill_event_first,
    input  logic [CELL_BITS-1:0] spill_event_second,
    input  logic [13:0]          spill_burst,
    input  logic                 move_event,
    input  logic [5:0]           move_event_queue,
    input  logic [CELL_BITS-1:0] move_event_entry,
    input  logic [1:0]           move_event_slot,

    // Drained cells
    input  logic [3:0]           capture_valid,
    input  logic [3:0][CELL_BITS-1:0] capture_dest,
    input  logic [3:0][255:0]    capture_data,

    // Moved cells, held until the head cache takes them
    output logic [CELL_ENTRIES-1:0]         move_offer,
    output logic [CELL_ENTRIES-1:0][5:0]    move_queue,
    output logic [CELL_ENTRIES-1:0][1:0]    move_slot,
    output logic [CELL_ENTRIES-1:0][255:0]  cell_data,
    input  logic [CELL_ENTRIES-1:0]         move_taken,         // head cache's toggles
    input  logic [CELL_ENTRIES-1:0]         move_take_now,      // taken at this edge

    // HBM write port
    output logic                 hbm_wr_valid,
    input  logic                 hbm_wr_ready,
    output logic [27:0]          hbm_wr_addr,
    output logic [255:0]         hbm_wr_data,
    output logic                 hbm_wr_last,

    // Last beat taken at the previous edge
    output logic                 burst_event,
    output logic [5:0]           burst_event_queue,

    output logic                 busy
);

    localparam logic [1:0] CELL_FREE = 2'd0;
    localparam logic [1:0] CELL_WAIT = 2'd1;
    localparam logic [1:0] CELL_READY = 2'd2;

    // BURST BUFFER
    logic [CELL_ENTRIES-1:0][1:0] cell_state;
    logic [CELL_ENTRIES-1:0]      cell_move;
    logic [CELL_ENTRIES-1:0]      offer_toggle;
    logic [CELL_ENTRIES-1:0]      cell_free;
    logic [CELL_ENTRIES-1:0]      cell_release;
    logic [CELL_ENTRIES-1:0]      cell_load;
    logic [CELL_ENTRIES-1:0]      cell_capture;
    logic [CELL_ENTRIES-1:0][1:0] capture_bank;

    // BURST QUEUE
    localparam int BURST_BITS = $clog2(BURSTS);

    logic [BURSTS-1:0][5:0]           burst_queue;
    logic [BURSTS-1:0][13:0]          burst_number;
    logic [BURSTS-1:0][CELL_BITS-1:0] burst_first;
    logic [BURSTS-1:0][CELL_BITS-1:0] burst_second;
    logic [BURST_BITS-1:0]            burst_head;
    logic [BURST_BITS:0]              burst_count;
    logic [BURST_BITS-1:0]            burst_tail;
    logic                             burst_push;
    logic                             burst_pop;

    // PORT QUEUE
    logic [1:0][255:0] port_data;
    logic [1:0][27:0]  port_addr;
    logic [1:0]        port_last;
    logic              port_head;          // entry on the port
    logic [1:0]        port_count;
    logic [1:0]        port_count_next;
    logic              port_tail;
    logic              port_take;
    logic              port_room;
    logic              port_beat;          // 1 while the second beat is due
    logic              load_first;
    logic              load_second;
    logic [CELL_BITS-1:0] load_entry;
    logic              load_ready;
    logic              load_bypass;
    logic [255:0]      load_data;

    // FREE ENTRIES
    always_comb begin
        for (int e = 0; e < CELL_ENTRIES; e++) begin
            cell_free[e] = cell_state[e] == CELL_FREE;
        end
        free_first = '0;
        free_second = '0;
        for (int e = CELL_ENTRIES - 1; e >= 0; e--) begin
            if (cell_free[e]) begin
                free_first = CELL_BITS'(e);
            end
        end
        for (int e = CELL_ENTRIES - 1; e >= 0; e--) begin
            if (cell_free[e] && (CELL_BITS'(e) != free_first)) begin
                free_second = CELL_BITS'(e);
            end
        end
        free_one = cell_free != '0;
        free_two = (cell_free & (cell_free - CELL_ENTRIES'(1))) != '0;
    end

    // A request registered now is not yet in the queue, so it counts as used
    assign burst_room = (32'(burst_count) + 32'(spill_event)) < BURSTS;

    // CAPTURE
    always_comb begin
        cell_capture = '0;
        capture_bank = '0;
        for (int b = 0; b < 4; b++) begin
            if (capture_valid[b]) begin
                cell_capture[capture_dest[b]] = 1'b1;
                capture_bank[capture_dest[b]] = 2'(b);
            end
        end
    end

    always_ff @(posedge gclk_mem) begin
        for (int e = 0; e < CELL_ENTRIES; e++) begin
            if (cell_capture[e]) begin
                cell_data[e] <= capture_data[capture_bank[e]];
            end
        end
    end

    // ENTRY STATES
    // A moved cell is freed at the edge at which the head cache takes it, or
    // later if this region was stopped at that edge.
    // A cell captured at this edge goes straight to the port queue, which
    // saves the cycle that would otherwise hold the third burst back.
    // The port queue takes a beat only while it has room before this edge, so
    // hbm_wr_ready steers nothing but the queue's head and count.
    assign port_room = port_count != 2'd2;
    assign load_entry = port_beat ? burst_second[burst_head] : burst_first[burst_head];
    assign load_bypass = cell_capture[load_entry];
    assign load_ready = (burst_count != '0) & ((cell_state[load_entry] == CELL_READY) | load_bypass);
    assign load_first = port_room & ~port_beat & load_ready;
    assign load_second = port_room & port_beat & load_ready;
    assign load_data = load_bypass ? capture_data[capture_bank[load_entry]] : cell_data[load_entry];

    always_comb begin
        for (int e = 0; e < CELL_ENTRIES; e++) begin
            move_offer[e] = (cell_state[e] == CELL_READY) & cell_move[e] & (offer_toggle[e] != move_taken[e]);
            cell_load[e] = (load_first | load_second) & (load_entry == CELL_BITS'(e));
            cell_release[e] = cell_load[e]
                | ((cell_state[e] == CELL_READY) & cell_move[e] & ((offer_toggle[e] == move_taken[e]) | move_take_now[e]));
        end
    end

    always_ff @(posedge gclk_mem) begin
        if (core_reset) begin
            cell_state <= '0;
            cell_move <= '0;
            offer_toggle <= '0;
        end else begin
            for (int e = 0; e < CELL_ENTRIES; e++) begin
                if (drain_issue && (CELL_BITS'(e) == free_first)) begin
                    cell_state[e] <= CELL_WAIT;
                    cell_move[e] <= ~drain_spill;
                end else if (drain_issue && drain_spill && (CELL_BITS'(e) == free_second)) begin
                    cell_state[e] <= CELL_WAIT;
                    cell_move[e] <= 1'b0;
                end else if (cell_release[e]) begin
                    cell_state[e] <= CELL_FREE;
                end else if (cell_capture[e]) begin
                    cell_state[e] <= CELL_READY;
                    if (cell_move[e]) begin
                        offer_toggle[e] <= ~offer_toggle[e];
                    end
                end
            end
        end
    end

    always_ff @(posedge gclk_mem) begin
        if (move_event) begin
            move_queue[move_event_entry] <= move_event_queue;
            move_slot[move_event_entry] <= move_event_slot;
        end
    end

    // BURST QUEUE
    assign burst_push = spill_event;
    assign burst_pop = load_second;

    always_ff @(posedge gclk_mem) begin
        if (core_reset) begin
            burst_head <= '0;
            burst_count <= '0;
        end else begin
            if (burst_pop) begin
                burst_head <= (32'(burst_head) == BURSTS - 1) ? '0 : burst_head + 1'b1;
            end
            burst_count <= burst_count + (BURST_BITS + 1)'(burst_push) - (BURST_BITS + 1)'(burst_pop);
        end
    end

    always_comb begin
        if (32'(burst_head) + 32'(burst_count) >= BURSTS) begin
            burst_tail = BURST_BITS'(32'(burst_head) + 32'(burst_count) - BURSTS);
        end else begin
            burst_tail = BURST_BITS'(32'(burst_head) + 32'(burst_count));
        end
    end

    always_ff @(posedge gclk_mem) begin
        if (burst_push) begin
            burst_queue[burst_tail] <= spill_event_queue;
            burst_number[burst_tail] <= spill_burst;
            burst_first[burst_tail] <= spill_event_first;
            burst_second[burst_tail] <= spill_event_second;
        end
    end

    // HBM WRITE PORT
    // Two beats queue in front of the port. Both beats of a burst carry the
    // address of the first, copied from the entry behind.
    assign port_take = hbm_wr_valid & hbm_wr_ready;
    assign port_tail = port_head ^ (port_count == 2'd1);
    assign port_count_next = port_count + 2'(load_first | load_second) - 2'(port_take);

    always_ff @(posedge gclk_mem) begin
        if (core_reset) begin
            hbm_wr_valid <= 1'b0;
            port_head <= 1'b0;
            port_count <= '0;
            port_beat <= 1'b0;
            port_last <= '0;
            burst_event <= 1'b0;
        end else begin
            burst_event <= port_take & hbm_wr_last;
            port_count <= port_count_next;
            hbm_wr_valid <= port_count_next != 2'd0;
            if (port_take) begin
                port_head <= ~port_head;
            end
            if (load_first) begin
                port_beat <= 1'b1;
            end else if (load_second) begin
                port_beat <= 1'b0;
            end
            if (load_first || load_second) begin
                port_last[port_tail] <= load_second;
            end
        end
    end

    always_ff @(posedge gclk_mem) begin
        if (load_first) begin
            port_addr[port_tail] <= {hbm_base, burst_queue[burst_head], burst_number[burst_head]};
        end
        if (load_second) begin
            port_addr[port_tail] <= port_addr[~port_tail];
        end
        if (load_first || load_second) begin
            port_data[port_tail] <= load_data;
        end
        if (port_take && hbm_wr_last) begin
            burst_event_queue <= hbm_wr_addr[19:14];
        end
    end

    assign hbm_wr_addr = port_addr[port_head];
    assign hbm_wr_data = port_data[port_head];
    assign hbm_wr_last = port_last[port_head];

    assign busy = (cell_state != '0) | (burst_count != '0) | (port_count != '0) | burst_event;

endmodule
