// Byte stream, rate and hit-latency check of the whole core, with simple HBM and scheduler stand-ins.

`timescale 1ps/1ps

module core_unit_tb;

    localparam int NUM_QUEUES = 64;
    localparam int HBM_LATENCY = 96;

`ifndef RATE_LATENCY
`define RATE_LATENCY 44
`endif

    // CLOCKS AND RESETS
    logic clk_core = 1'b0;
    logic pclk = 1'b0;
    logic core_rst_n = 1'b0;
    logic presetn = 1'b0;

    always begin
        #470 clk_core = 1'b1;
        #471 clk_core = 1'b0;
    end

    always #5000 pclk = ~pclk;

    // PORTS
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [255:0] in_data = '0;
    logic [5:0]   in_queue = '0;
    logic [5:0]   in_bytes = '0;
    logic         in_eop = 1'b0;
    logic         deq_req_valid = 1'b0;
    logic         deq_req_ready;
    logic [5:0]   deq_req_queue = '0;
    logic         deq_cell_valid;
    logic [5:0]   deq_cell_queue;
    logic [255:0] deq_cell_data;
    logic         hbm_wr_valid;
    logic         hbm_wr_ready = 1'b1;
    logic [27:0]  hbm_wr_addr;
    logic [255:0] hbm_wr_data;
    logic         hbm_wr_last;
    logic         hbm_rd_req_valid;
    logic         hbm_rd_req_ready = 1'b1;
    logic [27:0]  hbm_rd_req_addr;
    logic [7:0]   hbm_rd_req_tag;
    logic         hbm_rd_valid = 1'b0;
    logic         hbm_rd_ready;
    logic [255:0] hbm_rd_data = '0;
    logic [7:0]   hbm_rd_tag = '0;
    logic         hbm_rd_last = 1'b0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [23:0]  scan_out;

    wasat_voq #(.NUM_QUEUES(NUM_QUEUES)) dut (
        .clk_core, .pclk, .scan_clk (1'b0), .core_rst_n, .presetn,
        .scan_mode (1'b0), .scan_en (1'b0), .scan_in (24'd0), .scan_out,
        .in_valid, .in_ready, .in_data, .in_queue, .in_bytes, .in_eop,
        .deq_req_valid, .deq_req_ready, .deq_req_queue, .deq_cell_valid, .deq_cell_queue, .deq_cell_data,
        .hbm_wr_valid, .hbm_wr_ready, .hbm_wr_addr, .hbm_wr_data, .hbm_wr_last,
        .hbm_rd_req_valid, .hbm_rd_req_ready, .hbm_rd_req_addr, .hbm_rd_req_tag,
        .hbm_rd_valid, .hbm_rd_ready, .hbm_rd_data, .hbm_rd_tag, .hbm_rd_last,
        .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr
    );

    int errors = 0;
    longint cycle = 0;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        $display("ERROR at cycle %0d: %s", cycle, message);
        errors++;
    endtask

    // APB
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] result);
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= value;
        @(posedge pclk);
        apb_penable <= 1'b1;
        do begin
            @(posedge pclk);
        end while (!apb_pready);
        result = apb_prdata;
        if (apb_pslverr) begin
            fail($sformatf("APB access to %h failed", address));
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    // SCOREBOARD
    // Expected bytes of every queue, and the cells that are complete
    logic [7:0]  stream [NUM_QUEUES][$];
    longint      bytes_in [NUM_QUEUES];
    longint      cells_requested [NUM_QUEUES];
    longint      cells_returned [NUM_QUEUES];
    longint      beats_in = 0;
    longint      cells_out = 0;
    int          latency_worst_hit = 0;
    int          latency_hits = 0;
    longint      request_cycle [NUM_QUEUES][$];
    bit          request_hit [NUM_QUEUES][$];

    always @(posedge clk_core) begin
        if (core_rst_n && in_valid && in_ready) begin
            beats_in++;
            if (in_bytes >= 1 && in_bytes <= 32) begin
                for (int i = 0; i < int'(in_bytes); i++) begin
                    stream[in_queue].push_back(in_data[8 * i +: 8]);
                end
                bytes_in[in_queue] += longint'(in_bytes);
            end
        end
    end

    // A request is a hit when its cell is valid in the head cache and no
    // earlier request of its queue waits, seen in the state after the edge
    // that takes it.
    function automatic bit head_hit(input int q);
        logic [2:0] slot;
        slot = dut.u_queue_state.head_rd[q];
        return (dut.u_queue_state.waiting[q] == 4'd0) && dut.u_queue_state.head_valid[q][slot[1:0]];
    endfunction

    always @(posedge clk_core) begin
        if (core_rst_n && deq_req_valid && deq_req_ready) begin
            cells_requested[deq_req_queue]++;
            request_cycle[deq_req_queue].push_back(cycle);
            request_hit[deq_req_queue].push_back(head_hit(int'(deq_req_queue)) && (request_cycle[deq_req_queue].size() == 1));
        end
        if (core_rst_n && deq_cell_valid) begin
            int q;
            longint taken;
            bit hit;
            q = int'(deq_cell_queue);
            cells_out++;
            cells_returned[q]++;
            if (request_cycle[q].size() == 0) begin
                fail($sformatf("queue %0d cell with no request", q));
            end else begin
                taken = request_cycle[q].pop_front();
                hit = request_hit[q].pop_front();
                if (hit) begin
                    latency_hits++;
                    if (int'(cycle - taken) > latency_worst_hit) begin
                        latency_worst_hit = int'(cycle - taken);
                    end
                    if (cycle - taken != 4) begin
                        fail($sformatf("queue %0d hit returned after %0d cycles", q, cycle - taken));
                    end
                end
            end
            for (int i = 0; i < 32; i++) begin
                logic [7:0] want;
                if (stream[q].size() == 0) begin
                    fail($sformatf("queue %0d cell beyond its bytes", q));
                    break;
                end
                want = stream[q].pop_front();
                if (deq_cell_data[8 * i +: 8] != want) begin
                    fail($sformatf("queue %0d cell %0d byte %0d: %h, expected %h", q, cells_returned[q], i, deq_cell_data[8 * i +: 8], want));
                    break;
                end
            end
        end
    end

    // HBM STAND-IN
    // Writes land in a memory by burst address. A read returns after
    // HBM_LATENCY cycles; bursts that are due go out in a random order.
    logic [511:0] hbm_memory [logic [27:0]];
    bit           hbm_reading [logic [27:0]];
    logic [255:0] write_first;
    bit           write_second = 1'b0;
    int           wr_ready_percent = 100;
    int           rd_ready_percent = 100;
    int           read_spread = 0;
    int           hbm_latency = HBM_LATENCY;
    int           read_latency_worst = 0;
    int           rate_phase_latency = 0;

    typedef struct {
        logic [27:0] addr;
        logic [7:0]  tag;
        longint      due;
    } read_t;

    read_t reads [$];
    read_t current;
    bit    returning = 1'b0;
    bit    return_second = 1'b0;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            reads.delete();
            returning <= 1'b0;
            write_second <= 1'b0;
            hbm_rd_valid <= 1'b0;
        end else begin
            if (hbm_wr_valid && hbm_wr_ready) begin
                if (!hbm_wr_last) begin
                    if (write_second) begin
                        fail("write burst without its last beat");
                    end
                    write_first = hbm_wr_data;
                    write_second <= 1'b1;
                end else begin
                    if (!write_second) begin
                        fail("last beat without a first");
                    end
                    if (hbm_reading.exists(hbm_wr_addr)) begin
                        fail($sformatf("burst %h rewritten while its read is out", hbm_wr_addr));
                    end
                    hbm_memory[hbm_wr_addr] = {hbm_wr_data, write_first};
                    write_second <= 1'b0;
                end
            end
            if (hbm_rd_req_valid && hbm_rd_req_ready) begin
                read_t request;
                if (!hbm_memory.exists(hbm_rd_req_addr)) begin
                    fail($sformatf("read of burst %h that was never written", hbm_rd_req_addr));
                end
                request.addr = hbm_rd_req_addr;
                request.tag = hbm_rd_req_tag;
                request.due = cycle + hbm_latency - longint'($urandom % (read_spread + 1));
                hbm_reading[hbm_rd_req_addr] = 1'b1;
                reads.push_back(request);
            end

            // Return beats
            if (hbm_rd_valid && hbm_rd_ready) begin
                if (return_second) begin
                    hbm_reading.delete(current.addr);
                    returning = 1'b0;
                    return_second = 1'b0;
                    hbm_rd_valid <= 1'b0;
                end else begin
                    return_second = 1'b1;
                end
            end
            if (!returning) begin
                int pick;
                pick = -1;
                for (int i = 0; i < reads.size(); i++) begin
                    if (reads[i].due <= cycle && (pick < 0 || (read_spread != 0 && ($urandom % 2) == 0))) begin
                        pick = i;
                    end
                end
                if (pick >= 0) begin
                    if (int'(cycle - (reads[pick].due - hbm_latency)) > read_latency_worst) begin
                        read_latency_worst = int'(cycle - (reads[pick].due - hbm_latency));
                    end
                    current = reads[pick];
                    reads.delete(pick);
                    returning = 1'b1;
                    return_second = 1'b0;
                end
            end
            if (returning && int'($urandom % 100) < rd_ready_percent) begin
                hbm_rd_valid <= 1'b1;
                hbm_rd_tag <= current.tag;
                hbm_rd_last <= return_second;
                hbm_rd_data <= return_second ? hbm_memory[current.addr][511:256] : hbm_memory[current.addr][255:0];
            end else if (!(hbm_rd_valid && !hbm_rd_ready)) begin
                hbm_rd_valid <= 1'b0;
            end
        end
    end

    always @(negedge clk_core) begin
        hbm_wr_ready <= int'($urandom % 100) < wr_ready_percent;
        hbm_rd_req_ready <= int'($urandom % 100) < rd_ready_percent;
    end

    // INGRESS DRIVER
    int ingress_mode = 0;          // 0 off, 1 in turn, 2 one residue mod 4, 3 one queue, 4 random
    int ingress_percent = 80;
    int beat_size_min = 32;
    int beat_size_max = 32;
    int ingress_queues = NUM_QUEUES;
    int ingress_index = 0;
    int hot_queue = 7;

    function automatic logic [5:0] ingress_next();
        case (ingress_mode)
            1: ingress_index = (ingress_index + 1) % ingress_queues;
            2: ingress_index = (ingress_index + 4) % NUM_QUEUES;
            3: ingress_index = hot_queue;
            default: ingress_index = int'($urandom % NUM_QUEUES);
        endcase
        return 6'(ingress_index);
    endfunction

    always @(negedge clk_core) begin
        if (!in_valid || in_ready) begin
            in_valid <= 1'b0;
            if (ingress_mode != 0 && int'($urandom % 100) < ingress_percent) begin
                in_valid <= 1'b1;
                in_queue <= ingress_next();
                in_bytes <= 6'(beat_size_min + int'($urandom % (beat_size_max - beat_size_min + 1)));
                in_eop <= ($urandom % 4) == 0;
                for (int i = 0; i < 8; i++) begin
                    in_data[32 * i +: 32] <= $urandom;
                end
            end
        end
    end

    // SCHEDULER STAND-IN
    // Requests only complete cells, in turn over egress_queues queues.
    int egress_mode = 0;           // 0 off, 1 in turn, 2 one residue mod 4
    int egress_queues = NUM_QUEUES;
    int egress_index = 0;
    int egress_percent = 100;

    function automatic bit cell_available(input int q);
        return cells_requested[q] < (bytes_in[q] / 32) && (cells_requested[q] - cells_returned[q]) < 15;
    endfunction

    always @(negedge clk_core) begin
        if (!deq_req_valid || deq_req_ready) begin
            deq_req_valid <= 1'b0;
            if (egress_mode != 0 && int'($urandom % 100) < egress_percent) begin
                for (int k = 0; k < NUM_QUEUES; k++) begin
                    int q;
                    if (egress_mode == 1) begin
                        q = (egress_index + 1 + k) % egress_queues;
                    end else begin
                        q = ((egress_index / 4 + 1 + k) % 16) * 4;
                    end
                    if (cell_available(q)) begin
                        deq_req_valid <= 1'b1;
                        deq_req_queue <= 6'(q);
                        egress_index = q;
                        break;
                    end
                    if (k >= egress_queues) begin
                        break;
                    end
                end
            end
        end
    end

    // DEQUEUE STATISTICS
    int lookups_hit = 0;
    int lookups_miss = 0;
    int lookups_resolved = 0;
    int ready_low = 0;
    int request_waits = 0;
    int return_stalls = 0;
    int return_beats = 0;
    int head_blocked = 0;
    int read_queue_full = 0;

    always @(posedge clk_core) begin
        if (core_rst_n) begin
            if (dut.u_dequeue.performed) begin
                if (dut.u_dequeue.chosen_resolve) lookups_resolved++;
                else if (dut.u_dequeue.chosen_hit) lookups_hit++;
                else lookups_miss++;
            end
            if (!deq_req_ready) ready_low++;
            if (deq_req_valid && !deq_req_ready) request_waits++;
            if (hbm_rd_valid && !hbm_rd_ready) return_stalls++;
            if (hbm_rd_valid && hbm_rd_ready) return_beats++;
            if (dut.u_head_cache.offer != 0 && dut.u_head_cache.head_write == 0) head_blocked++;
            if (!dut.u_refill.queue_room) read_queue_full++;
        end
    end

    // Return path checks
    always @(posedge clk_core) begin
        if (core_rst_n && hbm_rd_valid && hbm_rd_ready) begin
            if (!dut.open_mem) begin
                fail("return beat taken at an edge that gclk_mem does not reach");
            end
            if (dut.u_refill.entry_full[dut.u_refill.capture_entry] && !dut.u_refill.entry_release[dut.u_refill.capture_entry]) begin
                fail("return beat captured into a full entry");
            end
        end
    end

    task automatic dequeue_statistics();
        $display("     lookups: hit %0d miss %0d resolved %0d; ready low %0d, request waiting %0d",
                 lookups_hit, lookups_miss, lookups_resolved, ready_low, request_waits);
        $display("     returns %0d, return stalls %0d, head writes blocked %0d, read queue full %0d, worst read latency %0d",
                 return_beats, return_stalls, head_blocked, read_queue_full, read_latency_worst);
        rate_phase_latency = read_latency_worst;
        read_latency_worst = 0;
        return_beats = 0;
        return_stalls = 0;
        head_blocked = 0;
        read_queue_full = 0;
        lookups_hit = 0;
        lookups_miss = 0;
        lookups_resolved = 0;
        ready_low = 0;
        request_waits = 0;
    endtask

    // RUNS
    task automatic measure(input int cycles, input string name, input real minimum_in, input real minimum_out);
        longint start_beats;
        longint start_cells;
        real rate_in;
        real rate_out;
        start_beats = beats_in;
        start_cells = cells_out;
        dequeue_statistics();
        repeat (cycles) @(posedge clk_core);
        rate_in = real'(beats_in - start_beats) / real'(cycles);
        rate_out = real'(cells_out - start_cells) / real'(cycles);
        $display("RATE %-34s in %0.3f beats a cycle, out %0.3f cells a cycle", name, rate_in, rate_out);
        if (rate_in < minimum_in) begin
            fail($sformatf("%s: ingress rate %0.3f below %0.3f", name, rate_in, minimum_in));
        end
        if (rate_out < minimum_out) begin
            fail($sformatf("%s: dequeue rate %0.3f below %0.3f", name, rate_out, minimum_out));
        end
        dequeue_statistics();
    endtask

    task automatic drain_everything();
        ingress_mode = 0;
        egress_mode = 1;
        egress_queues = NUM_QUEUES;
        repeat (100000) begin
            @(posedge clk_core);
            if (cells_out_pending() == 0) begin
                break;
            end
        end
        egress_mode = 0;
        repeat (20) @(posedge clk_core);
        if (cells_out_pending() != 0) begin
            fail($sformatf("%0d complete cells never returned", cells_out_pending()));
            for (int q = 0; q < NUM_QUEUES; q++) begin
                if (bytes_in[q] / 32 != cells_returned[q]) begin
                    $display("  queue %0d: complete %0d requested %0d returned %0d tail %0d in_hbm %0d unread %0d head_res %0d head_rd %0d valid %b waiting %0d reads %0d",
                        q, bytes_in[q] / 32, cells_requested[q], cells_returned[q],
                        dut.u_queue_state.tail_wr[q] - dut.u_queue_state.tail_rd[q], dut.u_queue_state.in_hbm[q],
                        dut.u_queue_state.unread[q], dut.u_queue_state.head_res[q], dut.u_queue_state.head_rd[q],
                        dut.u_queue_state.head_valid[q], dut.u_queue_state.waiting[q], dut.u_queue_state.reads_out[q]);
                end
            end
        end
    endtask

    function automatic longint cells_out_pending();
        longint pending;
        pending = 0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
            pending += bytes_in[q] / 32 - cells_returned[q];
        end
        return pending;
    endfunction

    task automatic lone_hit();
        // one queue with a cell in the head, everything idle, then one request
        int q;
        q = -1;
        repeat (50) @(posedge clk_core);
        for (int i = 0; i < NUM_QUEUES; i++) begin
            if (cell_available(i) && head_hit(i)) begin
                q = i;
                break;
            end
        end
        if (q < 0) begin
            fail("no queue with a head cell for the lone request");
            return;
        end
        @(negedge clk_core);
        deq_req_valid = 1'b1;
        deq_req_queue = 6'(q);
        @(posedge clk_core);
        while (!deq_req_ready) begin
            @(posedge clk_core);
        end
        @(negedge clk_core);
        deq_req_valid = 1'b0;
        repeat (10) @(posedge clk_core);
        $display("lone request on queue %0d after an idle gap: worst hit latency so far %0d", q, latency_worst_hit);
    endtask

    // Directed beats of one queue, one at a time, each taken or timed out
    task automatic send_direct(input int q, input int size, output bit taken);
        @(negedge clk_core);
        while (in_valid) begin
            @(negedge clk_core);
        end
        in_queue = 6'(q);
        in_bytes = 6'(size);
        for (int i = 0; i < 8; i++) begin
            in_data[32 * i +: 32] = $urandom;
        end
        in_eop = 1'b0;
        in_valid = 1'b1;
        taken = 1'b0;
        for (int c = 0; c < 400; c++) begin
            @(posedge clk_core);
            if (in_ready) begin
                taken = 1'b1;
                break;
            end
        end
        @(negedge clk_core);
        in_valid = 1'b0;
    endtask

    task automatic fresh_queue_runs();
        bit taken;
        ingress_mode = 0;
        egress_mode = 0;
        repeat (20) @(posedge clk_core);
        // a full tail behind held HBM writes, then release
        wr_ready_percent = 0;
        for (int i = 0; i < 12; i++) begin
            send_direct(3, 32, taken);
        end
        repeat (100) @(posedge clk_core);
        wr_ready_percent = 100;
        // back-to-back beats of 1 to 32 bytes, then one-byte beats, of fresh queues
        hbm_latency = 24;
        egress_mode = 1;
        hot_queue = 20;
        ingress_mode = 3;
        ingress_percent = 100;
        beat_size_min = 1;
        beat_size_max = 32;
        measure(240, "fresh queue, 1 to 32 bytes", 0.8, 0.0);
        hot_queue = 21;
        beat_size_max = 1;
        measure(320, "fresh queue, one-byte beats", 0.8, 0.0);
        ingress_mode = 0;
        hot_queue = 7;
        beat_size_max = 32;
        hbm_latency = HBM_LATENCY;
        repeat (200) @(posedge clk_core);
    endtask

    initial begin
        logic [31:0] value;
        for (int q = 0; q < NUM_QUEUES; q++) begin
            bytes_in[q] = 0;
            cells_requested[q] = 0;
            cells_returned[q] = 0;
        end
        #50000;
        presetn = 1'b1;
        core_rst_n = 1'b1;
        #30000;
        apb_access(1'b1, 12'h004, 32'h0000_005A, value);
        apb_access(1'b0, 12'h000, 32'h0, value);
        if (value != 32'h564F5140) begin
            fail($sformatf("ID reads %h", value));
        end

        fresh_queue_runs();

        // Moves: light traffic with the scheduler keeping up
        ingress_mode = 4;
        ingress_percent = 30;
        beat_size_min = 1;
        beat_size_max = 32;
        egress_mode = 1;
        measure(3000, "moves, light traffic", 0.0, 0.0);

        // A backlog in HBM for every queue
        egress_mode = 0;
        ingress_mode = 1;
        ingress_percent = 100;
        beat_size_min = 32;
        beat_size_max = 32;
        measure(6000, "filling, queues in turn", 0.8, 0.0);

        // In and out at rate, 40 queues requested in turn. The return port is
        // then busy every cycle, so the stand-in's base latency is set low
        // enough that its queueing keeps every read within 96 cycles.
        egress_mode = 1;
        egress_queues = 40;
        hbm_latency = `RATE_LATENCY;
        read_latency_worst = 0;
        measure(6000, "in turn, 40 queues out", 0.8, 0.95);
        if (rate_phase_latency > 96) begin
            fail($sformatf("the stand-in took %0d cycles for a read", rate_phase_latency));
        end
        hbm_latency = HBM_LATENCY;

        // Queues of one residue mod 4 in and out
        ingress_mode = 2;
        egress_mode = 2;
        measure(4000, "one residue mod 4", 0.8, 0.0);

        // One hot queue in spill mode at four beats in five cycles
        ingress_mode = 3;
        egress_mode = 1;
        egress_queues = NUM_QUEUES;
        measure(1000, "hot queue", 0.8, 0.0);

        // One-byte beats of one queue while its cells are requested
        ingress_mode = 3;
        ingress_percent = 100;
        beat_size_min = 1;
        beat_size_max = 1;
        egress_mode = 1;
        egress_queues = NUM_QUEUES;
        measure(2000, "one-byte beats of one queue", 0.8, 0.0);
        beat_size_min = 32;
        beat_size_max = 32;

        // Random traffic with a slow HBM
        ingress_mode = 4;
        beat_size_min = 1;
        wr_ready_percent = 60;
        rd_ready_percent = 60;
        read_spread = 40;
        measure(4000, "random, slow HBM", 0.0, 0.0);
        wr_ready_percent = 100;
        rd_ready_percent = 100;

        drain_everything();

        // Head cells for the lone request after an idle gap
        ingress_mode = 1;
        ingress_percent = 100;
        beat_size_min = 32;
        beat_size_max = 32;
        ingress_queues = 8;
        repeat (40) @(posedge clk_core);
        ingress_mode = 0;
        repeat (300) @(posedge clk_core);
        lone_hit();
        drain_everything();

        $display("FIGURE hit_latency_cycles %0d (%0d hits)", latency_worst_hit, latency_hits);
        $display("cells out %0d", cells_out);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #400000000;
        $display("UNIT FAIL (watchdog)");
        $finish;
    end

endmodule
