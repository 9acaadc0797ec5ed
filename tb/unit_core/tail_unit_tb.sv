// Byte stream and rate check of ingress, tail cache and spill, with a spill-only drain stand-in.

`ifndef BUFFER_DEPTH
`define BUFFER_DEPTH 2
`endif
`ifndef CELL_ENTRIES
`define CELL_ENTRIES 4
`endif
`ifndef BURSTS
`define BURSTS 2
`endif

module tail_unit_tb;

    localparam int NUM_QUEUES = 64;
    localparam int CELL_ENTRIES = `CELL_ENTRIES;
    localparam int CELL_BITS = $clog2(CELL_ENTRIES);

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #5 clk = ~clk;

    // PORTS
    logic         in_valid;
    logic         in_ready;
    logic [255:0] in_data;
    logic [5:0]   in_queue;
    logic [5:0]   in_bytes;
    logic         in_eop;
    logic         hbm_wr_valid;
    logic         hbm_wr_ready;
    logic [27:0]  hbm_wr_addr;
    logic [255:0] hbm_wr_data;
    logic         hbm_wr_last;

    // STATE
    logic [NUM_QUEUES-1:0][4:0] fill;
    logic [NUM_QUEUES-1:0][2:0] tail_wr;
    logic [NUM_QUEUES-1:0][7:0] slot_bank;
    logic [NUM_QUEUES-1:0][2:0] tail_rd;
    logic [NUM_QUEUES-1:0][2:0] head_res;
    logic [NUM_QUEUES-1:0][2:0] head_rd;
    logic [NUM_QUEUES-1:0][3:0] head_valid;
    logic [NUM_QUEUES-1:0][3:0] waiting;
    logic [NUM_QUEUES-1:0][1:0] reads_out;
    logic [NUM_QUEUES-1:0]      in_hbm;
    logic [NUM_QUEUES-1:0]      unread;
    logic [NUM_QUEUES-1:0]      region_full;
    logic [27:0]                queue_status;

    logic       ingress_write;
    logic [5:0] ingress_queue;
    logic [4:0] ingress_fill;
    logic       ingress_complete;
    logic       ingress_bank_write;
    logic [1:0] ingress_bank_slot;
    logic [1:0] ingress_bank;

    logic        drain_issue;
    logic [5:0]  drain_queue;
    logic        drain_fire;
    logic [5:0]  drain_fire_queue;
    logic        spill_event;
    logic [5:0]  spill_event_queue;
    logic [CELL_BITS-1:0] spill_event_first;
    logic [CELL_BITS-1:0] spill_event_second;
    logic [13:0] spill_burst;
    logic        burst_event;
    logic [5:0]  burst_event_queue;
    logic [13:0] read_burst;

    logic [3:0]       bank_space;
    logic [3:0][3:0]  bank_load;
    logic             merge_grant;
    logic             beat_advance;
    logic [5:0]       beat_queue;
    logic [255:0]     beat_data;
    logic [4:0]       merge_start;
    logic [5:0]       merge_end;
    logic             merge_valid;
    logic [1:0]       merge_bank;
    logic [31:0]      merge_mask;
    logic             write_valid;
    logic [1:0]       write_bank;

    logic [1:0]          token_write_pointer;
    logic [1:0]          token_read_pointer;
    logic [1:0][5:0]     token_queue;
    logic [1:0][3:0]     token_banks;
    logic [1:0]          token_pair;
    logic [1:0][1:0][CELL_BITS-1:0] token_dest;

    logic [3:0]          capture_valid;
    logic [3:0][CELL_BITS-1:0] capture_dest;
    logic [3:0][255:0]   capture_data;

    logic [CELL_BITS-1:0] free_first;
    logic [CELL_BITS-1:0] free_second;
    logic       free_one;
    logic       free_two;
    logic       burst_room;

    logic [CELL_ENTRIES-1:0]        move_offer;
    logic [CELL_ENTRIES-1:0][5:0]   move_queue;
    logic [CELL_ENTRIES-1:0][1:0]   move_slot;
    logic [CELL_ENTRIES-1:0][255:0] cell_data;

    logic event_beat_stored;
    logic event_eop_stored;
    logic event_drop;
    logic event_bad_beat;
    logic ingress_busy;
    logic tail_busy;
    logic spill_busy;

    // DESIGN UNDER TEST
    voq_queue_state #(.NUM_QUEUES(NUM_QUEUES)) u_queue_state (
        .clk_free (clk), .gclk_in (clk), .gclk_mem (clk), .gclk_out (clk), .core_reset (reset),
        .ingress_write, .ingress_queue, .ingress_fill, .ingress_complete,
        .ingress_bank_write, .ingress_bank_slot, .ingress_bank,
        .drain_issue, .drain_grant (NUM_QUEUES'(drain_issue) << drain_queue), .drain_spill (1'b1),
        .spill_event, .spill_event_queue, .spill_burst,
        .burst_event, .burst_event_queue,
        .refill_issue (1'b0), .refill_grant ('0), .read_event (1'b0), .read_event_queue (6'd0), .read_burst,
        .return_event (1'b0), .return_event_queue (6'd0),
        .lookup_write (1'b0), .lookup_grant ('0), .lookup_resolve (1'b0),
        .head_write ('0), .head_write_queue ('0), .head_write_slot ('0),
        .queue_select (6'd0), .queue_status,
        .port_beat (in_valid), .port_request (1'b0), .busy_in (1'b1), .busy_mem (1'b1), .busy_out (1'b0),
        .wake_in (), .wake_mem (), .wake_out (), .open_in (), .open_mem (), .open_out (),
        .fill, .tail_wr, .slot_bank, .tail_rd, .head_res, .head_rd, .head_valid, .waiting, .reads_out,
        .in_hbm, .unread, .region_full
    );

    voq_ingress #(.NUM_QUEUES(NUM_QUEUES)) u_ingress (
        .clk_free (clk), .gclk_in (clk), .core_reset (reset), .open_in (1'b1), .wake_in (1'b1),
        .in_valid, .in_ready, .in_data, .in_queue, .in_bytes, .in_eop,
        .fill, .tail_wr, .slot_bank, .tail_rd, .region_full,
        .drain_fire, .drain_fire_queue, .drain_fire_spill (1'b1), .drain_ready (drain_candidates),
        .ingress_write, .ingress_queue, .ingress_fill, .ingress_complete,
        .ingress_bank_write, .ingress_bank_slot, .ingress_bank,
        .bank_space, .bank_load, .merge_grant,
        .beat_advance, .beat_queue, .beat_data, .merge_valid, .merge_bank, .merge_mask, .merge_start, .merge_end,
        .write_valid, .write_bank,
        .event_beat_stored, .event_eop_stored, .event_drop, .event_bad_beat,
        .busy (ingress_busy)
    );

    voq_tail_cache #(.BUFFER_DEPTH(`BUFFER_DEPTH), .CELL_BITS(CELL_BITS)) u_tail_cache (
        .gclk_in (clk), .core_reset (reset),
        .beat_advance, .beat_queue, .beat_data, .merge_valid, .merge_bank, .merge_mask, .merge_start, .merge_end,
        .write_valid, .write_bank, .bank_space, .bank_load, .merge_grant,
        .token_write_pointer, .token_queue, .token_banks, .token_pair, .token_dest, .token_read_pointer,
        .capture_valid, .capture_dest, .capture_data,
        .busy (tail_busy)
    );

    voq_spill #(.CELL_ENTRIES(CELL_ENTRIES), .BURSTS(`BURSTS)) u_spill (
        .gclk_mem (clk), .core_reset (reset), .hbm_base (8'hA5),
        .free_first, .free_second, .free_one, .free_two, .burst_room,
        .drain_issue, .drain_spill (1'b1),
        .spill_event, .spill_event_queue, .spill_event_first, .spill_event_second, .spill_burst,
        .move_event (1'b0), .move_event_queue (6'd0), .move_event_entry ('0), .move_event_slot (2'd0),
        .capture_valid, .capture_dest, .capture_data,
        .move_offer, .move_queue, .move_slot, .cell_data,
        .move_taken ('0), .move_take_now ('0),
        .hbm_wr_valid, .hbm_wr_ready, .hbm_wr_addr, .hbm_wr_data, .hbm_wr_last,
        .burst_event, .burst_event_queue,
        .busy (spill_busy)
    );

    // DRAIN STAND-IN
    // Spills every queue that holds two full cells, one queue a cycle, from
    // the state written the cycle before. The queue whose cell the stage
    // completed at the last edge goes first, as in the drain.
    logic [5:0] round_robin;
    logic       last_valid;
    logic [5:0] last_queue;

    logic       hint_valid;
    logic [5:0] hint_queue;
    int         use_hint = 1;

    always_ff @(posedge clk) begin
        hint_valid <= ingress_write & ingress_complete;
        hint_queue <= ingress_queue;
    end

    logic [NUM_QUEUES-1:0] drain_candidates;

    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            drain_candidates[q] = spill_ready(q) && ((token_write_pointer - token_read_pointer) != 2'd2) && free_two && burst_room;
        end
    end

    function automatic logic spill_ready(input int q);
        return ((tail_wr[q] - tail_rd[q]) >= 3'd2) && ((tail_wr[q] - tail_rd[q]) <= 3'd3) && !region_full[q]
            && !(last_valid && (last_queue == 6'(q)));
    endfunction

    always_comb begin
        drain_issue = 1'b0;
        drain_queue = '0;
        if (((token_write_pointer - token_read_pointer) != 2'd2) && free_two && burst_room) begin
            for (int k = NUM_QUEUES - 1; k >= 0; k--) begin
                int q;
                q = (int'(round_robin) + 1 + k) % NUM_QUEUES;
                if (spill_ready(q)) begin
                    drain_issue = 1'b1;
                    drain_queue = 6'(q);
                end
            end
            if (use_hint != 0 && hint_valid && spill_ready(int'(hint_queue))) begin
                drain_issue = 1'b1;
                drain_queue = hint_queue;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            token_write_pointer <= '0;
            drain_fire <= 1'b0;
            spill_event <= 1'b0;
            round_robin <= '0;
            last_valid <= 1'b0;
        end else begin
            drain_fire <= drain_issue;
            spill_event <= drain_issue;
            last_valid <= drain_issue;
            if (drain_issue) begin
                token_queue[token_write_pointer[0]] <= drain_queue;
                token_banks[token_write_pointer[0]][1:0] <= slot_bank[drain_queue][2 * tail_rd[drain_queue][1:0] +: 2];
                token_banks[token_write_pointer[0]][3:2] <= slot_bank[drain_queue][2 * (tail_rd[drain_queue][1:0] + 2'd1) +: 2];
                token_pair[token_write_pointer[0]] <= 1'b1;
                token_dest[token_write_pointer[0]][0] <= free_first;
                token_dest[token_write_pointer[0]][1] <= free_second;
                token_write_pointer <= token_write_pointer + 2'd1;
                drain_fire_queue <= drain_queue;
                spill_event_queue <= drain_queue;
                spill_event_first <= free_first;
                spill_event_second <= free_second;
                if (!(use_hint != 0 && hint_valid && drain_queue == hint_queue)) begin
                    round_robin <= drain_queue;
                end
                last_queue <= drain_queue;
            end
        end
    end

    // SCOREBOARD
    logic [7:0] expected [NUM_QUEUES][$];
    int unsigned next_burst [NUM_QUEUES];
    int errors = 0;
    int cells_out = 0;
    longint beats_in = 0;

    always @(posedge clk) begin
        if (!reset && in_valid && in_ready) begin
            beats_in++;
            if (in_bytes >= 1 && in_bytes <= 32) begin
                for (int i = 0; i < int'(in_bytes); i++) begin
                    expected[in_queue].push_back(in_data[8 * i +: 8]);
                end
            end
        end
        if (!reset && hbm_wr_valid && hbm_wr_ready) begin
            int q;
            q = int'(hbm_wr_addr[19:14]);
            if (hbm_wr_addr[27:20] != 8'hA5) begin
                $display("ERROR: " , "burst address base %h", hbm_wr_addr[27:20]);
                errors++;
            end
            if (int'(hbm_wr_addr[13:0]) != int'(next_burst[q] % 16384)) begin
                $display("ERROR: " , "queue %0d burst %0d, expected %0d", q, hbm_wr_addr[13:0], next_burst[q]);
                errors++;
            end
            if (hbm_wr_last) begin
                next_burst[q]++;
            end
            for (int i = 0; i < 32; i++) begin
                logic [7:0] want;
                if (expected[q].size() == 0) begin
                    $display("ERROR: " , "queue %0d cell with no bytes expected", q);
                    errors++;
                    break;
                end
                want = expected[q].pop_front();
                if (hbm_wr_data[8 * i +: 8] != want) begin
                    $display("ERROR: " , "queue %0d cell %0d byte %0d: %h, expected %h", q, cells_out, i, hbm_wr_data[8 * i +: 8], want);
                    errors++;
                    break;
                end
            end
            cells_out++;
        end
    end

    // TRAFFIC
    int offered_percent = 100;
    int hot_pattern = 0;
    int beat_size_min = 32;
    int beat_size_max = 32;
    int queue_mode = 0;          // 0 in turn, 1 one residue mod 4, 2 one queue, 3 random
    int queue_index = 0;
    int cycle = 0;

    always @(posedge clk) begin
        cycle++;
    end

    function automatic logic [5:0] next_queue();
        case (queue_mode)
            0: begin
                queue_index = (queue_index + 1) % NUM_QUEUES;
                return 6'(queue_index);
            end
            1: begin
                queue_index = (queue_index + 4) % NUM_QUEUES;
                return 6'(queue_index);
            end
            2: begin
                return 6'd9;
            end
            4: begin
                if (($urandom % 4) != 0) begin
                    return in_queue;
                end
                return 6'($urandom % 8);
            end
            default: begin
                return 6'($urandom % NUM_QUEUES);
            end
        endcase
    endfunction

    task automatic new_beat(input int size);
        in_queue = next_queue();
        in_bytes = 6'(size);
        for (int i = 0; i < 8; i++) begin
            in_data[32 * i +: 32] = $urandom;
        end
        in_eop = ($urandom % 4) == 0;
    endtask

    task automatic run_traffic(input int cycles, output real rate);
        longint start_beats;
        int start_cycle;
        int hot_count;
        start_beats = beats_in;
        start_cycle = cycle;
        hot_count = 0;
        for (int c = 0; c < cycles; c++) begin
            @(negedge clk);
            if (!in_valid || in_ready) begin
                logic offer;
                if (hot_pattern != 0) begin
                    offer = (hot_count % 5) != 4;
                    hot_count++;
                end else begin
                    offer = int'($urandom % 100) < offered_percent;
                end
                if (in_valid && in_ready) begin
                    in_valid = 1'b0;
                end
                if (offer) begin
                    new_beat(beat_size_min + int'($urandom % (beat_size_max - beat_size_min + 1)));
                    in_valid = 1'b1;
                end
            end else if (hot_pattern != 0) begin
                hot_count++;
            end
        end
        @(negedge clk);
        if (in_valid && in_ready) begin
            in_valid = 1'b0;
        end
        while (in_valid) begin
            @(negedge clk);
            if (in_ready) begin
                @(negedge clk);
                in_valid = 1'b0;
            end
        end
        rate = real'(beats_in - start_beats) / real'(cycle - start_cycle);
    endtask

    // Sends one padding beat of 32 bytes to every queue, twice, so that every
    // cell left partial reaches HBM
    task automatic flush_queues();
        int saved_mode;
        saved_mode = queue_mode;
        for (int round = 0; round < 3; round++) begin
            for (int q = 0; q < NUM_QUEUES; q++) begin
                @(negedge clk);
                while (in_valid && !in_ready) begin
                    @(negedge clk);
                end
                in_queue = 6'(q);
                in_bytes = 6'd32;
                for (int i = 0; i < 8; i++) begin
                    in_data[32 * i +: 32] = $urandom;
                end
                in_eop = 1'b0;
                in_valid = 1'b1;
            end
        end
        @(negedge clk);
        while (!in_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat (400) @(negedge clk);
        queue_mode = saved_mode;
    endtask

    function automatic int bytes_left();
        int left;
        left = 0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
            left += expected[q].size();
        end
        return left;
    endfunction

    // Sends one beat to queue 5 and reports whether it was taken in time
    task automatic send_one(input int size, output bit taken);
        @(negedge clk);
        in_queue = 6'd5;
        in_bytes = 6'(size);
        for (int i = 0; i < 8; i++) begin
            in_data[32 * i +: 32] = $urandom;
        end
        in_eop = 1'b0;
        in_valid = 1'b1;
        taken = 1'b0;
        for (int c = 0; c < 50; c++) begin
            @(posedge clk);
            if (in_ready) begin
                taken = 1'b1;
                break;
            end
        end
        @(negedge clk);
        if (taken) begin
            in_valid = 1'b0;
        end
    endtask

    task automatic boundary_test(input int offset);
        bit taken;
        int cells;
        hbm_ready_percent = 0;
        repeat (20) @(negedge clk);
        // bring queue 5 to the offset
        repeat (10) @(negedge clk);
        if (u_queue_state.fill[5] != 5'd0) begin
            send_one(32 - int'(u_queue_state.fill[5]), taken);
        end
        if (offset != 0) begin
            send_one(offset, taken);
        end
        // full cells until the tail holds three, then the boundary beat
        cells = 0;
        taken = 1'b1;
        while (taken && cells < 20 && (u_queue_state.tail_wr[5] - u_queue_state.tail_rd[5]) != 3'd3) begin
            send_one(32, taken);
            cells++;
            repeat (10) @(negedge clk);
        end
        if (!taken || (u_queue_state.tail_wr[5] - u_queue_state.tail_rd[5]) != 3'd3) begin
            $display("ERROR: offset %0d: the tail never held three full cells", offset);
            errors++;
        end
        send_one((offset == 0) ? 32 : 1, taken);
        if (taken) begin
            send_one(1, taken);
        end
        repeat (30) @(negedge clk);
        if (!(u_ingress.stage_valid && u_ingress.space_stall) || (u_queue_state.tail_wr[5] - u_queue_state.tail_rd[5]) != 3'd3) begin
            $display("ERROR: offset %0d: the boundary beat was not held", offset);
            errors++;
        end
        $display("BOUNDARY offset %0d: port held after %0d beats", offset, cells);
        hbm_ready_percent = 100;
        while (in_valid) begin
            @(posedge clk);
            if (in_ready) begin
                @(negedge clk);
                in_valid = 1'b0;
            end
        end
        repeat (50) @(negedge clk);
    endtask

    real rate;
    int  hbm_ready_percent = 100;
    int  minimum_rate_errors = 0;

    always @(negedge clk) begin
        hbm_wr_ready = int'($urandom % 100) < hbm_ready_percent;
    end

    int stall_space = 0;
    int stall_merge = 0;
    int stall_merge_space = 0;
    int stall_merge_forced = 0;
    int stall_merge_drain = 0;
    int stall_write = 0;
    int stall_token = 0;
    int stage_idle = 0;
    int drain_token_full = 0;
    int drain_cells_full = 0;
    int drain_burst_full = 0;
    int hbm_busy = 0;
    int bank_token = 0;
    int bank_merge = 0;
    int bank_writes = 0;
    int bank_forced = 0;
    int bank_blocked = 0;
    int bank_empty = 0;
    int bank_dead = 0;

    always @(posedge clk) begin
        if ((token_write_pointer - token_read_pointer) == 2'd2) drain_token_full++;
        else if (!free_two) drain_cells_full++;
        else if (!burst_room) drain_burst_full++;
        if (hbm_wr_valid) hbm_busy++;
        for (int b = 0; b < 4; b++) begin
            if (u_tail_cache.token_needs_bank[b] && u_tail_cache.token_granted[b]) bank_token++;
            else if (u_tail_cache.merge_read[b]) bank_merge++;
            else if (u_tail_cache.forced_write[b]) bank_forced++;
            else if (u_tail_cache.write_now[b]) bank_writes++;
            else if (u_tail_cache.buffer_count[b] == 0) bank_empty++;
            else if (u_tail_cache.head_dead[b]) bank_dead++;
            else bank_blocked++;
        end
        if (!u_ingress.stage_valid) begin
            stage_idle++;
        end else if (u_ingress.storing && !u_ingress.advance) begin
            if (u_ingress.space_stall) stall_space++;
            else if (!u_ingress.merge_ok) begin
                stall_merge++;
                if (!u_tail_cache.bank_space[u_ingress.merge_bank]) stall_merge_space++;
                else if (u_tail_cache.forced_write[u_ingress.merge_bank]) stall_merge_forced++;
                else if (u_tail_cache.merge_forward) stall_merge_drain++;
            end
            else if (!u_ingress.write_ok) stall_write++;
        end
    end

    task automatic check_rate(input string name, input real measured, input real minimum);
        $display("RATE %-28s %0.3f beats a cycle (idle %0d, stalls: space %0d merge %0d (%0d %0d %0d) write %0d drain %0d)", name, measured,
                 stage_idle, stall_space, stall_merge, stall_merge_space, stall_merge_forced, stall_merge_drain, stall_write, stall_token);
        stall_merge_space = 0;
        stall_merge_forced = 0;
        stall_merge_drain = 0;
        $display("     drain blocked: tokens %0d cells %0d bursts %0d, HBM port busy %0d", drain_token_full, drain_cells_full, drain_burst_full, hbm_busy);
        $display("     bank cycles: drain %0d merge %0d write %0d forced %0d dead %0d blocked %0d empty %0d", bank_token, bank_merge, bank_writes, bank_forced, bank_dead, bank_blocked, bank_empty);
        bank_token = 0;
        bank_merge = 0;
        bank_writes = 0;
        bank_forced = 0;
        bank_blocked = 0;
        bank_empty = 0;
        bank_dead = 0;
        drain_token_full = 0;
        drain_cells_full = 0;
        drain_burst_full = 0;
        hbm_busy = 0;
        stage_idle = 0;
        stall_space = 0;
        stall_merge = 0;
        stall_write = 0;
        stall_token = 0;
        if (measured < minimum) begin
            $display("ERROR: " , "%s rate %0.3f below %0.3f", name, measured, minimum);
            minimum_rate_errors++;
        end
    endtask

    initial begin
        if ($test$plusargs("round_robin")) begin
            use_hint = 0;
        end
        in_valid = 1'b0;
        in_data = '0;
        in_queue = '0;
        in_bytes = '0;
        in_eop = 1'b0;
        hbm_wr_ready = 1'b1;
        repeat (5) @(negedge clk);
        reset = 1'b0;
        repeat (3) @(negedge clk);

        // Offset 16 for every queue, then 32-byte beats of queues in turn
        queue_mode = 0;
        beat_size_min = 16;
        beat_size_max = 16;
        run_traffic(NUM_QUEUES, rate);
        beat_size_min = 32;
        beat_size_max = 32;
        run_traffic(4000, rate);
        check_rate("queues in turn, 32 bytes", rate, 0.8);

        // Queues of one residue mod 4 in lockstep at offset 16
        queue_mode = 1;
        queue_index = NUM_QUEUES - 4;
        run_traffic(4000, rate);
        check_rate("one residue mod 4, 32 bytes", rate, 0.8);

        // Random queue order, 32 bytes at offset 16
        queue_mode = 3;
        run_traffic(4000, rate);
        check_rate("random order, 32 bytes", rate, 0.8);

        // One hot queue in spill mode at four beats in five cycles
        queue_mode = 2;
        hot_pattern = 1;
        run_traffic(2000, rate);
        check_rate("hot queue, 4 of 5 offered", rate, 0.8 * 0.995);
        hot_pattern = 0;
        run_traffic(2000, rate);
        check_rate("hot queue, every cycle", rate, 0.0);

        // Random sizes and queues, with HBM back-pressure
        queue_mode = 3;
        beat_size_min = 1;
        beat_size_max = 32;
        run_traffic(4000, rate);
        check_rate("random queues, 1 to 32 bytes", rate, 0.8);
        hbm_ready_percent = 50;
        run_traffic(3000, rate);
        check_rate("random, HBM ready 50%", rate, 0.0);
        hbm_ready_percent = 100;

        // Runs of beats of a few queues, the drain racing each run
        queue_mode = 4;
        beat_size_min = 1;
        beat_size_max = 32;
        hbm_ready_percent = 70;
        run_traffic(6000, rate);
        check_rate("runs of a few queues", rate, 0.0);
        hbm_ready_percent = 100;

        // One-byte beats of one queue
        queue_mode = 2;
        beat_size_min = 1;
        beat_size_max = 1;
        run_traffic(2000, rate);
        check_rate("one queue, one-byte beats", rate, 0.8);

        // A full tail with the HBM port held: a cell-completing beat at offset
        // 0 and a one-byte beat at offset 31 must both wait
        boundary_test(0);
        boundary_test(31);

        // Bad beats change nothing
        queue_mode = 3;
        beat_size_min = 0;
        beat_size_max = 40;
        run_traffic(1000, rate);

        flush_queues();
        begin
            int left;
            left = bytes_left();
            // Only partial cells may stay behind
            for (int q = 0; q < NUM_QUEUES; q++) begin
                if (expected[q].size() >= 64) begin
                    $display("ERROR: " , "queue %0d holds %0d bytes after the flush", q, expected[q].size());
                    errors++;
                end
            end
            $display("cells out %0d, bytes left in partial cells %0d", cells_out, left);
        end
        if (errors == 0 && minimum_rate_errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d data errors, %0d rate errors)", errors, minimum_rate_errors);
        end
        $finish;
    end

    initial begin
        #20000000;
        $display("UNIT FAIL (watchdog)");
        $finish;
    end

endmodule
