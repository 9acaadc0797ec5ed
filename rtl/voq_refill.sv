// Refill arbiter, HBM read port and return buffer.

module voq_refill #(
    parameter int NUM_QUEUES = 64,
    parameter int RETURN_ENTRIES = 3
) (
    input  logic                              gclk_mem,
    input  logic                              clk_free,
    input  logic                              core_reset,
    input  logic                              open_mem,
    input  logic [7:0]                        hbm_base,

    // Queue state, as written at the last edge
    input  logic [NUM_QUEUES-1:0]             unread,
    input  logic [NUM_QUEUES-1:0][2:0]        head_res,
    input  logic [NUM_QUEUES-1:0][2:0]        head_rd,
    input  logic [NUM_QUEUES-1:0][1:0]        reads_out,
    input  logic [NUM_QUEUES-1:0][3:0]        waiting,

    // Decision, taken by the queue state at this edge
    output logic                              refill_issue,
    output logic [NUM_QUEUES-1:0]             refill_grant,      // one-hot queue

    // Decision registered at the last edge, and its burst from the queue state
    output logic                              read_event,
    output logic [5:0]                        read_event_queue,
    input  logic [13:0]                       read_burst,

    // HBM read request port
    output logic                              hbm_rd_req_valid,
    input  logic                              hbm_rd_req_ready,
    output logic [27:0]                       hbm_rd_req_addr,
    output logic [7:0]                        hbm_rd_req_tag,

    // HBM read data port
    input  logic                              hbm_rd_valid,
    output logic                              hbm_rd_ready,
    input  logic [255:0]                      hbm_rd_data,
    input  logic [7:0]                        hbm_rd_tag,
    input  logic                              hbm_rd_last,

    // Returned cells, held until the head cache takes them
    output logic [RETURN_ENTRIES-1:0]         return_offer,
    output logic [RETURN_ENTRIES-1:0][5:0]    return_queue,
    output logic [RETURN_ENTRIES-1:0][1:0]    return_slot,
    output logic [RETURN_ENTRIES-1:0][255:0]  return_data,
    input  logic [RETURN_ENTRIES-1:0]         return_taken,      // head cache's toggles
    input  logic [RETURN_ENTRIES-1:0]         return_take_now,   // taken at this edge

    // Last beat of a read captured at the last edge
    output logic                              return_event,
    output logic [5:0]                        return_event_queue,

    output logic                              busy
);

    logic [NUM_QUEUES-1:0] eligible;
    logic [NUM_QUEUES-1:0] priority_mask;
    logic [5:0]            turn;
    logic [NUM_QUEUES-1:0] turn_mask;
    logic [5:0]            pick;
    logic                  queue_room;

    // REQUEST QUEUE
    logic [3:0][27:0]      request_addr;
    logic [3:0][7:0]       request_tag;
    logic [1:0]            request_head;
    logic [2:0]            request_count;
    logic                  port_free;
    logic                  port_load;
    logic                  push;
    logic [27:0]           new_addr;
    logic [7:0]            new_tag;
    logic [1:0]            event_head_res;

    // RETURN BUFFER
    localparam int ENTRY_BITS = $clog2(RETURN_ENTRIES);

    logic [RETURN_ENTRIES-1:0]      entry_full;
    logic [RETURN_ENTRIES-1:0]      offer_toggle;
    logic [RETURN_ENTRIES-1:0][7:0] entry_tag;
    logic [RETURN_ENTRIES-1:0]      entry_last;
    logic [RETURN_ENTRIES-1:0]      entry_release;
    logic                           capture;
    logic [ENTRY_BITS-1:0]          capture_entry;
    logic [ENTRY_BITS:0]            free_after;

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
    // A queue with an unread burst, two free head slots and fewer than two
    // reads out. The queue read at the last edge sits out one cycle, because
    // its unread flag follows its read pointer a cycle later.
    // The request queue has room while it holds, with the decision of the
    // last edge, fewer than three requests. An entry reaches the port register
    // in the cycle after its push, so in a cycle with the port open it holds
    // one and the decision of the last edge is the second: the arbiter issues
    // every cycle. With the port closed it fills to three of its four entries.
    assign queue_room = (32'(request_count) + 32'(read_event)) < 3;

    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            logic [2:0] used;
            used = head_res[q] - head_rd[q];
            eligible[q] = queue_room & unread[q] & (used <= 3'd2) & (reads_out[q] != 2'd2)
                & ~(read_event & (read_event_queue == 6'(q)));
            priority_mask[q] = eligible[q] & (waiting[q] != 4'd0);
        end
    end

    assign refill_grant = (priority_mask != '0) ? round_robin(priority_mask, turn_mask) : round_robin(eligible, turn_mask);
    assign refill_issue = eligible != '0;

    always_comb begin
        pick = '0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (refill_grant[q]) begin
                pick = pick | 6'(q);
            end
        end
    end

    always_ff @(posedge gclk_mem) begin
        if (core_reset) begin
            read_event <= 1'b0;
            turn <= '0;
        end else begin
            read_event <= refill_issue;
            if (refill_issue) begin
                turn <= pick + 6'd1;
            end
        end
    end

    always_ff @(posedge gclk_mem) begin
        if (refill_issue) begin
            read_event_queue <= pick;
        end
    end

    // READ REQUESTS
    // The first head slot is the one reserved at the last edge, two below the
    // queue's reservation pointer now.
    assign event_head_res = head_res[read_event_queue][1:0];
    assign new_addr = {hbm_base, read_event_queue, read_burst};
    assign new_tag = {read_event_queue, event_head_res - 2'd2};

    // Every request passes the queue, so hbm_rd_req_ready only steers the
    // port register and the queue's head.
    assign port_free = ~hbm_rd_req_valid | hbm_rd_req_ready;
    assign port_load = port_free & (request_count != 3'd0);
    assign push = read_event;

    always_ff @(posedge gclk_mem) begin
        if (core_reset) begin
            request_head <= 1'b0;
            request_count <= '0;
            hbm_rd_req_valid <= 1'b0;
        end else begin
            if (port_load) begin
                request_head <= request_head + 2'd1;
            end
            request_count <= request_count + 3'(push) - 3'(port_load);
            if (port_load) begin
                hbm_rd_req_valid <= 1'b1;
            end else if (port_free) begin
                hbm_rd_req_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge gclk_mem) begin
        if (push) begin
            request_addr[request_head + request_count[1:0]] <= new_addr;
            request_tag[request_head + request_count[1:0]] <= new_tag;
        end
        if (port_load) begin
            hbm_rd_req_addr <= request_addr[request_head];
            hbm_rd_req_tag <= request_tag[request_head];
        end
    end

    // RETURN BUFFER
    // hbm_rd_ready rises only when an entry will be free after the next edge,
    // counting a capture at that edge whenever it is high. The region is open
    // at every edge while a read is out, which covers every capture. The
    // third entry rides out a cycle in which the newest cell's head bank is
    // read by the dequeue, which would otherwise stall the port.
    assign capture = hbm_rd_valid & hbm_rd_ready;

    always_comb begin
        capture_entry = '0;
        for (int e = RETURN_ENTRIES - 1; e >= 0; e--) begin
            if (!entry_full[e] || entry_release[e]) begin
                capture_entry = ENTRY_BITS'(e);
            end
        end
    end

    always_comb begin
        for (int e = 0; e < RETURN_ENTRIES; e++) begin
            return_offer[e] = entry_full[e] & (offer_toggle[e] != return_taken[e]);
            entry_release[e] = entry_full[e] & ((offer_toggle[e] == return_taken[e]) | return_take_now[e]);
            return_queue[e] = entry_tag[e][7:2];
            return_slot[e] = entry_tag[e][1:0] + 2'(entry_last[e]);
        end
    end

    always_ff @(posedge gclk_mem) begin
        if (core_reset) begin
            entry_full <= '0;
            offer_toggle <= '0;
            return_event <= 1'b0;
        end else begin
            for (int e = 0; e < RETURN_ENTRIES; e++) begin
                if (capture && (capture_entry == ENTRY_BITS'(e))) begin
                    entry_full[e] <= 1'b1;
                    offer_toggle[e] <= ~offer_toggle[e];
                end else if (entry_release[e]) begin
                    entry_full[e] <= 1'b0;
                end
            end
            return_event <= capture & hbm_rd_last;
        end
    end

    always_ff @(posedge gclk_mem) begin
        if (capture) begin
            return_data[capture_entry] <= hbm_rd_data;
            entry_tag[capture_entry] <= hbm_rd_tag;
            entry_last[capture_entry] <= hbm_rd_last;
            return_event_queue <= hbm_rd_tag[7:2];
        end
    end

    always_comb begin
        free_after = '0;
        for (int e = 0; e < RETURN_ENTRIES; e++) begin
            free_after = free_after + (ENTRY_BITS + 1)'(!entry_full[e] || (open_mem && entry_release[e]));
        end
    end

    always_ff @(posedge clk_free) begin
        if (core_reset) begin
            hbm_rd_ready <= 1'b0;
        end else begin
            hbm_rd_ready <= free_after > (ENTRY_BITS + 1)'(hbm_rd_ready);
        end
    end

    assign busy = read_event | (request_count != 3'd0) | hbm_rd_req_valid | (entry_full != '0) | return_event | (eligible != '0);

endmodule
