// Dequeue request port, lookup, waiting misses and response register.

module voq_dequeue #(
    parameter int NUM_QUEUES = 64
) (
    input  logic                              clk_free,
    input  logic                              gclk_out,
    input  logic                              core_reset,
    input  logic                              open_out,

    // Port
    input  logic                              deq_req_valid,
    output logic                              deq_req_ready,
    input  logic [5:0]                        deq_req_queue,
    output logic                              deq_cell_valid,
    output logic [5:0]                        deq_cell_queue,
    output logic [255:0]                      deq_cell_data,

    // Queue state, as written at the last edge
    input  logic [NUM_QUEUES-1:0][2:0]        head_rd,
    input  logic [NUM_QUEUES-1:0][3:0]        head_valid,
    input  logic [NUM_QUEUES-1:0][3:0]        waiting,

    // Lookup, written at this edge
    output logic                              lookup_write,
    output logic [NUM_QUEUES-1:0]             lookup_grant,      // one-hot queue
    output logic                              lookup_resolve,    // a waiting miss, not a new request

    // Head bank read, issued at the next edge
    output logic                              read_valid,
    output logic [1:0]                        read_bank,
    output logic [5:0]                        read_queue,
    input  logic [3:0][255:0]                 read_data,

    output logic                              busy
);

    // PORT SKID (clk_free)
    // Entry 0 is the older. An entry is fresh in the cycle after the edge
    // that took it, which is the cycle of its lookup.
    logic [1:0]        entry_valid;
    logic [1:0][5:0]   entry_queue;
    logic [1:0]        entry_fresh;

    // RESOLVE STAGES (clk_free)
    logic              resolve_first;
    logic [5:0]        resolve_first_queue;
    logic              resolve_second;
    logic [5:0]        resolve_second_queue;
    logic [5:0]        resolve_turn;

    // PIPELINE (gclk_out)
    logic              data_valid;
    logic [1:0]        data_bank;
    logic [5:0]        data_queue;

    logic [5:0]        request_queue;
    logic              port_take;
    logic [1:0]        blocked;
    logic              take_fresh;
    logic              take_old;
    logic              fresh_index;
    logic              chosen_valid;
    logic              chosen_resolve;
    logic              chosen_index;
    logic [NUM_QUEUES-1:0] chosen;
    logic [5:0]        chosen_queue;
    logic [1:0]        chosen_slot;
    logic              chosen_hit;
    logic [NUM_QUEUES-1:0] slot_valid;
    logic [NUM_QUEUES-1:0] idle;
    logic              performed;
    logic [1:0]        pop;
    logic [1:0]        remaining;
    logic [NUM_QUEUES-1:0] candidates;
    logic [3:0][NUM_QUEUES-1:0] at_least;      // at least 12, 13, 14 or 15 waiting
    logic                  same_queue;
    logic [1:0]            held_match;
    logic                  held_at_limit;      // 15 waiting or taken, counting the skid
    logic                  any_near_limit;     // one more taken request reaches 15
    logic                  presented_at_limit;
    logic                  held;                // the port holds the request of the last cycle
    logic [5:0]            held_queue;
    logic              resolve_start;
    logic [5:0]        resolve_pick;

    function automatic logic [5:0] queue_map(input logic [5:0] raw);
        if (NUM_QUEUES < 64 && raw >= 6'(NUM_QUEUES)) begin
            return raw - 6'(NUM_QUEUES);
        end
        return raw;
    endfunction

    function automatic logic [5:0] round_robin(input logic [NUM_QUEUES-1:0] request, input logic [5:0] start);
        logic [5:0] first;
        logic [5:0] after;
        logic       found;
        first = '0;
        after = '0;
        found = 1'b0;
        for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
            if (request[q]) begin
                first = 6'(q);
                if (6'(q) >= start) begin
                    after = 6'(q);
                    found = 1'b1;
                end
            end
        end
        return found ? after : first;
    endfunction

    // LOOKUP CHOICE
    // A resolved miss has the slot, since the port took nothing at its edge.
    // Otherwise the request taken at the last edge, so that a hit keeps its
    // latency, unless the older entry is of its queue. An older entry waits
    // while it would be the 16th waiting request of its queue.
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            blocked[e] = at_least[3][entry_queue[e]];
        end
        fresh_index = ~entry_fresh[0];
        take_fresh = entry_valid[fresh_index] & entry_fresh[fresh_index] & ~blocked[fresh_index]
            & ~(fresh_index & entry_valid[0] & (entry_queue[0] == entry_queue[1]));
        take_old = entry_valid[0] & ~entry_fresh[0] & ~blocked[0];
    end

    // Every queue's answer is ready before the choice, which then only
    // selects a one-hot queue decoded from flops
    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            slot_valid[q] = head_valid[q][head_rd[q][1:0]];
            idle[q] = waiting[q] == 4'd0;
        end
    end

    always_comb begin
        chosen_valid = 1'b1;
        chosen_resolve = 1'b0;
        chosen_index = 1'b0;
        chosen = '0;
        if (resolve_second) begin
            chosen_resolve = 1'b1;
            chosen[resolve_second_queue] = 1'b1;
        end else if (take_fresh) begin
            chosen_index = fresh_index;
            chosen[entry_queue[fresh_index]] = 1'b1;
        end else if (take_old) begin
            chosen[entry_queue[0]] = 1'b1;
        end else begin
            chosen_valid = 1'b0;
        end
        chosen_queue = '0;
        chosen_slot = '0;
        chosen_hit = 1'b0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (chosen[q]) begin
                chosen_queue = chosen_queue | 6'(q);
                chosen_slot = chosen_slot | head_rd[q][1:0];
                chosen_hit = chosen_hit | (slot_valid[q] & (chosen_resolve | idle[q]));
            end
        end
    end

    // The lookup takes effect only at an edge that reaches gclk_out
    assign performed = chosen_valid & open_out;
    assign lookup_write = performed;
    assign lookup_grant = chosen;
    assign lookup_resolve = chosen_resolve;

    // PORT
    // deq_req_ready is low for one cycle ahead of a resolved miss's slot,
    // while an entry waits in the skid, and while the request at the port
    // would be the 16th waiting request of its queue. A request held at the
    // port is checked against its own queue. When the next request is not yet
    // known, the port waits while any queue is at the limit.
    assign request_queue = queue_map(deq_req_queue);
    assign port_take = deq_req_valid & deq_req_ready;

    // The counts come from flops alone, so the port pins only steer the last
    // selection. The skid adds at most two requests to a queue, so the limits
    // are threshold flags of waiting, picked by the skid's queues, in place
    // of a sum for every queue.
    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            for (int k = 0; k < 4; k++) begin
                at_least[k][q] = waiting[q] >= 4'(12 + k);
            end
        end
    end

    assign same_queue = entry_valid[0] & entry_valid[1] & (entry_queue[0] == entry_queue[1]);

    assign any_near_limit = (at_least[2] != '0)
        | (entry_valid[0] & at_least[1][entry_queue[0]])
        | (entry_valid[1] & at_least[1][entry_queue[1]])
        | (same_queue & at_least[0][entry_queue[0]]);

    // A request that the port did not take at the last edge is still at the
    // port, so its queue is known from a flop. Otherwise the next request is
    // unknown, and the port waits while any queue could reach the limit.
    always_ff @(posedge clk_free) begin
        if (core_reset) begin
            held <= 1'b0;
        end else begin
            held <= deq_req_valid & ~deq_req_ready;
        end
    end

    always_ff @(posedge clk_free) begin
        held_queue <= request_queue;
    end

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            held_match[e] = entry_valid[e] & (entry_queue[e] == held_queue);
        end
    end

    assign held_at_limit = at_least[3][held_queue]
        | (at_least[2][held_queue] & (held_match[0] | held_match[1]))
        | (at_least[1][held_queue] & held_match[0] & held_match[1]);
    assign presented_at_limit = held ? held_at_limit : any_near_limit;

    always_comb begin
        pop = '0;
        if (performed && !chosen_resolve) begin
            pop[chosen_index] = 1'b1;
        end
    end

    assign remaining = entry_valid & ~pop;

    always_ff @(posedge clk_free) begin
        if (core_reset) begin
            entry_valid <= '0;
            entry_fresh <= '0;
            deq_req_ready <= 1'b0;
        end else begin
            // compact to entry 0, then append the new request
            if (remaining == 2'b10) begin
                entry_valid <= {port_take, 1'b1};
                entry_fresh <= {port_take, 1'b0};
            end else if (remaining == 2'b00) begin
                entry_valid <= {1'b0, port_take};
                entry_fresh <= {1'b0, port_take};
            end else begin
                entry_valid <= {remaining[1] | port_take, remaining[0]};
                entry_fresh <= {port_take, 1'b0};
            end
            deq_req_ready <= (remaining == 2'b00) & ~resolve_start & ~presented_at_limit;
        end
    end

    always_ff @(posedge clk_free) begin
        if (remaining == 2'b10) begin
            entry_queue[0] <= entry_queue[1];
            entry_queue[1] <= request_queue;
        end else if (remaining == 2'b00) begin
            entry_queue[0] <= request_queue;
        end else if (port_take) begin
            entry_queue[1] <= request_queue;
        end
    end

    // RESOLVE
    // A queue whose oldest waiting request now finds its cell valid takes the
    // lookup slot two edges after deq_req_ready falls.
    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            logic [1:0] slot;
            slot = head_rd[q][1:0];
            candidates[q] = (waiting[q] != 4'd0) & head_valid[q][slot]
                & ~(resolve_first & (resolve_first_queue == 6'(q)))
                & ~(resolve_second & (resolve_second_queue == 6'(q)));
        end
    end

    assign resolve_start = candidates != '0;
    assign resolve_pick = round_robin(candidates, resolve_turn);

    always_ff @(posedge clk_free) begin
        if (core_reset) begin
            resolve_first <= 1'b0;
            resolve_second <= 1'b0;
            resolve_turn <= '0;
        end else begin
            resolve_first <= resolve_start;
            resolve_second <= resolve_first;
            if (resolve_start) begin
                resolve_turn <= resolve_pick + 6'd1;
            end
        end
    end

    always_ff @(posedge clk_free) begin
        resolve_first_queue <= resolve_pick;
        resolve_second_queue <= resolve_first_queue;
    end

    // READ, DATA AND RESPONSE STAGES
    always_ff @(posedge gclk_out) begin
        if (core_reset) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
            deq_cell_valid <= 1'b0;
        end else begin
            read_valid <= chosen_valid & chosen_hit;
            data_valid <= read_valid;
            deq_cell_valid <= data_valid;
        end
    end

    always_ff @(posedge gclk_out) begin
        read_bank <= chosen_slot + chosen_queue[1:0];
        read_queue <= chosen_queue;
        data_bank <= read_bank;
        data_queue <= read_queue;
        if (data_valid) begin
            deq_cell_queue <= data_queue;
            deq_cell_data <= read_data[data_bank];
        end
    end

    assign busy = (entry_valid != '0) | resolve_first | resolve_second | read_valid | data_valid | deq_cell_valid;

endmodule
