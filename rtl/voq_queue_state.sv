// Per-queue offsets, pointers and counts, each field clocked in its writer's region.

module voq_queue_state #(
    parameter int NUM_QUEUES = 64
) (
    input  logic                              clk_free,
    input  logic                              gclk_in,
    input  logic                              gclk_mem,
    input  logic                              gclk_out,
    input  logic                              core_reset,

    // Ingress (gclk_in)
    input  logic                              ingress_write,
    input  logic [5:0]                        ingress_queue,
    input  logic [4:0]                        ingress_fill,
    input  logic                              ingress_complete,
    input  logic                              ingress_bank_write,
    input  logic [1:0]                        ingress_bank_slot,
    input  logic [1:0]                        ingress_bank,

    // Drain (gclk_mem), applied at the edge that registers the request
    input  logic                              drain_issue,
    input  logic [NUM_QUEUES-1:0]             drain_grant,       // one-hot queue
    input  logic                              drain_spill,
    input  logic                              spill_event,       // registered spill issue
    input  logic [5:0]                        spill_event_queue,
    output logic [13:0]                       spill_burst,

    // Spill (gclk_mem)
    input  logic                              burst_event,       // registered last-beat acceptance
    input  logic [5:0]                        burst_event_queue,

    // Refill (gclk_mem)
    input  logic                              refill_issue,
    input  logic [NUM_QUEUES-1:0]             refill_grant,      // one-hot queue
    input  logic                              read_event,        // registered read issue
    input  logic [5:0]                        read_event_queue,
    output logic [13:0]                       read_burst,
    input  logic                              return_event,      // registered last-beat capture
    input  logic [5:0]                        return_event_queue,

    // Dequeue lookup (gclk_out)
    input  logic                              lookup_write,
    input  logic [NUM_QUEUES-1:0]             lookup_grant,      // one-hot queue
    input  logic                              lookup_resolve,

    // Head writes (gclk_out), one a bank
    input  logic [3:0]                        head_write,
    input  logic [3:0][5:0]                   head_write_queue,
    input  logic [3:0][1:0]                   head_write_slot,

    // APB status (clk_free)
    input  logic [5:0]                        queue_select,
    output logic [27:0]                       queue_status,

    // Wake summaries, one cycle ahead of the gate enables
    input  logic                              port_beat,         // in_valid
    input  logic                              port_request,      // deq_req_valid
    input  logic                              busy_in,
    input  logic                              busy_mem,
    input  logic                              busy_out,
    output logic                              wake_in,
    output logic                              wake_mem,
    output logic                              wake_out,
    output logic                              open_in,           // copies of the gate enables
    output logic                              open_mem,
    output logic                              open_out,

    // Fields
    output logic [NUM_QUEUES-1:0][4:0]        fill,
    output logic [NUM_QUEUES-1:0][2:0]        tail_wr,
    output logic [NUM_QUEUES-1:0][7:0]        slot_bank,         // two bits per tail slot
    output logic [NUM_QUEUES-1:0][2:0]        tail_rd,
    output logic [NUM_QUEUES-1:0][2:0]        head_res,
    output logic [NUM_QUEUES-1:0][2:0]        head_rd,
    output logic [NUM_QUEUES-1:0][3:0]        head_valid,
    output logic [NUM_QUEUES-1:0][3:0]        waiting,
    output logic [NUM_QUEUES-1:0][1:0]        reads_out,
    output logic [NUM_QUEUES-1:0]             in_hbm,            // ext_alloc != ext_rd
    output logic [NUM_QUEUES-1:0]             unread,            // ext_wr != ext_rd
    output logic [NUM_QUEUES-1:0]             region_full        // ext_alloc - ext_rd = 2^14 - 2
);

    localparam logic [13:0] REGION_LIMIT = 14'h3FFE;

    logic [NUM_QUEUES-1:0][13:0] ext_alloc;
    logic [NUM_QUEUES-1:0][13:0] ext_wr;
    logic [NUM_QUEUES-1:0][13:0] ext_rd;

    logic [13:0] spill_rd;
    logic [13:0] spill_alloc_next;
    logic        spill_full;
    logic [NUM_QUEUES-1:0] read_select;    // read_event_queue, one-hot
    logic [13:0] read_rd_next;
    logic [13:0] read_alloc;
    logic [13:0] read_wr;
    logic        read_spill_match;
    logic        read_burst_match;
    logic        read_in_hbm;
    logic        read_unread;
    logic [13:0] burst_wr_next;

    // INGRESS FIELDS
    always_ff @(posedge gclk_in) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (core_reset) begin
                fill[q] <= '0;
                tail_wr[q] <= '0;
                slot_bank[q] <= 8'b11_10_01_00;
            end else if (ingress_write && (ingress_queue == 6'(q))) begin
                fill[q] <= ingress_fill;
                if (ingress_complete) begin
                    tail_wr[q] <= tail_wr[q] + 3'd1;
                end
                // Each slot's field by a constant index: Yosys's read_slang front end reads the
                // variable part-select of this field otherwise than the simulator and synthesis do.
                for (int s = 0; s < 4; s++) begin
                    if (ingress_bank_write && (ingress_bank_slot == 2'(s))) begin
                        slot_bank[q][2 * s +: 2] <= ingress_bank;
                    end
                end
            end
        end
    end

    // DRAIN AND REFILL COUNTS
    // These move at the edge of the decision, so the arbiters never see a
    // stale count of their own.
    always_ff @(posedge gclk_mem) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (core_reset) begin
                tail_rd[q] <= '0;
                head_res[q] <= '0;
                reads_out[q] <= '0;
            end else begin
                if (drain_issue && drain_grant[q]) begin
                    tail_rd[q] <= tail_rd[q] + (drain_spill ? 3'd2 : 3'd1);
                end
                if (drain_issue && !drain_spill && drain_grant[q]) begin
                    head_res[q] <= head_res[q] + 3'd1;
                end else if (refill_issue && refill_grant[q]) begin
                    head_res[q] <= head_res[q] + 3'd2;
                end
                reads_out[q] <= reads_out[q]
                    + 2'(refill_issue && refill_grant[q])
                    - 2'(return_event && (return_event_queue == 6'(q)));
            end
        end
    end

    // HBM POINTERS
    // A pointer moves one cycle after its event, from the registered event and
    // the pointers muxed by its queue. The flags that the arbiters need at
    // once are set or cleared at the event's own edge, and those immediate
    // updates win over the pipelined ones.
    assign spill_burst = ext_alloc[spill_event_queue];
    assign spill_rd = ext_rd[spill_event_queue] + 14'(read_event && (read_event_queue == spill_event_queue));
    assign spill_alloc_next = spill_burst + 14'd1;
    assign spill_full = (spill_alloc_next - spill_rd) == REGION_LIMIT;

    // The read's pointers are selected by a one-hot copy of its queue, taken
    // with the grant, which saves the decode of read_event_queue. An event of
    // the same queue moves both sides of a comparison by one, so it picks the
    // comparison with the old read pointer rather than adding to the pointer.
    always_ff @(posedge gclk_mem) begin
        if (refill_issue) begin
            read_select <= refill_grant;
        end
    end

    always_comb begin
        read_burst = '0;
        read_alloc = '0;
        read_wr = '0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (read_select[q]) begin
                read_burst = read_burst | ext_rd[q];
                read_alloc = read_alloc | ext_alloc[q];
                read_wr = read_wr | ext_wr[q];
            end
        end
    end

    assign read_rd_next = read_burst + 14'd1;
    assign read_spill_match = spill_event & (spill_event_queue == read_event_queue);
    assign read_burst_match = burst_event & (burst_event_queue == read_event_queue);
    assign read_in_hbm = read_spill_match ? (read_alloc != read_burst) : (read_alloc != read_rd_next);
    assign read_unread = read_burst_match ? (read_wr != read_burst) : (read_wr != read_rd_next);

    assign burst_wr_next = ext_wr[burst_event_queue] + 14'd1;

    always_ff @(posedge gclk_mem) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (core_reset) begin
                ext_alloc[q] <= '0;
                ext_wr[q] <= '0;
                ext_rd[q] <= '0;
                in_hbm[q] <= 1'b0;
                unread[q] <= 1'b0;
                region_full[q] <= 1'b0;
            end else begin
                if (spill_event && (spill_event_queue == 6'(q))) begin
                    ext_alloc[q] <= spill_alloc_next;
                end
                if (read_event && read_select[q]) begin
                    ext_rd[q] <= read_rd_next;
                end
                if (burst_event && (burst_event_queue == 6'(q))) begin
                    ext_wr[q] <= burst_wr_next;
                end

                if (drain_issue && drain_spill && drain_grant[q]) begin
                    in_hbm[q] <= 1'b1;
                end else if (read_event && read_select[q]) begin
                    in_hbm[q] <= read_in_hbm;
                end

                if (burst_event && (burst_event_queue == 6'(q))) begin
                    unread[q] <= 1'b1;
                end else if (read_event && read_select[q]) begin
                    unread[q] <= read_unread;
                end

                if (refill_issue && refill_grant[q]) begin
                    region_full[q] <= 1'b0;
                end else if (spill_event && (spill_event_queue == 6'(q))) begin
                    region_full[q] <= spill_full;
                end
            end
        end
    end

    // HEAD FIELDS
    // A looked-up queue takes its oldest head cell if that cell is valid and,
    // for a new request, no earlier request of the queue waits. Otherwise a
    // new request waits.
    logic [NUM_QUEUES-1:0] take;
    logic [NUM_QUEUES-1:0] wait_new;
    logic [NUM_QUEUES-1:0] release_old;

    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            logic hit;
            hit = head_valid[q][head_rd[q][1:0]] & (lookup_resolve | (waiting[q] == 4'd0));
            take[q] = lookup_write & lookup_grant[q] & hit;
            wait_new[q] = lookup_write & lookup_grant[q] & ~lookup_resolve & ~hit;
            release_old[q] = lookup_write & lookup_grant[q] & lookup_resolve & hit;
        end
    end

    always_ff @(posedge gclk_out) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (core_reset) begin
                head_rd[q] <= '0;
                head_valid[q] <= '0;
                waiting[q] <= '0;
            end else begin
                if (take[q]) begin
                    head_rd[q] <= head_rd[q] + 3'd1;
                end
                for (int s = 0; s < 4; s++) begin
                    logic written;
                    written = 1'b0;
                    for (int b = 0; b < 4; b++) begin
                        if (head_write[b] && (head_write_queue[b] == 6'(q)) && (head_write_slot[b] == 2'(s))) begin
                            written = 1'b1;
                        end
                    end
                    if (written) begin
                        head_valid[q][s] <= 1'b1;
                    end else if (take[q] && (head_rd[q][1:0] == 2'(s))) begin
                        head_valid[q][s] <= 1'b0;
                    end
                end
                waiting[q] <= waiting[q] + 4'(wait_new[q]) - 4'(release_old[q]);
            end
        end
    end

    // WAKE SUMMARIES
    // Each gate's enable flop takes wake one edge before the edge that it
    // gates, so a wake term must be high in the cycle before the work. Every
    // term is a flop output or a port input, and every flop that holds a
    // pulse or a hand-over to another region is among the busy terms.
    logic reads_pending;

    assign reads_pending = reads_out != '0;
    assign wake_in = port_beat | busy_in;
    assign wake_mem = busy_mem | reads_pending;
    assign wake_out = port_request | busy_out;

    // The enables themselves live in the clock control. These copies, with
    // the same inputs, tell a region's neighbours whether it takes the next
    // edge.
    always_ff @(posedge clk_free) begin
        open_in <= wake_in | core_reset;
        open_mem <= wake_mem | core_reset;
        open_out <= wake_out | core_reset;
    end

    // QUEUE STATUS
    logic [13:0] status_held;
    logic [1:0]  status_tail;
    logic [2:0]  status_head;
    logic [3:0]  status_valid;

    assign status_held = ext_alloc[queue_select] - ext_rd[queue_select];
    assign status_tail = tail_wr[queue_select][1:0] - tail_rd[queue_select][1:0];
    assign status_valid = head_valid[queue_select];
    assign status_head = 3'(status_valid[0]) + 3'(status_valid[1]) + 3'(status_valid[2]) + 3'(status_valid[3]);

    // A build with fewer queues shows zeros for a queue it does not have
    always_ff @(posedge clk_free) begin
        if (core_reset) begin
            queue_status <= '0;
        end else if (32'(queue_select) >= NUM_QUEUES) begin
            queue_status <= '0;
        end else begin
            queue_status <= {waiting[queue_select], status_head, fill[queue_select], status_tail, status_held};
        end
    end

endmodule
