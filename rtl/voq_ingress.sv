// Ingress port skid, fill-offset stage and byte rotator.

module voq_ingress #(
    parameter int NUM_QUEUES = 64
) (
    input  logic                              clk_free,
    input  logic                              gclk_in,
    input  logic                              core_reset,
    input  logic                              open_in,           // gclk_in ticks at the next edge
    input  logic                              wake_in,           // gclk_in will tick at the edge after next

    // Port
    input  logic                              in_valid,
    output logic                              in_ready,
    input  logic [255:0]                      in_data,
    input  logic [5:0]                        in_queue,
    input  logic [5:0]                        in_bytes,
    input  logic                              in_eop,

    // Queue state
    input  logic [NUM_QUEUES-1:0][4:0]        fill,
    input  logic [NUM_QUEUES-1:0][2:0]        tail_wr,
    input  logic [NUM_QUEUES-1:0][7:0]        slot_bank,
    input  logic [NUM_QUEUES-1:0][2:0]        tail_rd,
    input  logic [NUM_QUEUES-1:0]             region_full,

    // Drain release registered at the last edge
    input  logic                              drain_fire,
    input  logic [5:0]                        drain_fire_queue,
    input  logic                              drain_fire_spill,
    input  logic [NUM_QUEUES-1:0]             drain_ready,       // queues the drain could serve now

    // State writes
    output logic                              ingress_write,
    output logic [5:0]                        ingress_queue,
    output logic [4:0]                        ingress_fill,
    output logic                              ingress_complete,
    output logic                              ingress_bank_write,
    output logic [1:0]                        ingress_bank_slot,
    output logic [1:0]                        ingress_bank,

    // Tail cache
    input  logic [3:0]                        bank_space,
    input  logic [3:0][3:0]                   bank_load,
    input  logic                              merge_grant,
    output logic                              beat_advance,
    output logic [5:0]                        beat_queue,
    output logic [255:0]                      beat_data,
    output logic                              merge_valid,
    output logic [1:0]                        merge_bank,
    output logic [31:0]                       merge_mask,
    output logic [4:0]                        merge_start,
    output logic [5:0]                        merge_end,
    output logic                              write_valid,
    output logic [1:0]                        write_bank,

    // Events, one cycle each
    output logic                              event_beat_stored,
    output logic                              event_eop_stored,
    output logic                              event_drop,
    output logic                              event_bad_beat,

    // Queue whose cell was completed at the last edge
    output logic                              completed_valid,
    output logic [5:0]                        completed_queue,

    output logic                              busy
);

    // SKID (gclk_in)
    logic [1:0][255:0] skid_data;
    logic [1:0][5:0]   skid_queue;
    logic [1:0][5:0]   skid_bytes;
    logic [1:0]        skid_eop;
    logic              skid_head;
    logic [1:0]        skid_count;
    logic              skid_push;
    logic              skid_pop;
    logic [1:0]        skid_count_next;
    logic              skid_tail;
    logic [5:0]        head_queue;
    logic              after_reset;         // no beat taken since the core reset
    logic              head_waits;
    logic              stage_waits;
    logic [4:0]        load_fill;
    logic [5:0]        head_total;
    logic [2:0]        head_full_cells;
    logic [5:0]        head_bytes;

    // FILL-OFFSET STAGE (gclk_in)
    logic              stage_valid;
    logic [255:0]      stage_data;
    logic [5:0]        stage_queue;
    logic [5:0]        stage_bytes;
    logic              stage_eop;
    logic [4:0]        stage_fill;
    logic [2:0]        stage_tail_wr;
    logic [7:0]        stage_banks;
    logic [1:0]        stage_partial_bank;  // bank of the partial cell, from stage_banks
    logic [2:0]        stage_tail_rd;
    logic              stage_region_full;

    logic              stage_load;
    logic              stage_match;
    logic              bad;
    logic              drop;
    logic              storing;
    logic [5:0]        total;
    logic              completes;
    logic              overflow;
    logic [4:0]        fill_next;
    logic [2:0]        tail_wr_next;
    logic [7:0]        banks_next;
    logic [2:0]        load_tail_wr;
    logic [7:0]        load_banks;
    logic              release_match;
    logic [1:0]        release_count;
    logic [2:0]        stored_cells;
    logic [2:0]        three_full;          // by release of 0, 1 or 2 cells
    logic              tail_full;
    logic              space_stall;
    logic [1:0]        partial_slot;
    logic [1:0]        choice_slot;
    logic              choosing;
    logic [2:0][3:0]   live_by_release;
    logic [3:0]        live_banks;
    logic [3:0]        candidates;
    logic [3:0]        chosen;
    logic [1:0]        chosen_bank;
    logic [3:0][3:0]   better;
    logic              merge_ok;
    logic              write_ok;
    logic              advance;

    // PORT SKID
    function automatic logic [5:0] queue_map(input logic [5:0] raw);
        if (NUM_QUEUES < 64 && raw >= 6'(NUM_QUEUES)) begin
            return raw - 6'(NUM_QUEUES);
        end
        return raw;
    endfunction

    // in_ready is high only in cycles whose closing edge reaches gclk_in, which
    // is the case exactly when wake_in was high in the cycle before. After a
    // core reset the region stays awake until the first beat, so the port is
    // ready as soon as the reset ends.
    assign skid_push = in_valid & in_ready;
    assign skid_pop = stage_load & open_in;
    assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
    assign skid_tail = skid_head ^ (skid_count == 2'd1);
    assign head_queue = queue_map(skid_queue[skid_head]);

    // The port holds two beats in all while the beat in the fill-offset stage
    // waits for tail space. The head entry's state, read a cycle early, tells
    // whether it will wait when it enters the stage, unless the drain can
    // free a slot of its queue at the same edge.
    assign head_bytes = skid_bytes[skid_head];
    assign head_total = 6'(load_fill) + head_bytes;
    assign head_full_cells = load_tail_wr - tail_rd[head_queue];
    assign head_waits = (skid_count != 2'd0) & (head_bytes != 6'd0) & (head_bytes <= 6'd32) & ~region_full[head_queue]
        & (head_total >= 6'd32) & (head_full_cells == 3'd3) & ~drain_ready[head_queue];
    assign stage_waits = (stage_valid & storing & space_stall) | head_waits;

    always_ff @(posedge clk_free) begin
        if (core_reset) begin
            in_ready <= 1'b0;
            after_reset <= 1'b1;
        end else begin
            in_ready <= wake_in & (skid_count_next != 2'd2) & ~(stage_waits & (skid_count_next != 2'd0));
            if (skid_push) begin
                after_reset <= 1'b0;
            end
        end
    end

    always_ff @(posedge gclk_in) begin
        if (core_reset) begin
            skid_head <= 1'b0;
            skid_count <= '0;
        end else begin
            skid_count <= skid_count + 2'(skid_push) - 2'(stage_load);
            if (stage_load) begin
                skid_head <= ~skid_head;
            end
        end
    end

    always_ff @(posedge gclk_in) begin
        if (skid_push) begin
            skid_data[skid_tail] <= in_data;
            skid_queue[skid_tail] <= in_queue;
            skid_bytes[skid_tail] <= in_bytes;
            skid_eop[skid_tail] <= in_eop;
        end
    end

    // BEAT ARITHMETIC
    assign bad = (stage_bytes == 6'd0) | (stage_bytes > 6'd32);
    assign total = 6'(stage_fill) + stage_bytes;
    assign completes = total >= 6'd32;
    assign overflow = total > 6'd32;
    assign fill_next = total[4:0];

    // The drain's release of this edge is not in the state that was read a
    // cycle early. The checks are worked out from the stage's flops for each
    // release it can see, and the queue comparison only picks one at the end.
    assign release_match = drain_fire & (drain_fire_queue == stage_queue);
    assign release_count = release_match ? (drain_fire_spill ? 2'd2 : 2'd1) : 2'd0;
    assign stored_cells = stage_tail_wr - stage_tail_rd;

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            three_full[r] = stored_cells == 3'(3 + r);
        end
    end

    assign tail_full = release_match ? (drain_fire_spill ? three_full[2] : three_full[1]) : three_full[0];

    assign drop = ~bad & stage_region_full & tail_full;
    assign storing = stage_valid & ~bad & ~drop;
    assign space_stall = completes & tail_full;

    // BANK CHOICE
    // A cell that starts at offset 0 or an overflow cell takes the least-loaded
    // bank that holds no live cell of its queue.
    assign partial_slot = stage_tail_wr[1:0];
    assign choosing = (stage_fill == 5'd0) | overflow;
    assign choice_slot = (stage_fill == 5'd0) ? partial_slot : partial_slot + 2'd1;

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            logic [1:0] tail_rd_after;
            logic [2:0] full_after;
            logic [3:0] live_slots;
            tail_rd_after = stage_tail_rd[1:0] + 2'(r);
            full_after = stored_cells - 3'(r);
            for (int s = 0; s < 4; s++) begin
                live_slots[s] = ((2'(s) - tail_rd_after) < full_after[1:0]) & (full_after != 3'd0);
            end
            if (stage_fill != 5'd0) begin
                live_slots[partial_slot] = 1'b1;
            end
            live_by_release[r] = '0;
            for (int s = 0; s < 4; s++) begin
                if (live_slots[s]) begin
                    live_by_release[r][stage_banks[2 * s +: 2]] = 1'b1;
                end
            end
        end
    end

    assign live_banks = live_by_release[release_count];

    assign candidates = ~live_banks & bank_space;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int c = 0; c < 4; c++) begin
                better[b][c] = (bank_load[b] < bank_load[c]) | ((bank_load[b] == bank_load[c]) & (b <= c));
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            chosen[b] = candidates[b];
            for (int c = 0; c < 4; c++) begin
                if (candidates[c] && !better[b][c]) begin
                    chosen[b] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        chosen_bank = 2'd0;
        for (int b = 3; b >= 0; b--) begin
            if (chosen[b]) begin
                chosen_bank = 2'(b);
            end
        end
    end

    // TAIL REQUESTS
    assign merge_bank = stage_partial_bank;
    assign merge_ok = (stage_fill == 5'd0) | merge_grant;
    assign write_ok = ~choosing | (candidates != 4'd0);

    assign advance = stage_valid & (~storing | (~space_stall & merge_ok & write_ok));

    assign beat_advance = advance & storing;
    assign beat_queue = stage_queue;
    assign merge_valid = stage_fill != 5'd0;
    assign write_valid = choosing;
    assign write_bank = chosen_bank;

    assign merge_start = stage_fill;
    assign merge_end = completes ? 6'd32 : total;

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            merge_mask[j] = (5'(j) >= stage_fill) & (6'(j) < total);
        end
    end

    // BYTE ROTATOR
    logic [255:0] rotate_1;
    logic [255:0] rotate_2;
    logic [255:0] rotate_4;
    logic [255:0] rotate_8;

    assign rotate_1 = stage_fill[0] ? {stage_data[247:0], stage_data[255:248]} : stage_data;
    assign rotate_2 = stage_fill[1] ? {rotate_1[239:0], rotate_1[255:240]} : rotate_1;
    assign rotate_4 = stage_fill[2] ? {rotate_2[223:0], rotate_2[255:224]} : rotate_2;
    assign rotate_8 = stage_fill[3] ? {rotate_4[191:0], rotate_4[255:192]} : rotate_4;
    assign beat_data = stage_fill[4] ? {rotate_8[127:0], rotate_8[255:128]} : rotate_8;

    // STATE WRITES
    assign tail_wr_next = stage_tail_wr + 3'(completes);

    always_comb begin
        banks_next = stage_banks;
        // Each slot's field by a constant index: Yosys's read_slang front end reads the variable
        // part-select of this field otherwise than the simulator and synthesis do.
        for (int s = 0; s < 4; s++) begin
            if (choosing && (choice_slot == 2'(s))) begin
                banks_next[2 * s +: 2] = chosen_bank;
            end
        end
    end

    assign ingress_write = beat_advance;
    assign ingress_queue = stage_queue;
    assign ingress_fill = fill_next;
    assign ingress_complete = completes;
    assign ingress_bank_write = choosing;
    assign ingress_bank_slot = choice_slot;
    assign ingress_bank = chosen_bank;

    // FILL-OFFSET STAGE
    // The state of the skid's head entry is read a cycle early. When the beat
    // ahead is of the same queue, its update is taken instead, so the loop is
    // the 5-bit add and this 2:1 mux.
    assign stage_load = (skid_count != 2'd0) & (~stage_valid | advance);
    assign stage_match = stage_valid & (head_queue == stage_queue);

    always_ff @(posedge gclk_in) begin
        if (core_reset) begin
            stage_valid <= 1'b0;
        end else if (stage_load) begin
            stage_valid <= 1'b1;
        end else if (advance) begin
            stage_valid <= 1'b0;
        end
    end

    always_comb begin
        if (stage_match && storing) begin
            load_tail_wr = tail_wr_next;
            load_banks = banks_next;
            load_fill = fill_next;
        end else if (stage_match) begin
            load_tail_wr = stage_tail_wr;
            load_banks = stage_banks;
            load_fill = stage_fill;
        end else begin
            load_tail_wr = tail_wr[head_queue];
            load_banks = slot_bank[head_queue];
            load_fill = fill[head_queue];
        end
    end

    always_ff @(posedge gclk_in) begin
        if (stage_load) begin
            stage_data <= skid_data[skid_head];
            stage_queue <= head_queue;
            stage_bytes <= skid_bytes[skid_head];
            stage_eop <= skid_eop[skid_head];
            stage_fill <= load_fill;
            stage_tail_wr <= load_tail_wr;
            stage_banks <= load_banks;
            stage_partial_bank <= load_banks[2 * load_tail_wr[1:0] +: 2];
            stage_tail_rd <= tail_rd[head_queue];
            stage_region_full <= region_full[head_queue];
        end else begin
            stage_tail_rd <= tail_rd[stage_queue];
            stage_region_full <= region_full[stage_queue];
        end
    end

    // EVENTS
    always_ff @(posedge gclk_in) begin
        if (core_reset) begin
            event_beat_stored <= 1'b0;
            event_eop_stored <= 1'b0;
            event_drop <= 1'b0;
            event_bad_beat <= 1'b0;
            completed_valid <= 1'b0;
        end else begin
            completed_valid <= beat_advance & completes;
            event_beat_stored <= beat_advance;
            event_eop_stored <= beat_advance & stage_eop;
            event_drop <= advance & drop;
            event_bad_beat <= advance & bad;
        end
    end

    always_ff @(posedge gclk_in) begin
        if (beat_advance) begin
            completed_queue <= stage_queue;
        end
    end

    assign busy = (skid_count != 2'd0) | stage_valid | event_beat_stored | event_eop_stored | event_drop | event_bad_beat
        | completed_valid | after_reset;

endmodule
