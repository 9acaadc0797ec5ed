`timescale 1ns/1ps

module wasat_voq_tb;

    import voq_tb_pkg::*;
    import voq_ref_model_pkg::*;

    // CLOCKS AND RESETS
    real     period_ns = 0.941;
    realtime core_high = 0.470ns;
    realtime core_low = 0.471ns;
    realtime pclk_phase = 0.0ns;
    realtime time_step = 1ps;           // precision of this file, measured at the start
    bit      clocks_set = 1'b0;         // period, phase and time step known
    bit      side_done = 1'b0;          // the forked side of a two-sided step has ended
    logic    clk_core = 1'b0;
    logic    pclk = 1'b0;
    logic    scan_clk = 1'b0;
    logic    core_rst_n = 1'b1;
    logic    presetn = 1'b1;
    logic    scan_mode = 1'b0;
    logic    scan_en = 1'b0;
    logic [23:0] scan_in = '0;
    logic [23:0] scan_out;

    // DUT PORTS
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
    logic         hbm_wr_ready;
    logic [27:0]  hbm_wr_addr;
    logic [255:0] hbm_wr_data;
    logic         hbm_wr_last;
    logic         hbm_rd_req_valid;
    logic         hbm_rd_req_ready;
    logic [27:0]  hbm_rd_req_addr;
    logic [7:0]   hbm_rd_req_tag;
    logic         hbm_rd_valid;
    logic         hbm_rd_ready;
    logic [255:0] hbm_rd_data;
    logic [7:0]   hbm_rd_tag;
    logic         hbm_rd_last;
    logic [27:0]  hbm_return_addr;

    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

    logic [7:0]   expected_base = 8'h00;

    wasat_voq dut (
        .clk_core         (clk_core),
        .pclk             (pclk),
        .scan_clk         (scan_clk),
        .core_rst_n       (core_rst_n),
        .presetn          (presetn),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .in_valid         (in_valid),
        .in_ready         (in_ready),
        .in_data          (in_data),
        .in_queue         (in_queue),
        .in_bytes         (in_bytes),
        .in_eop           (in_eop),
        .deq_req_valid    (deq_req_valid),
        .deq_req_ready    (deq_req_ready),
        .deq_req_queue    (deq_req_queue),
        .deq_cell_valid   (deq_cell_valid),
        .deq_cell_queue   (deq_cell_queue),
        .deq_cell_data    (deq_cell_data),
        .hbm_wr_valid     (hbm_wr_valid),
        .hbm_wr_ready     (hbm_wr_ready),
        .hbm_wr_addr      (hbm_wr_addr),
        .hbm_wr_data      (hbm_wr_data),
        .hbm_wr_last      (hbm_wr_last),
        .hbm_rd_req_valid (hbm_rd_req_valid),
        .hbm_rd_req_ready (hbm_rd_req_ready),
        .hbm_rd_req_addr  (hbm_rd_req_addr),
        .hbm_rd_req_tag   (hbm_rd_req_tag),
        .hbm_rd_valid     (hbm_rd_valid),
        .hbm_rd_ready     (hbm_rd_ready),
        .hbm_rd_data      (hbm_rd_data),
        .hbm_rd_tag       (hbm_rd_tag),
        .hbm_rd_last      (hbm_rd_last),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr)
    );

    voq_hbm_model u_hbm (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .expected_base    (expected_base),
        .hbm_wr_valid     (hbm_wr_valid),
        .hbm_wr_ready     (hbm_wr_ready),
        .hbm_wr_addr      (hbm_wr_addr),
        .hbm_wr_data      (hbm_wr_data),
        .hbm_wr_last      (hbm_wr_last),
        .hbm_rd_req_valid (hbm_rd_req_valid),
        .hbm_rd_req_ready (hbm_rd_req_ready),
        .hbm_rd_req_addr  (hbm_rd_req_addr),
        .hbm_rd_req_tag   (hbm_rd_req_tag),
        .hbm_rd_valid     (hbm_rd_valid),
        .hbm_rd_ready     (hbm_rd_ready),
        .hbm_rd_data      (hbm_rd_data),
        .hbm_rd_tag       (hbm_rd_tag),
        .hbm_rd_last      (hbm_rd_last),
        .return_addr      (hbm_return_addr)
    );

    voq_apb_master u_apb (
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr)
    );

    voq_port_monitor u_monitor (
        .clk_core         (clk_core),
        .pclk             (pclk),
        .core_rst_n       (core_rst_n),
        .presetn          (presetn),
        .scan_mode        (scan_mode),
        .scan_out         (scan_out),
        .in_valid         (in_valid),
        .in_ready         (in_ready),
        .deq_req_ready    (deq_req_ready),
        .deq_cell_valid   (deq_cell_valid),
        .deq_cell_queue   (deq_cell_queue),
        .deq_cell_data    (deq_cell_data),
        .hbm_wr_valid     (hbm_wr_valid),
        .hbm_wr_ready     (hbm_wr_ready),
        .hbm_wr_addr      (hbm_wr_addr),
        .hbm_wr_data      (hbm_wr_data),
        .hbm_wr_last      (hbm_wr_last),
        .hbm_rd_req_valid (hbm_rd_req_valid),
        .hbm_rd_req_ready (hbm_rd_req_ready),
        .hbm_rd_req_addr  (hbm_rd_req_addr),
        .hbm_rd_req_tag   (hbm_rd_req_tag),
        .hbm_rd_ready     (hbm_rd_ready),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr)
    );

    // CLOCK GENERATION
    // Every edge is placed at its absolute time, rounded to the time step, so that rounding never adds up
    // over a run. At 10 ps the old generator's half periods of 0.470 ns and 0.471 ns both round to 0.47 ns,
    // and its clk_core then gained 1 ps a cycle on the period that the reset placement assumed.
    // +clock_drift brings back that generator and placement, for the clearance self-test.
    bit      clock_drift = $test$plusargs("clock_drift");
    longint  core_rises = 0;
    realtime core_rise_time = -1ns;     // last rising edge of clk_core
    realtime next_core_rise = 0ns;      // scheduled, on the time step
    realtime apb_edge_time = -1ns;      // last edge of pclk, either way
    realtime next_apb_edge = 0ns;

    voq_random phase_source = new(1);
    voq_random stimulus = new(2);
    voq_random scenario = new(3);

    function automatic realtime on_step(realtime value);
        return $floor(value / time_step + 0.5) * time_step;
    endfunction

    task automatic wait_until(realtime target);
        #(target - $realtime);
    endtask

    // A delay shorter than half the precision does not advance time
    task automatic measure_time_step();
        realtime start;
        time_step = 1ps;
        forever begin
            start = $realtime;
            #(time_step);
            if ($realtime > start)
                break;
            time_step = time_step * 10.0;
        end
        time_step = $realtime - start;
    endtask

    task automatic core_clock();
        realtime period = period_ns * 1ns;
        next_core_rise = on_step(core_high);
        forever begin
            wait_until(next_core_rise);
            clk_core = 1'b1;
            core_rise_time = $realtime;
            core_rises++;
            if (clock_drift) begin
                next_core_rise = $realtime + core_high + core_low;
                #(core_low) clk_core = 1'b0;
                next_core_rise = $realtime + core_high;
            end else begin
                next_core_rise = on_step(core_high + core_rises * period);
                wait_until(on_step(core_rises * period));
                clk_core = 1'b0;
            end
        end
    endtask

    // pclk starts at a random phase, and 10 ns is no multiple of the core period
    task automatic apb_clock();
        longint edges = 0;
        next_apb_edge = on_step(pclk_phase);
        forever begin
            wait_until(next_apb_edge);
            pclk = ~pclk;
            apb_edge_time = $realtime;
            edges++;
            next_apb_edge = on_step(pclk_phase + edges * 5ns);
        end
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 12);
        void'($value$plusargs("period_ns=%f", period_ns));
        core_high = $floor(period_ns * 500.0) / 1000.0 * 1ns;
        core_low = period_ns * 1ns - core_high;
        pclk_phase = (phase_source.next() % 10000) * 1ps;
        measure_time_step();
        note($sformatf("pclk starts at %.3f ns, time step %.0f ps", pclk_phase / 1ns, time_step / 1ps));
        clocks_set = 1'b1;
        core_clock();
    end

    // Each clock has a process of its own. A fork of the two in one process broke Verilator's build when it
    // splits functions across files, as sign-off builds the bench.
    initial begin
        wait (clocks_set);
        apb_clock();
    end

    initial forever #5ns scan_clk = ~scan_clk;

    // SCOREBOARD STATE
    localparam int HIT_LATENCY = 4;
    localparam int HBM_SETTLE = 64;     // cycles from an HBM return to a certain head-cache hit
    localparam int MOVE_SETTLE = 256;   // cycles from a complete cell of a small queue to a certain hit

    typedef struct {
        int           queue;
        int           bytes;
        logic [255:0] data;
        bit           eop;
    } beat_t;

    typedef struct {
        longint       accept_cycle;
        int unsigned  index;
        bit           certain_hit;
    } request_t;

    voq_ref_model model = new();
    int           queue_count = NUM_QUEUES;     // a variable, so that loops over queues stay loops
    longint       cycle = 0;
    bit           core_rst_prev = 1'b1;
    string        test_name = "workload";
    string        test_list[$];                 // tests still to play in this run
    bit           test_started = 1'b0;
    longint       watchdog_cycles = 400000;     // from the start of the test
    longint       test_start_cycle = 0;

    // ingress generator
    localparam int INGRESS_IDLE = 0;
    localparam int INGRESS_FIFO = 1;
    localparam int INGRESS_TURN = 2;
    localparam int INGRESS_HOT = 3;
    localparam int INGRESS_RANDOM = 4;

    int     ingress_mode = INGRESS_IDLE;
    beat_t  ingress_fifo[$];
    int     ingress_queues[$];
    int     ingress_pointer = 0;
    int     ingress_min_bytes = 1;
    int     ingress_max_bytes = 32;
    int     ingress_eop_percent = 20;
    int     ingress_offer_percent = 100;
    int     ingress_bad_percent = 0;
    int     ingress_held_limit = 0;     // no beat for a queue holding this many cells, when non-zero
    int     hot_queue = 0;
    int     hot_count = 0;
    beat_t  ingress_beat;
    bit     ingress_offered = 1'b0;

    // egress scheduler
    localparam int EGRESS_IDLE = 0;
    localparam int EGRESS_FIFO = 1;
    localparam int EGRESS_TURN = 2;
    localparam int EGRESS_WEIGHTED = 3;
    localparam int EGRESS_RANDOM = 4;

    int     egress_mode = EGRESS_IDLE;
    int     egress_fifo[$];
    int     egress_queues[$];
    int     egress_pointer = 0;
    int     egress_offer_percent = 100;
    int     weighted_queues[$];
    int     weighted_period = 8;
    int     weighted_pointer = 0;
    longint egress_slot = 0;
    bit     request_offered = 1'b0;
    int     request_queue = 0;

    // Arrays of queues are sized to a power of two at or above NUM_QUEUES. Verilator 5.046 applies push_back
    // and pop_front to a copy of the element when the array size is not a power of two, so the queue never grows.
    localparam int QUEUE_SLOTS = 1 << $clog2(NUM_QUEUES);

    int unsigned requested[NUM_QUEUES];
    request_t    waiting[QUEUE_SLOTS][$];
    bit          small_queue[NUM_QUEUES];
    longint      return_ring[NUM_QUEUES][4];
    int unsigned spill_cursor[NUM_QUEUES];
    int unsigned spill_cell[bit [28:0]];

    // statistics
    longint beats_accepted = 0;
    longint beats_stored = 0;
    longint beats_bad = 0;
    longint beats_dropped = 0;
    longint requests_accepted = 0;
    longint cells_returned = 0;
    longint hits_checked = 0;
    longint worst_hit_latency = 0;
    longint worst_latency = 0;
    longint last_accept_cycle = 0;

    initial begin
        for (int q = 0; q < queue_count; q++) begin
            requested[q] = 0;
            small_queue[q] = 1'b1;
            spill_cursor[q] = 0;
            for (int i = 0; i < 4; i++)
                return_ring[q][i] = 0;
        end
        ingress_beat = '{queue: 0, bytes: 0, data: '0, eop: 1'b0};
    end

    // QUEUE NUMBERS
    // A build of fewer than 64 queues takes port queue numbers at or above NUM_QUEUES as the queue that number
    // less NUM_QUEUES, on the ingress and the dequeue port alike
    function automatic int queue_of(int port_queue);
        return port_queue % NUM_QUEUES;
    endfunction

    // QUEUE_STATUS reads zero while QUEUE_SELECT names a queue the build lacks
    function automatic bit queue_shown();
        return int'(model.queue_select) < NUM_QUEUES;
    endfunction

    // INGRESS AND EGRESS CHOICES
    function automatic int bad_size();
        int value = stimulus.range(32, 63);
        return (value == 32) ? 0 : value;
    endfunction

    function automatic beat_t make_beat(voq_random source, int queue, int bytes, bit eop);
        beat_t beat;
        beat.queue = queue;
        beat.bytes = bytes;
        beat.data = source.beat_data();
        beat.eop = eop;
        return beat;
    endfunction

    function automatic int pattern_size();
        bit bad = stimulus.chance(ingress_bad_percent);
        if (bad)
            return bad_size();
        return stimulus.range(ingress_min_bytes, ingress_max_bytes);
    endfunction

    // Draws are made one statement at a time, since simulators evaluate arguments in different orders
    function automatic beat_t pattern_beat(int queue, int bytes);
        bit eop = stimulus.chance(ingress_eop_percent);
        return make_beat(stimulus, queue, bytes, eop);
    endfunction

    function automatic bit next_beat(output beat_t beat);
        int queue;
        beat = '{queue: 0, bytes: 0, data: '0, eop: 1'b0};
        case (ingress_mode)
            INGRESS_FIFO: begin
                if (ingress_fifo.size() == 0)
                    return 1'b0;
                beat = ingress_fifo.pop_front();
                return 1'b1;
            end
            INGRESS_TURN: begin
                if (ingress_queues.size() == 0)
                    return 1'b0;
                if (!stimulus.chance(ingress_offer_percent))
                    return 1'b0;
                queue = ingress_queues[ingress_pointer % ingress_queues.size()];
                if (ingress_held_limit != 0 && model.held_cells(queue) >= ingress_held_limit)
                    return 1'b0;
                ingress_pointer++;
                beat = pattern_beat(queue, pattern_size());
                return 1'b1;
            end
            INGRESS_HOT: begin
                // four beats of the hot queue, then one of the others in turn
                if (hot_count == 4) begin
                    hot_count = 0;
                    queue = ingress_queues[ingress_pointer % ingress_queues.size()];
                    ingress_pointer++;
                    beat = pattern_beat(queue, pattern_size());
                end else begin
                    hot_count++;
                    beat = pattern_beat(hot_queue, 32);
                end
                return 1'b1;
            end
            INGRESS_RANDOM: begin
                if (ingress_queues.size() == 0)
                    return 1'b0;
                if (!stimulus.chance(ingress_offer_percent))
                    return 1'b0;
                for (int attempt = 0; attempt < 4; attempt++) begin
                    queue = ingress_queues[stimulus.next() % ingress_queues.size()];
                    if (ingress_held_limit == 0 || model.held_cells(queue) < ingress_held_limit) begin
                        beat = pattern_beat(queue, pattern_size());
                        return 1'b1;
                    end
                end
                return 1'b0;
            end
            default:
                return 1'b0;
        endcase
    endfunction

    // The scheduler asks only for cells that are complete. The queue is as given at the port.
    function automatic bit can_request(int port_queue);
        int queue = queue_of(port_queue);
        return requested[queue] < model.cells_complete(queue);
    endfunction

    // A request is counted as a hit only when the bench knows its cell sits in the head cache: it came back
    // from HBM a while ago, or it belongs to a queue that never held more than four cells and had time to move
    function automatic bit certain_hit(int queue, int unsigned index);
        longint available;
        if (waiting[queue].size() != 0 || !model.has_cell(queue, index))
            return 1'b0;
        if (model.cell_hbm_return_cycle(queue, index) >= 0)
            return cycle >= model.cell_hbm_return_cycle(queue, index) + HBM_SETTLE;
        if (!small_queue[queue])
            return 1'b0;
        available = model.cell_complete_cycle(queue, index);
        if (index >= 4 && return_ring[queue][index % 4] > available)
            available = return_ring[queue][index % 4];
        return cycle >= available + MOVE_SETTLE;
    endfunction

    function automatic bit next_request(output int queue);
        queue = 0;
        case (egress_mode)
            EGRESS_FIFO: begin
                if (egress_fifo.size() == 0 || !can_request(egress_fifo[0]))
                    return 1'b0;
                queue = egress_fifo.pop_front();
                return 1'b1;
            end
            EGRESS_TURN: begin
                if (egress_queues.size() == 0)
                    return 1'b0;
                if (!stimulus.chance(egress_offer_percent))
                    return 1'b0;
                for (int k = 0; k < egress_queues.size(); k++) begin
                    int candidate = egress_queues[(egress_pointer + k) % egress_queues.size()];
                    if (can_request(candidate)) begin
                        egress_pointer = (egress_pointer + k + 1) % egress_queues.size();
                        queue = candidate;
                        return 1'b1;
                    end
                end
                return 1'b0;
            end
            EGRESS_WEIGHTED: begin
                // every eighth slot to a backlogged queue, the others to queues whose cell is a certain hit
                egress_slot++;
                if (egress_slot % weighted_period == 0) begin
                    int candidate = weighted_queues[weighted_pointer % weighted_queues.size()];
                    weighted_pointer++;
                    if (can_request(candidate) && waiting[candidate].size() < MAX_WAITING) begin
                        queue = candidate;
                        return 1'b1;
                    end
                end
                for (int k = 0; k < egress_queues.size(); k++) begin
                    int candidate = egress_queues[(egress_pointer + k) % egress_queues.size()];
                    if (can_request(candidate) && certain_hit(candidate, requested[candidate])) begin
                        egress_pointer = (egress_pointer + k + 1) % egress_queues.size();
                        queue = candidate;
                        return 1'b1;
                    end
                end
                return 1'b0;
            end
            EGRESS_RANDOM: begin
                if (egress_queues.size() == 0)
                    return 1'b0;
                if (!stimulus.chance(egress_offer_percent))
                    return 1'b0;
                for (int attempt = 0; attempt < 4; attempt++) begin
                    int candidate = egress_queues[stimulus.next() % egress_queues.size()];
                    if (can_request(candidate) && waiting[candidate].size() < MAX_WAITING) begin
                        queue = candidate;
                        return 1'b1;
                    end
                end
                return 1'b0;
            end
            default:
                return 1'b0;
        endcase
    endfunction

    // EDGE BOOKKEEPING
    function automatic void check_cell(int queue);
        request_t request;
        cell_t expected;
        longint latency;

        if (queue >= NUM_QUEUES) begin
            report_error($sformatf("cell returned for queue %0d, which the slice does not have", queue));
            return;
        end
        if (waiting[queue].size() == 0) begin
            report_error($sformatf("cell returned for queue %0d, which has no request waiting", queue));
            return;
        end
        request = waiting[queue].pop_front();
        if (!model.take_cell(queue, expected)) begin
            report_error($sformatf("cell returned for queue %0d, whose model holds no complete cell", queue));
            return;
        end
        if (deq_cell_data !== expected.data) begin
            int first = -1;
            longint found = model.find_cell(queue, request.index + 1, deq_cell_data);
            for (int i = 0; i < 32 && first < 0; i++)
                if (deq_cell_data[8 * i +: 8] !== expected.data[8 * i +: 8])
                    first = i;
            report_error($sformatf("queue %0d cell %0d differs from byte %0d: got %h, expected %h%s", queue,
                                   request.index, first, deq_cell_data, expected.data,
                                   (found >= 0) ? $sformatf(" (cell %0d of the queue)", found) : ""));
        end

        latency = cycle - request.accept_cycle;
        if (latency > worst_latency)
            worst_latency = latency;
        if (request.certain_hit) begin
            hits_checked++;
            if (latency > worst_hit_latency)
                worst_hit_latency = latency;
            if (latency != HIT_LATENCY)
                report_error($sformatf("hit on queue %0d cell %0d accepted at cycle %0d returned after %0d cycles, not %0d",
                                       queue, request.index, request.accept_cycle, latency, HIT_LATENCY));
        end
        return_ring[queue][request.index % 4] = cycle;
        cells_returned++;
    endfunction

    function automatic void take_beat();
        int queue = queue_of(ingress_beat.queue);
        beat_outcome_t outcome;
        outcome = model.store_beat(queue, ingress_beat.bytes, ingress_beat.data, ingress_beat.eop, cycle);
        beats_accepted++;
        last_accept_cycle = cycle;
        case (outcome)
            BEAT_STORED: begin
                beats_stored++;
                if (model.held_cells(queue) > HEAD_CELLS)
                    small_queue[queue] = 1'b0;
            end
            BEAT_BAD: beats_bad++;
            BEAT_DROPPED: beats_dropped++;
            default: ;
        endcase
    endfunction

    function automatic void take_request(int port_queue);
        int queue = queue_of(port_queue);
        request_t request;
        request.accept_cycle = cycle;
        request.index = requested[queue];
        request.certain_hit = certain_hit(queue, requested[queue]);
        if (!model.has_cell(queue, requested[queue]))
            report_error($sformatf("bench asked queue %0d for cell %0d, which is not complete", queue, requested[queue]));
        waiting[queue].push_back(request);
        requested[queue]++;
        requests_accepted++;
    endfunction

    // HBM writes must carry the queue's own cells in order, cells that moved straight to the head aside
    function automatic void take_hbm_write();
        int queue = hbm_wr_addr[19:14];
        longint index;
        if (queue >= NUM_QUEUES)
            return;
        index = model.find_cell(queue, spill_cursor[queue], hbm_wr_data);
        if (index < 0) begin
            report_error($sformatf("HBM write to 0x%07h carries no cell of queue %0d at or after cell %0d",
                                   hbm_wr_addr, queue, spill_cursor[queue]));
            return;
        end
        if (hbm_wr_last && index != spill_cursor[queue])
            report_error($sformatf("HBM burst 0x%07h of queue %0d holds cells %0d and %0d, which are not consecutive",
                                   hbm_wr_addr, queue, spill_cursor[queue] - 1, index));
        spill_cell[{hbm_wr_addr, hbm_wr_last}] = int'(index);
        spill_cursor[queue] = int'(index) + 1;
    endfunction

    function automatic void take_hbm_return();
        bit [28:0] key = {hbm_return_addr, hbm_rd_last};
        if (spill_cell.exists(key)) begin
            model.mark_hbm_return(hbm_return_addr[19:14], spill_cell[key], cycle);
            spill_cell.delete(key);
        end
    endfunction

    function automatic void forget_traffic();
        model.core_reset();
        for (int q = 0; q < queue_count; q++) begin
            requested[q] = 0;
            waiting[q].delete();
            small_queue[q] = 1'b1;
            spill_cursor[q] = 0;
            for (int i = 0; i < 4; i++)
                return_ring[q][i] = 0;
        end
        spill_cell.delete();
        ingress_fifo.delete();
        egress_fifo.delete();
        request_offered = 1'b0;
    endfunction

    // Transfers at the first edge after the core reset falls are discarded on both sides, since the packet
    // processor, the egress scheduler and the HBM controller are reset with the core. Outputs in reset are
    // the monitor's to check.
    bit trace = $test$plusargs("trace");

    always @(posedge clk_core) begin
        cycle++;
        if (trace)
            $display("TRACE %0d in %b%b%0d/%0d deq %b%b%0d cell %b%0d %h wr %b%b%h%b rd %b%b%h %b%b%h", cycle, in_valid,
                     in_ready, in_queue, in_bytes, deq_req_valid, deq_req_ready, deq_req_queue, deq_cell_valid,
                     deq_cell_queue, deq_cell_data[15:0], hbm_wr_valid, hbm_wr_ready, hbm_wr_addr, hbm_wr_last,
                     hbm_rd_req_valid, hbm_rd_req_ready, hbm_rd_req_addr, hbm_rd_valid, hbm_rd_ready, hbm_rd_data[15:0]);

        if (!core_rst_n && core_rst_prev) begin
            forget_traffic();
            ingress_offered = 1'b0;
        end else if (core_rst_n) begin
            if (deq_cell_valid === 1'b1)
                check_cell(deq_cell_queue);
            if (deq_req_valid && deq_req_ready === 1'b1) begin
                take_request(request_queue);
                request_offered = 1'b0;
            end
            if (in_valid && in_ready === 1'b1) begin
                take_beat();
                ingress_offered = 1'b0;
            end
            if (hbm_wr_valid === 1'b1 && hbm_wr_ready)
                take_hbm_write();
            if (hbm_rd_valid && hbm_rd_ready === 1'b1)
                take_hbm_return();
        end
        core_rst_prev = core_rst_n;

        if (!ingress_offered)
            ingress_offered = next_beat(ingress_beat);
        in_valid <= ingress_offered;
        in_queue <= 6'(ingress_beat.queue);
        in_bytes <= 6'(ingress_beat.bytes);
        in_data <= ingress_beat.data;
        in_eop <= ingress_beat.eop;

        if (!request_offered)
            request_offered = next_request(request_queue);
        deq_req_valid <= request_offered;
        deq_req_queue <= 6'(request_queue);

        if (cycle - test_start_cycle >= watchdog_cycles) begin
            report_error($sformatf("watchdog: test %s not finished after %0d cycles", test_name, cycle - test_start_cycle));
            report_waiting();
            finish_run();
        end
        if (stop_requested)
            finish_run();
    end

    // RUN END
    function automatic void finish_run();
        int held = 0;
        for (int q = 0; q < queue_count; q++)
            held += model.held_cells(q);
        $display("SUMMARY cycles %0d beats %0d (stored %0d, bad %0d, dropped %0d) requests %0d cells %0d held %0d",
                 cycle, beats_accepted, beats_stored, beats_bad, beats_dropped, requests_accepted, cells_returned, held);
        $display("SUMMARY hits checked %0d worst hit latency %0d worst latency %0d", hits_checked, worst_hit_latency,
                 worst_latency);
        $display("SUMMARY HBM bursts written %0d read %0d, out of order %0d, worst read latency %0d, most outstanding %0d",
                 u_hbm.bursts_written, u_hbm.bursts_read, u_hbm.out_of_order_returns, u_hbm.worst_latency,
                 u_hbm.most_outstanding);
        $display("SUMMARY APB accesses %0d, longest %0d pclk cycles", u_apb.accesses, u_apb.longest_access);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    endfunction

    // COMMON TASKS
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    // RESET PLACEMENT
    // A reset edge is kept CLEARANCE away from the last clock edge that happened and from the next one that
    // is scheduled, so that the edge that first sees it is known. The next edge is taken one time step early,
    // in case a simulator rounds it the other way.
    localparam realtime CLEARANCE = 50ps;

    bit clearance_watch = 1'b0;         // reset edges are measured once power-up has placed the first ones
    bit reset_near_edge = 1'b0;         // a reset edge placed at a clock edge on purpose
    realtime reset_edge_time = -1ns;
    bit core_edge_due = 1'b0;
    bit apb_edge_due = 1'b0;

    function automatic bit clear_now();
        return $realtime - core_rise_time >= CLEARANCE && next_core_rise - $realtime >= CLEARANCE + time_step
               && $realtime - apb_edge_time >= CLEARANCE && next_apb_edge - $realtime >= CLEARANCE + time_step;
    endfunction

    // The placement of the old bench, from the nominal period and phases
    function automatic bit clear_by_phase();
        realtime period = period_ns * 1ns;
        realtime core_phase = $realtime - core_high;
        realtime apb_phase = $realtime - pclk_phase;
        core_phase = core_phase - $floor(core_phase / period) * period;
        apb_phase = apb_phase - $floor(apb_phase / 5ns) * 5ns;
        return core_phase > CLEARANCE && core_phase < period - CLEARANCE && apb_phase > CLEARANCE
               && apb_phase < 5ns - CLEARANCE;
    endfunction

    task automatic clear_of_edges();
        while (!(clock_drift ? clear_by_phase() : clear_now()))
            #(CLEARANCE);
    endtask

    // CLEARANCE CHECK
    // Each reset edge is measured against the clock edges that the simulator actually made on both sides of
    // it. A distance within half a step of CLEARANCE passes, since times are real numbers.
    function automatic void check_clearance(realtime distance, string clock, string side);
        if (distance < CLEARANCE - time_step / 2)
            report_error($sformatf("reset edge at %t is %.0f ps %s a %s edge, closer than %.0f ps", reset_edge_time,
                                   distance / 1ps, side, clock, CLEARANCE / 1ps));
    endfunction

    always @(core_rst_n or presetn) begin
        if (clearance_watch && !reset_near_edge) begin
            reset_edge_time = $realtime;
            check_clearance($realtime - core_rise_time, "clk_core", "after");
            check_clearance($realtime - apb_edge_time, "pclk", "after");
            core_edge_due = 1'b1;
            apb_edge_due = 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (core_edge_due)
            check_clearance($realtime - reset_edge_time, "clk_core", "before");
        core_edge_due = 1'b0;
    end

    always @(pclk) begin
        if (apb_edge_due)
            check_clearance($realtime - reset_edge_time, "pclk", "before");
        apb_edge_due = 1'b0;
    end

    task automatic reset_pulse(bit core, bit apb, realtime length = 40ns);
        clear_of_edges();
        if (core)
            core_rst_n = 1'b0;
        if (apb)
            presetn = 1'b0;
        // HBM_BASE clears once the core has seen the reset, and bursts at its first edge may still carry the old one
        if (core && apb) begin
            repeat (2) @(posedge clk_core);
            model.hbm_base = 8'h00;
            expected_base = 8'h00;
            #(length - 2 * period_ns * 1ns);
        end else begin
            #(length);
        end
        clear_of_edges();
        if (core)
            core_rst_n = 1'b1;
        if (apb)
            presetn = 1'b1;
    endtask

    // Both resets fall ahead of the first clock edge and are held for the minimum length. Accesses may end
    // with pslverr for four pclk cycles after the core reset rises, so the first one waits for them.
    task automatic power_up();
        if (core_rises == 0)
            #(0.1ns);
        else
            clear_of_edges();
        core_rst_n = 1'b0;
        presetn = 1'b0;
        model.power_up();
        expected_base = 8'h00;
        #(40ns);
        clearance_watch = 1'b1;
        clear_of_edges();
        core_rst_n = 1'b1;
        presetn = 1'b1;
        repeat (6) @(posedge pclk);
    endtask

    // APB ACCESSES
    // One process makes every access, since each call of the master's task would be compiled apart
    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
    } apb_request_t;

    apb_request_t apb_request = '{write: 1'b0, address: '0, data: '0};
    bit           apb_request_valid = 1'b0;
    logic [31:0]  apb_result_data = '0;
    bit           apb_result_error = 1'b0;
    bit           apb_result_completed = 1'b0;
    longint       apb_done = 0;

    initial begin : apb_service
        forever begin
            wait (apb_request_valid);
            u_apb.access(apb_request.write, apb_request.address, apb_request.data, apb_result_data, apb_result_error,
                         apb_result_completed);
            apb_request_valid = 1'b0;
            apb_done++;
        end
    end

    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error, output bit completed);
        longint ticket;
        wait (!apb_request_valid);
        apb_request = '{write: write, address: address, data: write_data};
        apb_request_valid = 1'b1;
        ticket = apb_done + 1;
        wait (apb_done >= ticket);
        read_data = apb_result_data;
        error = apb_result_error;
        completed = apb_result_completed;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] unused;
        bit error;
        bit completed;
        apb_access(1'b1, address, data, unused, error, completed);
        if (voq_checks::access_result(1'b1, address, data, completed, error, model.register_error(address, 1'b1))) begin
            model.write_register(address, data);
            if (address == REG_HBM_BASE)
                expected_base = data[7:0];
        end
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] value);
        bit error;
        bit completed;
        apb_access(1'b0, address, 32'd0, value, error, completed);
        void'(voq_checks::access_result(1'b0, address, 32'd0, completed, error, model.register_error(address, 1'b0)));
    endtask

    task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                             string what = "");
        logic [31:0] value;
        reg_read(address, value);
        voq_checks::register_value(address, value, expected, mask, what);
    endtask

    // Exact values, for use while the slice is idle
    logic [11:0] checked_registers[$] = '{REG_ID, REG_HBM_BASE, REG_STATUS, REG_DROP_COUNT, REG_EOP_COUNT,
                                          REG_BEAT_COUNT, REG_CELL_COUNT, REG_QUEUE_SELECT};

    task automatic check_registers();
        foreach (checked_registers[i])
            reg_check(checked_registers[i], model.read_register(checked_registers[i]));
    endtask

    // A counter read in traffic lies between the model's count a little before the access and after it
    task automatic counter_check_in_traffic(logic [11:0] address, int slack = 8);
        logic [31:0] low = model.read_register(address);
        logic [31:0] value;
        logic [31:0] high;
        reg_read(address, value);
        high = model.read_register(address);
        if (value + slack < low || value > high + 2)
            report_error($sformatf("counter 0x%03h reads %0d in traffic, the model went from %0d to %0d", address,
                                   value, low, high));
    endtask

    task automatic queue_status(int queue, output logic [31:0] value);
        reg_write(REG_QUEUE_SELECT, queue);
        reg_read(REG_QUEUE_STATUS, value);
    endtask

    task automatic set_hbm_base(logic [7:0] base);
        reg_write(REG_HBM_BASE, {24'd0, base});
    endtask

    // TRAFFIC TASKS
    task automatic send_beat(int queue, int bytes, bit eop = 1'b0);
        ingress_fifo.push_back(make_beat(scenario, queue, bytes, eop));
    endtask

    task automatic wait_ingress_empty(int limit = 200000);
        int count = 0;
        while ((ingress_fifo.size() != 0 || ingress_offered) && count < limit) begin
            @(posedge clk_core);
            count++;
        end
        if (count >= limit)
            report_error($sformatf("ingress still holds %0d beats after %0d cycles", ingress_fifo.size() + ingress_offered,
                                   limit));
    endtask

    function automatic void report_waiting();
        for (int q = 0; q < queue_count; q++)
            if (waiting[q].size() != 0)
                note($sformatf("queue %0d: %0d waiting, oldest for cell %0d accepted at cycle %0d, %0d cells held",
                               q, waiting[q].size(), waiting[q][0].index, waiting[q][0].accept_cycle,
                               model.held_cells(q)));
        if (request_offered)
            note($sformatf("request for queue %0d held at the port", request_queue));
        if (ingress_offered)
            note($sformatf("beat of %0d bytes for queue %0d held at the port", ingress_beat.bytes, ingress_beat.queue));
    endfunction

    function automatic int requests_waiting();
        int total = 0;
        for (int q = 0; q < queue_count; q++)
            total += waiting[q].size();
        return total;
    endfunction

    task automatic wait_requests_done(int limit = 200000);
        int count = 0;
        while ((egress_fifo.size() != 0 || request_offered || requests_waiting() != 0) && count < limit) begin
            @(posedge clk_core);
            count++;
        end
        if (count >= limit) begin
            report_error($sformatf("%0d requests still waiting after %0d cycles", requests_waiting() + egress_fifo.size(),
                                   limit));
            report_waiting();
        end
    endtask

    // Requests every complete cell of every queue and waits for all of them
    task automatic drain_all(int limit = 400000);
        egress_mode = EGRESS_IDLE;
        while (request_offered)
            @(posedge clk_core);
        egress_mode = EGRESS_FIFO;
        // Requests still queued by a case step count as made, so no cell is requested twice
        for (int q = 0; q < queue_count; q++) begin
            int queued = 0;
            foreach (egress_fifo[i])
                if (egress_fifo[i] == q)
                    queued++;
            for (int i = requested[q] + queued; i < model.cells_complete(q); i++)
                egress_fifo.push_back(q);
        end
        wait_requests_done(limit);
        egress_mode = EGRESS_IDLE;
    endtask

    task automatic stop_traffic();
        ingress_mode = INGRESS_IDLE;
        egress_mode = EGRESS_IDLE;
        wait_cycles(2);
        ingress_mode = INGRESS_FIFO;
        wait_ingress_empty();
        ingress_mode = INGRESS_IDLE;
        wait_requests_done();
    endtask

    task automatic hbm_defaults();
        u_hbm.latency = 96;
        u_hbm.latency_spread = 0;
        u_hbm.wr_ready_percent = 100;
        u_hbm.rd_req_ready_percent = 100;
        u_hbm.rd_valid_percent = 100;
        u_hbm.wr_hold_low = 1'b0;
        u_hbm.rd_req_hold_low = 1'b0;
        u_hbm.pick_random = 1'b0;
        u_hbm.return_hold = 1'b0;
        u_hbm.newest_first = 1'b0;
        u_hbm.return_budget = -1;
    endtask

    task automatic bring_up(logic [7:0] base);
        power_up();
        reg_check(REG_ID, ID_VALUE);
        reg_check(REG_HBM_BASE, 32'd0, 32'hFFFF_FFFF, " after power-up");
        set_hbm_base(base);
    endtask

    // Settled state of a queue that was filled from empty with no dequeue: four cells in the head cache, the
    // rest in bursts, and an odd cell in the tail
    function automatic logic [31:0] fresh_queue_status(int queue);
        int held = model.held_cells(queue);
        int head = (held < HEAD_CELLS) ? held : HEAD_CELLS;
        int rest = held - head;
        return {4'd0, 4'd0, 3'(head), 5'(model.fill_offset(queue)), 2'(rest % 2), 14'(rest / 2)};
    endfunction


    // WORKLOAD
    int window = 1000;
    int warmup = 300;

    task automatic measure_phase(string name, output int in_rate, output int out_rate);
        longint beats_start;
        longint cells_start;
        longint start;
        wait_cycles(warmup);
        beats_start = beats_accepted;
        cells_start = cells_returned;
        start = cycle;
        u_hbm.worst_latency = 0;
        u_hbm.return_stalls = 0;
        wait_cycles(window);
        in_rate = int'((beats_accepted - beats_start) * 1000 / (cycle - start));
        out_rate = int'((cells_returned - cells_start) * 1000 / (cycle - start));
        note($sformatf("phase %s: %0d beats and %0d cells per 1000 cycles, HBM reads returned within %0d cycles",
                       name, in_rate, out_rate, u_hbm.worst_latency + 1));
    endtask

    function automatic bit backlog_reached(int target, int residue, int residue_target);
        for (int q = 0; q < queue_count; q++)
            if (model.held_cells(q) < ((q % 4 == residue) ? residue_target : target))
                return 1'b0;
        return 1'b1;
    endfunction

    // Pads each queue's stream to the same length modulo four cells plus offset, so that the queues run in lockstep
    task automatic align_queues(int queues[$], int offset);
        int saved_mode = egress_mode;
        egress_mode = EGRESS_IDLE;
        ingress_mode = INGRESS_FIFO;
        foreach (queues[i]) begin
            int length = (model.cells_complete(queues[i]) * CELL_BYTES + model.fill_offset(queues[i])) % (4 * CELL_BYTES);
            int missing = (offset - length + 4 * CELL_BYTES) % (4 * CELL_BYTES);
            while (missing > 0) begin
                send_beat(queues[i], (missing > CELL_BYTES) ? CELL_BYTES : missing);
                missing -= (missing > CELL_BYTES) ? CELL_BYTES : missing;
            end
        end
        wait_ingress_empty();
        egress_mode = saved_mode;
    endtask

    task automatic run_workload();
        int latency = 96;
        int phase_cycles;
        int target;
        int residue_target;
        int count = 0;
        int in_rate[6];
        int out_rate[6];
        int figure_in;
        int figure_out;
        int probes = 0;
        int all_queues[$];
        int residue_queues[$];
        int drained_queues[$];
        int forty_queues[$] = '{27, 6, 3, 31, 11, 37, 26, 29, 18, 20, 28, 7, 5, 10, 30, 24, 8, 39, 35, 41,
                                46, 47, 38, 34, 13, 17, 40, 32, 21, 43, 15, 14, 25, 19, 45, 33, 0, 44, 16, 2};
        bit forty_met = 1'b0;

        void'($value$plusargs("hbm_latency=%d", latency));
        void'($value$plusargs("window=%d", window));
        watchdog_cycles = 80000 + 50 * window;
        bring_up(8'hA6);
        u_hbm.latency = latency;
        u_hbm.latency_spread = 16;
        for (int q = 0; q < queue_count; q++) begin
            all_queues.push_back(q);
            if (q % 4 == 1)
                residue_queues.push_back(q);
            if (q % 4 == 3)
                drained_queues.push_back(q);
        end

        // FILL: a backlog in HBM for every queue, at offset 16, and more for the queues that the residue phases drain.
        // The 40-queue phase may run three times.
        phase_cycles = warmup + window;
        target = 3 * phase_cycles / queue_count + 3 * phase_cycles / 80 + 8;
        residue_target = target + 2 * 5 * phase_cycles / (8 * drained_queues.size());
        hot_queue = 6;
        align_queues(all_queues, 16);
        ingress_queues = all_queues;
        ingress_queues = {ingress_queues, drained_queues, drained_queues};
        ingress_min_bytes = 32;
        ingress_max_bytes = 32;
        ingress_mode = INGRESS_TURN;
        while (!backlog_reached(target, 3, residue_target) && count < 40000) begin
            wait_cycles(64);
            count += 64;
        end
        if (count >= 40000)
            report_error("fill phase did not build the backlog");
        note($sformatf("fill phase: %0d cycles, %0d bursts written", count, u_hbm.bursts_written));

        // FORTY QUEUES IN TURN
        // The interface note gives one cell a cycle from 40 queues in turn when every read is back within the
        // latency. The controller returns each read as late as the others let it, and where it still falls
        // behind the latency by itself, the traffic stops, the reads drain and the phase runs again with reads
        // due earlier.
        egress_queues = forty_queues;
        align_queues(all_queues, 16);
        ingress_queues = all_queues;
        u_hbm.latency_spread = 0;
        for (int early = 24; early <= 72 && !forty_met; early += 24) begin
            u_hbm.deadline_window = early;
            egress_mode = EGRESS_TURN;
            ingress_mode = INGRESS_TURN;
            measure_phase($sformatf("40 queues in turn, reads due %0d cycles early", early), in_rate[5], out_rate[5]);
            forty_met = (out_rate[5] >= 1000) || (u_hbm.worst_latency + 1 <= latency) || (u_hbm.return_stalls != 0);
            if (!forty_met) begin
                stop_traffic();
                wait_cycles(2 * latency);
            end
        end
        if (!forty_met)
            report_error("the HBM model could not return every read within the latency");
        u_hbm.deadline_window = 0;
        u_hbm.latency_spread = 16;

        // QUEUES IN TURN: 32-byte beats at offset 16 in lockstep, then any size
        egress_queues = all_queues;
        egress_mode = EGRESS_TURN;
        align_queues(all_queues, 16);
        ingress_queues = all_queues;
        ingress_mode = INGRESS_TURN;
        measure_phase("queues in turn at offset 16", in_rate[0], out_rate[0]);
        ingress_min_bytes = 1;
        measure_phase("queues in turn, 1 to 32 bytes", in_rate[1], out_rate[1]);

        // ONE HOT QUEUE in spill mode at offset 16, the fifth beat to the others in turn
        align_queues('{hot_queue}, 16);
        ingress_queues.delete();
        for (int q = 0; q < queue_count; q++)
            if (q != hot_queue)
                ingress_queues.push_back(q);
        hot_count = 0;
        ingress_mode = INGRESS_HOT;
        measure_phase("hot queue", in_rate[2], out_rate[2]);

        // ONE RESIDUE MOD 4: in lockstep at offset 16, then any size, while queues of another residue are drained
        egress_queues = drained_queues;
        align_queues(residue_queues, 16);
        ingress_queues = residue_queues;
        ingress_min_bytes = 32;
        ingress_mode = INGRESS_TURN;
        measure_phase("one residue mod 4 at offset 16", in_rate[3], out_rate[3]);
        ingress_min_bytes = 1;
        measure_phase("one residue mod 4, 1 to 32 bytes", in_rate[4], out_rate[4]);

        stop_traffic();

        // HIT PROBES: lone requests after an idle gap, then one request a cycle to queues in turn
        wait_cycles(4 * latency + 400);
        egress_mode = EGRESS_FIFO;
        for (int q = 0; q < queue_count && probes < 4; q += 7) begin
            if (can_request(q) && certain_hit(q, requested[q])) begin
                egress_fifo.push_back(q);
                wait_requests_done();
                wait_cycles(60);
                probes++;
            end
        end
        for (int q = 0; q < queue_count; q++)
            if (can_request(q) && certain_hit(q, requested[q]))
                egress_fifo.push_back(q);
        wait_requests_done();
        egress_mode = EGRESS_IDLE;
        note($sformatf("%0d lone hit probes after idle gaps", probes));
        if (probes == 0)
            report_error("no queue had a cell in the head cache for the lone hit probes");

        check_registers();

        figure_in = in_rate[0];
        foreach (in_rate[i])
            if (in_rate[i] < figure_in)
                figure_in = in_rate[i];
        figure_out = out_rate[0];
        foreach (out_rate[i])
            if ((i < 3 || i == 5) && out_rate[i] < figure_out)
                figure_out = out_rate[i];
        if (figure_in < 800)
            report_error($sformatf("ingress took %0d beats per 1000 cycles, below 800", figure_in));
        if (figure_out < 1000)
            report_error($sformatf("dequeue returned %0d cells per 1000 cycles in its worst phase of queues in turn, below 1000",
                                   figure_out));
        if (hits_checked == 0)
            report_error("no hit was seen");
        $display("FIGURE in_beats_per_kcycle %0d", figure_in);
        $display("FIGURE out_cells_per_kcycle %0d", figure_out);
        $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
    endtask

    // TAIL CASES
    task automatic fill_tail(int queue, int offset);
        logic [31:0] status = '0;
        ingress_mode = INGRESS_FIFO;
        if (offset != 0)
            send_beat(queue, offset);
        for (int beats = 0; beats < 40; beats++) begin
            send_beat(queue, 32);
            wait_ingress_empty();
            wait_cycles(40);
            queue_status(queue, status);
            if (status[15:14] == 2'd3)
                break;
        end
        if (status[15:14] != 2'd3 || status[20:16] != 5'(offset))
            report_error($sformatf("queue %0d shows status 0x%08h, not three full cells at offset %0d", queue, status,
                                   offset));
    endtask

    // A beat that ends on a cell boundary with three full cells held must wait, and the port with it
    task automatic boundary_case(int queue, int offset, int other);
        longint start_count;
        logic [31:0] status;
        u_hbm.wr_hold_low = 1'b1;
        fill_tail(queue, offset);
        start_count = beats_accepted;
        send_beat(queue, (offset == 0) ? 32 : 1);
        for (int i = 0; i < 3; i++)
            send_beat(other, 8);
        wait_cycles(300);
        if (beats_accepted - start_count > 2)
            report_error($sformatf("port took %0d beats while a beat of queue %0d waits for tail space",
                                   beats_accepted - start_count, queue));
        queue_status(queue, status);
        if (status[15:14] != 2'd3)
            report_error($sformatf("queue %0d shows %0d full tail cells while a beat waits", queue, status[15:14]));
        u_hbm.wr_hold_low = 1'b0;
        wait_ingress_empty();
        drain_all();
        reg_check(REG_QUEUE_STATUS, {11'd0, 5'(model.fill_offset(queue)), 16'd0}, 32'hFFFF_FFFF, " after drain");
    endtask

    task automatic rate_case(string name, int queue, int count, int low, int high);
        longint first;
        longint start_beats = beats_accepted;
        longint span;
        ingress_mode = INGRESS_IDLE;
        for (int i = 0; i < count; i++) begin
            int bytes = scenario.range(low, high);
            send_beat(queue, bytes, scenario.chance(20));
        end
        egress_queues = '{queue};
        egress_mode = EGRESS_TURN;
        ingress_mode = INGRESS_FIFO;
        while (beats_accepted == start_beats)
            @(posedge clk_core);
        first = cycle;
        wait_ingress_empty();
        span = last_accept_cycle - first + 1;
        note($sformatf("%s: %0d beats in %0d cycles", name, count, span));
        if (count * 1000 / span < 800)
            report_error($sformatf("%s: port took %0d beats per 1000 cycles, below 800", name, count * 1000 / span));
        wait_cycles(100);
        drain_all();
    endtask

    task automatic run_tail();
        watchdog_cycles = 120000;
        bring_up(8'h3C);
        u_hbm.latency = 24;
        u_hbm.latency_spread = 8;

        boundary_case(3, 0, 4);
        boundary_case(10, 31, 11);

        rate_case("back-to-back beats of one queue", 20, 240, 1, 32);
        rate_case("one-byte beats of one queue", 21, 320, 1, 1);

        // BAD BEATS
        ingress_mode = INGRESS_FIFO;
        send_beat(30, 0, 1'b1);
        for (int bad = 33; bad < 64; bad++) begin
            int bytes = scenario.range(1, 32);
            send_beat(30, bytes, scenario.chance(30));
            send_beat(30, bad, 1'b1);
        end
        send_beat(30, 32, 1'b1);
        wait_ingress_empty();
        wait_cycles(50);
        if (beats_bad != 32)
            report_error($sformatf("%0d bad beats taken, 32 sent", beats_bad));
        check_registers();
        reg_write(REG_STATUS, 32'h1);
        reg_check(REG_STATUS, 32'h2, 32'hFFFF_FFFF, " after clearing DROP alone");
        reg_write(REG_STATUS, 32'h2);
        reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, " after clearing BAD_BEAT");

        drain_all();
        check_registers();
    endtask

    // FULL HBM REGION
    task automatic run_region_full();
        int full_queue = 17;
        int others[$] = '{40, 41, 42, 43, 44, 45, 46, 47};
        int count = 0;
        longint cells_before;
        logic [31:0] full_status;

        watchdog_cycles = 700000;
        bring_up(8'h5D);
        u_hbm.latency = 8;
        u_hbm.latency_spread = 6;
        u_hbm.pick_random = 1'b1;
        u_hbm.rd_req_hold_low = 1'b1;

        // FILL: one queue up to its full region and three full tail cells
        ingress_queues = '{full_queue};
        ingress_min_bytes = 32;
        ingress_max_bytes = 32;
        ingress_held_limit = DROP_HELD_CELLS;
        ingress_mode = INGRESS_TURN;
        while (model.held_cells(full_queue) < DROP_HELD_CELLS && count < 100000) begin
            wait_cycles(256);
            count += 256;
        end
        if (model.held_cells(full_queue) < DROP_HELD_CELLS)
            report_error($sformatf("queue %0d holds %0d cells after %0d cycles of filling", full_queue,
                                   model.held_cells(full_queue), count));
        ingress_mode = INGRESS_FIFO;
        wait_ingress_empty();
        wait_cycles(200);
        note($sformatf("region filled in %0d cycles, %0d bursts written", count, u_hbm.bursts_written));
        full_status = {4'd0, 4'd0, 3'd4, 5'(model.fill_offset(full_queue)), 2'd3, 14'(REGION_BURSTS)};
        reg_write(REG_QUEUE_SELECT, full_queue);
        reg_check(REG_QUEUE_STATUS, full_status, 32'hFFFF_FFFF, " of the full queue");

        // DROPS while other queues keep flowing
        foreach (others[i])
            send_beat(others[i], scenario.range(1, 32));
        send_beat(full_queue, 32);
        send_beat(full_queue, 1);
        send_beat(others[0], 20);
        send_beat(full_queue, 17, 1'b1);
        send_beat(full_queue, 31);
        wait_ingress_empty();
        if (beats_dropped != 4)
            report_error($sformatf("model dropped %0d beats, expected 4", beats_dropped));
        ingress_queues = others;
        ingress_min_bytes = 1;
        ingress_held_limit = 3;
        ingress_offer_percent = 60;
        ingress_mode = INGRESS_RANDOM;
        egress_queues = others;
        egress_mode = EGRESS_TURN;
        cells_before = cells_returned;
        wait_cycles(2000);
        stop_traffic();
        if (cells_returned - cells_before < 100)
            report_error($sformatf("other queues returned %0d cells in 2000 cycles while one region is full",
                                   cells_returned - cells_before));
        reg_check(REG_DROP_COUNT, model.drop_count);
        reg_check(REG_STATUS, 32'h1, 32'h1, " after drops");
        reg_write(REG_QUEUE_SELECT, full_queue);
        reg_check(REG_QUEUE_STATUS, full_status, 32'hFFFF_FFFF, " of the full queue after drops");

        // RELEASE the reads and take every cell of the full queue
        egress_mode = EGRESS_FIFO;
        for (int i = requested[full_queue]; i < model.cells_complete(full_queue); i++)
            egress_fifo.push_back(full_queue);
        u_hbm.rd_req_hold_low = 1'b0;
        wait_requests_done(600000);
        egress_mode = EGRESS_IDLE;
        note($sformatf("full queue read back, %0d bursts written and %0d read", u_hbm.bursts_written, u_hbm.bursts_read));

        check_registers();
        reg_write(REG_STATUS, 32'h1);
        reg_check(REG_STATUS, 32'h0);
        reg_write(REG_QUEUE_SELECT, full_queue);
        reg_check(REG_QUEUE_STATUS, {11'd0, 5'(model.fill_offset(full_queue)), 16'd0}, 32'hFFFF_FFFF,
                  " of the full queue after read-back");
    endtask

    // MISS PATH
    task automatic fifteen_waiting(int queue);
        logic [31:0] status;
        int count = 0;
        ingress_mode = INGRESS_FIFO;
        send_cells(queue, 40);
        wait_ingress_empty();
        wait_cycles(200);
        u_hbm.rd_req_hold_low = 1'b1;
        while ((u_hbm.reads.size() != 0 || u_hbm.returning) && count < 5000) begin
            @(posedge clk_core);
            count++;
        end
        wait_cycles(100);
        queue_status(queue, status);
        egress_mode = EGRESS_FIFO;
        repeat (status[23:21])
            egress_fifo.push_back(queue);
        wait_requests_done();
        if (model.cells_complete(queue) - requested[queue] < MAX_WAITING + 1)
            report_error($sformatf("queue %0d lacks cells for the waiting limit case", queue));
        repeat (MAX_WAITING + 1)
            egress_fifo.push_back(queue);
        wait_cycles(300);
        if (waiting[queue].size() != MAX_WAITING)
            report_error($sformatf("queue %0d has %0d requests waiting, expected %0d", queue, waiting[queue].size(),
                                   MAX_WAITING));
        if (!request_offered || request_queue != queue)
            report_error("the request beyond the waiting limit is not held at the port");
        reg_read(REG_QUEUE_STATUS, status);
        if (status[27:24] != 4'(MAX_WAITING) || status[23:21] != 3'd0)
            report_error($sformatf("queue %0d status 0x%08h, expected %0d waiting and no head cell", queue, status,
                                   MAX_WAITING));
        u_hbm.rd_req_hold_low = 1'b0;
        wait_requests_done();
        egress_mode = EGRESS_IDLE;
    endtask

    task automatic run_miss();
        int backlogged[$] = '{13, 46};
        int count = 0;
        longint hits_before;
        longint cells_before;

        watchdog_cycles = 150000;
        bring_up(8'h71);
        u_hbm.latency = 120;
        u_hbm.latency_spread = 100;
        u_hbm.pick_random = 1'b1;
        u_hbm.rd_valid_percent = 60;
        u_hbm.rd_req_ready_percent = 70;
        u_hbm.wr_ready_percent = 80;

        // BACKLOG in HBM for two queues
        ingress_queues = backlogged;
        ingress_min_bytes = 32;
        ingress_max_bytes = 32;
        ingress_mode = INGRESS_TURN;
        while ((model.held_cells(13) < 160 || model.held_cells(46) < 160) && count < 20000) begin
            wait_cycles(64);
            count += 64;
        end

        // WEIGHTED MIX: every eighth request to a backlogged queue, the rest to queues whose cells are in the head
        ingress_queues.delete();
        egress_queues.delete();
        for (int q = 24; q < 44; q++) begin
            ingress_queues.push_back(q);
            egress_queues.push_back(q);
        end
        ingress_min_bytes = 1;
        ingress_held_limit = 3;
        ingress_offer_percent = 70;
        ingress_mode = INGRESS_RANDOM;
        weighted_queues = backlogged;
        egress_mode = EGRESS_WEIGHTED;
        hits_before = hits_checked;
        cells_before = cells_returned;
        wait_cycles(4000);
        stop_traffic();
        note($sformatf("weighted mix: %0d cells, %0d certain hits, %0d out-of-order HBM returns",
                       cells_returned - cells_before, hits_checked - hits_before, u_hbm.out_of_order_returns));
        if (hits_checked - hits_before < 200)
            report_error($sformatf("only %0d hits of other queues checked during the misses", hits_checked - hits_before));
        if (u_hbm.out_of_order_returns == 0)
            report_error("no HBM burst returned out of order");

        // WAITING LIMIT
        fifteen_waiting(13);

        drain_all();
        check_registers();
    endtask

    // RESETS
    task automatic background_traffic(int first, int count);
        ingress_queues.delete();
        egress_queues.delete();
        for (int q = first; q < first + count; q++) begin
            ingress_queues.push_back(q);
            egress_queues.push_back(q);
        end
        ingress_min_bytes = 1;
        ingress_max_bytes = 32;
        ingress_held_limit = 0;
        ingress_offer_percent = 60;
        egress_offer_percent = 30;
        ingress_mode = INGRESS_RANDOM;
        egress_mode = EGRESS_RANDOM;
    endtask

    task automatic wait_bursts(longint start_count, string after, int bursts = 4);
        int count = 0;
        while (u_hbm.bursts_written < start_count + bursts && count < 20000) begin
            wait_cycles(16);
            count += 16;
        end
        if (u_hbm.bursts_written < start_count + bursts)
            report_error($sformatf("no HBM bursts written %s, so HBM_BASE went unchecked", after));
    endtask

    // The access after a reset starts in the first pclk cycle after the release
    task automatic access_after_reset(int kind);
        logic [31:0] value;
        bit error;
        bit completed;
        apb_access(1'b0, REG_HBM_BASE, 32'd0, value, error, completed);
        if (!completed)
            report_error($sformatf("APB read right after reset kind %0d did not complete", kind));
        else if (kind == 1 && error)
            report_error("APB read right after an APB reset alone got pslverr");
        else if (!error && value !== {24'd0, expected_base})
            report_error($sformatf("HBM_BASE read right after reset kind %0d gives 0x%08h, expected 0x%02h", kind, value,
                                   expected_base));
    endtask

    // kind 0: core reset, 1: APB reset, 2: both
    task automatic reset_in_access(int kind, int offset, bit write);
        logic [7:0] old_base = expected_base;
        logic [7:0] new_base = expected_base ^ 8'h5A;
        logic [31:0] value = '0;
        logic [31:0] after = '0;
        bit error = 1'b0;
        bit completed = 1'b0;
        bit error_after;
        bit completed_after;
        realtime fraction = (scenario.next() % 9800 + 100) * 1ps;

        side_done = 1'b0;
        fork
            begin
                @(posedge pclk);
                repeat (offset) @(posedge pclk);
                #(fraction);
                reset_pulse(kind != 1, kind != 0);
                side_done = 1'b1;
            end
        join_none
        apb_access(write, REG_HBM_BASE, {24'd0, new_base}, value, error, completed);
        wait (side_done);

        if (kind == 0 && !completed)
            report_error($sformatf("APB access did not complete across a core reset at pclk cycle %0d", offset));
        if (completed && !error && !write && value !== {24'd0, old_base})
            report_error($sformatf("HBM_BASE read across reset kind %0d at pclk cycle %0d gives 0x%08h, expected 0x%02h",
                                   kind, offset, value, old_base));

        // After a write, HBM_BASE holds the new value if the write completed, else either value
        apb_access(1'b0, REG_HBM_BASE, 32'd0, after, error_after, completed_after);
        if (!completed_after || error_after) begin
            wait_cycles(200);
            apb_access(1'b0, REG_HBM_BASE, 32'd0, after, error_after, completed_after);
        end
        if (!completed_after || error_after)
            report_error($sformatf("HBM_BASE read after reset kind %0d failed", kind));
        else if (kind == 2) begin
            if (after !== 32'd0)
                report_error($sformatf("HBM_BASE is 0x%08h after both resets", after));
        end else if (write && completed && !error) begin
            if (after !== {24'd0, new_base})
                report_error($sformatf("HBM_BASE is 0x%08h after a completed write of 0x%02h and reset kind %0d at pclk cycle %0d",
                                       after, new_base, kind, offset));
        end else if (write) begin
            if (after !== {24'd0, old_base} && after !== {24'd0, new_base})
                report_error($sformatf("HBM_BASE is 0x%08h after an interrupted write, neither 0x%02h nor 0x%02h", after,
                                       old_base, new_base));
        end else if (after !== {24'd0, old_base}) begin
            report_error($sformatf("HBM_BASE is 0x%08h after a read and reset kind %0d, expected 0x%02h", after, kind,
                                   old_base));
        end
        expected_base = after[7:0];
        model.hbm_base = after[7:0];
    endtask

    task automatic run_resets();
        logic [31:0] value;
        longint bursts;

        watchdog_cycles = 150000;
        #(0.05ns);
        note($sformatf("before reset: deq_cell_queue %0d hbm_rd_req_addr 0x%07h apb_prdata 0x%08h", deq_cell_queue,
                       hbm_rd_req_addr, apb_prdata));
        bring_up(8'h2B);
        check_registers();
        u_hbm.latency = 40;
        u_hbm.latency_spread = 20;
        u_hbm.pick_random = 1'b1;
        u_hbm.wr_ready_percent = 85;
        u_hbm.rd_req_ready_percent = 85;
        u_hbm.rd_valid_percent = 85;
        background_traffic(0, 16);
        wait_cycles(1500);

        // CORE RESET ALONE in mid-traffic
        ingress_offer_percent = 100;
        bursts = u_hbm.bursts_written;
        reset_pulse(1'b1, 1'b0);
        access_after_reset(0);
        ingress_offer_percent = 60;
        wait_cycles(100);
        reg_check(REG_HBM_BASE, 32'h2B, 32'hFFFF_FFFF, " after core reset");
        reg_check(REG_QUEUE_SELECT, 32'd0, 32'hFFFF_FFFF, " after core reset");
        counter_check_in_traffic(REG_BEAT_COUNT);
        counter_check_in_traffic(REG_CELL_COUNT);
        wait_bursts(bursts, "after the core reset");

        // An access made while the core is in reset ends with pslverr
        side_done = 1'b0;
        fork
            begin
                reset_pulse(1'b1, 1'b0, 200ns);
                side_done = 1'b1;
            end
        join_none
        begin
            logic [31:0] value;
            bit error;
            bit completed;
            #(60ns);
            apb_access(1'b0, REG_ID, 32'd0, value, error, completed);
            if (!completed || !error || core_rst_n)
                report_error($sformatf("APB read of ID inside a core reset: completed %b pslverr %b, core reset over %b",
                                       completed, error, core_rst_n));
        end
        wait (side_done);
        wait_cycles(100);

        // APB RESET ALONE in mid-traffic, in each phase of an access
        for (int offset = 0; offset < 10; offset++) begin
            logic [31:0] unused;
            bit error;
            bit completed;
            side_done = 1'b0;
            fork
                begin
                    @(posedge pclk);
                    repeat (offset) @(posedge pclk);
                    #((scenario.next() % 9800 + 100) * 1ps);
                    reset_pulse(1'b0, 1'b1);
                    side_done = 1'b1;
                end
            join_none
            apb_access(offset % 2, REG_QUEUE_SELECT, offset, unused, error, completed);
            wait (side_done);
            access_after_reset(1);
        end
        bursts = u_hbm.bursts_written;
        counter_check_in_traffic(REG_BEAT_COUNT);
        wait_bursts(bursts, "after the APB resets");

        // BOTH RESETS in mid-traffic
        ingress_offer_percent = 100;
        reset_pulse(1'b1, 1'b1);
        ingress_mode = INGRESS_IDLE;
        egress_mode = EGRESS_IDLE;
        access_after_reset(2);
        wait_cycles(100);
        check_registers();
        set_hbm_base(8'h6E);
        bursts = u_hbm.bursts_written;
        background_traffic(16, 16);
        wait_bursts(bursts, "after both resets");
        stop_traffic();
        drain_all();
        check_registers();

        // EACH RESET IN EACH PHASE of an access that crosses to the core
        for (int kind = 0; kind < 3; kind++)
            for (int offset = 0; offset < 10; offset++) begin
                reset_in_access(kind, offset, offset % 2 == 0);
                if (kind == 2)
                    set_hbm_base(8'h6E ^ 8'(offset));
            end
        model.core_reset();
        wait_cycles(100);
        check_registers();

        // Traffic again, to check the absolute addresses against the final base
        bursts = u_hbm.bursts_written;
        background_traffic(32, 16);
        wait_bursts(bursts, "after the resets in each phase");
        stop_traffic();
        drain_all();
        check_registers();
    endtask

    // CORE RESET AT A CLOCK EDGE
    // core_rst_n falls a few time steps before or after a clk_core edge, with traffic running. In a zero-delay
    // run every register sees the fall at the first edge after it (edge 1), so the ready outputs must be low
    // from edge 2 and the valid outputs from edge 3 until the release.
    bit     edge_trial = 1'b0;
    longint edge_trial_first = 0;       // core_rises at edge 1
    int     edge_trial_judged = 0;
    int     ready_low_from = 2;         // +ready_low_from=1 is the self-test, since the readies are high at edge 1

    always @(posedge clk_core) begin
        if (edge_trial && !core_rst_n) begin
            longint number;
            number = core_rises - edge_trial_first + 1;
            if (number == 1)
                note($sformatf("at edge 1: in_ready %b deq_req_ready %b hbm_rd_ready %b hbm_wr_valid %b hbm_rd_req_valid %b deq_cell_valid %b",
                               in_ready, deq_req_ready, hbm_rd_ready, hbm_wr_valid, hbm_rd_req_valid, deq_cell_valid));
            if (number >= ready_low_from) begin
                edge_trial_judged++;
                if (in_ready !== 1'b0 || deq_req_ready !== 1'b0 || hbm_rd_ready !== 1'b0)
                    report_error($sformatf("port ready at edge %0d after a core reset at a clock edge: in_ready %b deq_req_ready %b hbm_rd_ready %b",
                                           number, in_ready, deq_req_ready, hbm_rd_ready));
            end
            if (number >= 3 && (hbm_wr_valid !== 1'b0 || hbm_rd_req_valid !== 1'b0 || deq_cell_valid !== 1'b0))
                report_error($sformatf("valid at edge %0d after a core reset at a clock edge: hbm_wr_valid %b hbm_rd_req_valid %b deq_cell_valid %b",
                                       number, hbm_wr_valid, hbm_rd_req_valid, deq_cell_valid));
        end
    end

    // steps < 0 places the fall that many time steps before an edge, steps > 0 after one. The same instant is
    // not tried, since the order of two events in one time step is free and no edge could be called first.
    task automatic reset_at_edge(int steps);
        realtime fall;
        string side = (steps < 0) ? "before" : "after";
        if (steps < 0)
            fall = next_core_rise + steps * time_step;
        else
            fall = core_rise_time + steps * time_step;
        wait_until(fall);
        if ($realtime - core_rise_time < time_step / 2 || next_core_rise - $realtime < time_step / 2)
            report_error($sformatf("core reset placed at %t, on the clk_core edge", $realtime));
        reset_near_edge = 1'b1;
        core_rst_n = 1'b0;
        edge_trial_first = core_rises + 1;
        edge_trial = 1'b1;
        note($sformatf("core reset falls %0d ps %s clk_core edge %0d", int'((steps < 0 ? -steps : steps) * time_step / 1ps),
                       side, (steps < 0) ? edge_trial_first : edge_trial_first - 1));
        @(posedge clk_core);
        reset_near_edge = 1'b0;
        #(40ns);
        clear_of_edges();
        core_rst_n = 1'b1;
        edge_trial = 1'b0;
    endtask

    task automatic run_reset_edge();
        int offsets[$] = '{-1, 1, -2, 2, -3, 3};
        int judged;

        watchdog_cycles = 20000;
        void'($value$plusargs("ready_low_from=%d", ready_low_from));
        bring_up(8'h4D);
        u_hbm.latency = 24;
        u_hbm.latency_spread = 8;
        u_hbm.pick_random = 1'b1;
        u_hbm.wr_ready_percent = 50;
        u_hbm.rd_req_ready_percent = 50;
        background_traffic(0, 16);
        ingress_offer_percent = 100;
        egress_offer_percent = 25;

        // Each fall comes where an HBM write or read request waits for its ready, or three edges after a
        // request was taken, so that the valid outputs are busy at edge 1 too
        foreach (offsets[i]) begin
            int count = 0;
            judged = edge_trial_judged;
            wait_cycles(300);
            do begin
                @(posedge clk_core);
                count++;
            end while (count < 3000 && !((i % 3 == 0) ? hbm_wr_valid === 1'b1 && hbm_wr_ready !== 1'b1 :
                                         (i % 3 == 1) ? hbm_rd_req_valid === 1'b1 && hbm_rd_req_ready !== 1'b1 :
                                                        deq_req_valid === 1'b1 && deq_req_ready === 1'b1));
            if (i % 3 == 2)
                wait_cycles(HIT_LATENCY - 1);
            reset_at_edge(offsets[i]);
            if (edge_trial_judged - judged < 30)
                report_error($sformatf("only %0d edges judged in the core reset %0d steps from an edge",
                                       edge_trial_judged - judged, offsets[i]));
        end

        wait_cycles(300);
        stop_traffic();
        drain_all();
        check_registers();
        note($sformatf("%0d core resets at a clock edge, %0d edges in reset judged", offsets.size(), edge_trial_judged));
    endtask

    // APB
    task automatic send_cells(int queue, int cells, int extra_bytes = 0);
        for (int i = 0; i < cells; i++)
            send_beat(queue, 32, scenario.chance(30));
        if (extra_bytes != 0)
            send_beat(queue, extra_bytes, 1'b1);
    endtask

    task automatic run_apb();
        logic [11:0] read_only[$] = '{REG_ID, REG_DROP_COUNT, REG_EOP_COUNT, REG_BEAT_COUNT, REG_CELL_COUNT,
                                      REG_QUEUE_STATUS};
        logic [11:0] unmapped[$] = '{12'h024, 12'h028, 12'h040, 12'h100, 12'h800, 12'hFFC};
        logic [11:0] misaligned[$] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h00A, 12'h01D, 12'h023};
        logic [31:0] value;
        logic [31:0] status;
        longint bursts;

        watchdog_cycles = 120000;
        power_up();

        // RESET VALUES
        check_registers();
        reg_check(REG_QUEUE_STATUS, 32'd0);

        // READ AND WRITE
        reg_write(REG_HBM_BASE, 32'hFFFF_FFFF);
        check_registers();
        reg_write(REG_HBM_BASE, 32'h0000_00A5);
        reg_write(REG_QUEUE_SELECT, 32'hFFFF_FFFF);
        check_registers();
        reg_check(REG_QUEUE_STATUS, 32'd0);
        reg_write(REG_QUEUE_SELECT, 32'h0000_002A);
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        check_registers();

        // PSLVERR: read-only, unmapped and misaligned
        foreach (read_only[i])
            reg_write(read_only[i], 32'hFFFF_FFFF);
        foreach (unmapped[i]) begin
            reg_read(unmapped[i], value);
            reg_write(unmapped[i], 32'h0000_0011);
        end
        foreach (misaligned[i]) begin
            reg_read(misaligned[i], value);
            reg_write(misaligned[i], 32'h0000_003C);
        end
        check_registers();

        // COUNTERS AND STATUS
        set_hbm_base(8'h4C);
        ingress_mode = INGRESS_FIFO;
        for (int q = 0; q < 8; q++)
            send_cells(q, 2, q + 3);
        send_beat(7, 0, 1'b1);
        send_beat(7, 40, 1'b1);
        wait_ingress_empty();
        drain_all();
        wait_cycles(20);
        check_registers();
        reg_write(REG_STATUS, 32'h0);
        reg_check(REG_STATUS, 32'h2);
        reg_write(REG_STATUS, 32'h1);
        reg_check(REG_STATUS, 32'h2);
        reg_write(REG_STATUS, 32'h2);
        reg_check(REG_STATUS, 32'h0);

        // A bad beat after the clear sets the bit again
        ingress_queues = '{9};
        ingress_bad_percent = 100;
        ingress_offer_percent = 20;
        ingress_mode = INGRESS_TURN;
        reg_write(REG_STATUS, 32'h2);
        wait_cycles(50);
        stop_traffic();
        ingress_bad_percent = 0;
        ingress_offer_percent = 100;
        reg_check(REG_STATUS, 32'h2, 32'hFFFF_FFFF, " after a clear during bad beats");

        // QUEUE_STATUS of queues filled from empty
        ingress_mode = INGRESS_FIFO;
        send_cells(5, 7, 10);
        send_cells(12, 3);
        send_cells(33, 12);
        wait_ingress_empty();
        wait_cycles(300);
        queue_status(5, status);
        if (status !== fresh_queue_status(5))
            report_error($sformatf("QUEUE_STATUS of queue 5 is 0x%08h, expected 0x%08h", status, fresh_queue_status(5)));
        queue_status(12, status);
        if (status !== fresh_queue_status(12))
            report_error($sformatf("QUEUE_STATUS of queue 12 is 0x%08h, expected 0x%08h", status, fresh_queue_status(12)));
        queue_status(33, status);
        if (status !== fresh_queue_status(33))
            report_error($sformatf("QUEUE_STATUS of queue 33 is 0x%08h, expected 0x%08h", status, fresh_queue_status(33)));

        // Requests that wait show in QUEUE_STATUS
        u_hbm.rd_req_hold_low = 1'b1;
        egress_mode = EGRESS_FIFO;
        repeat (7)
            egress_fifo.push_back(33);
        wait_cycles(200);
        reg_read(REG_QUEUE_STATUS, status);
        if (status[27:24] != 4'd3 || status[23:21] != 3'd0)
            report_error($sformatf("QUEUE_STATUS of queue 33 is 0x%08h with three requests waiting", status));
        u_hbm.rd_req_hold_low = 1'b0;
        wait_requests_done();
        drain_all();
        check_registers();

        // WRITES DURING TRAFFIC, with no queue holding bursts in HBM
        bursts = u_hbm.bursts_written;
        ingress_queues.delete();
        egress_queues.delete();
        for (int q = 16; q < 32; q++) begin
            ingress_queues.push_back(q);
            egress_queues.push_back(q);
        end
        ingress_held_limit = 3;
        ingress_offer_percent = 70;
        ingress_mode = INGRESS_RANDOM;
        egress_mode = EGRESS_TURN;
        for (int i = 0; i < 6; i++) begin
            reg_write(REG_QUEUE_SELECT, 16 + i);
            reg_read(REG_QUEUE_STATUS, status);
            counter_check_in_traffic(REG_BEAT_COUNT);
            counter_check_in_traffic(REG_EOP_COUNT);
            counter_check_in_traffic(REG_CELL_COUNT);
        end
        set_hbm_base(8'h93);
        reg_write(REG_STATUS, 32'h3);
        stop_traffic();
        if (u_hbm.bursts_written != bursts)
            report_error("traffic of small queues wrote HBM bursts");

        // The new base holds for the next bursts
        ingress_mode = INGRESS_FIFO;
        send_cells(40, 12);
        wait_ingress_empty();
        wait_bursts(bursts, "after the HBM_BASE write");
        drain_all();
        check_registers();

        if (queue_count < 64)
            queue_aliases();
    endtask

    // QUEUE ALIASES
    // Port queue numbers at or above NUM_QUEUES reach the queue below on both ports, and the cells leave
    // with the queue's own number. QUEUE_SELECT keeps the number written and shows no queue for it.
    task automatic queue_aliases();
        int aliased[$] = '{0, (63 - queue_count) / 2, 63 - queue_count};
        int shown = 63 - queue_count;
        logic [31:0] status;

        ingress_mode = INGRESS_FIFO;
        foreach (aliased[i]) begin
            send_beat(aliased[i], 20);
            send_beat(aliased[i] + queue_count, 32);
            send_beat(aliased[i], 12, 1'b1);
            send_cells(aliased[i] + queue_count, 3, 7);
        end
        wait_ingress_empty();
        wait_cycles(300);
        check_registers();

        reg_write(REG_QUEUE_SELECT, shown + queue_count);
        check_registers();
        reg_check(REG_QUEUE_STATUS, queue_shown() ? fresh_queue_status(shown) : 32'd0, 32'hFFFF_FFFF,
                  " for a queue number the build lacks");
        queue_status(shown, status);
        if (status !== fresh_queue_status(shown))
            report_error($sformatf("QUEUE_STATUS of queue %0d is 0x%08h, expected 0x%08h", shown, status,
                                   fresh_queue_status(shown)));

        // requests alternate between the two numbers of each queue
        egress_mode = EGRESS_FIFO;
        foreach (aliased[i])
            for (int n = requested[aliased[i]]; n < model.cells_complete(aliased[i]); n++)
                egress_fifo.push_back(aliased[i] + ((n % 2 == 0) ? queue_count : 0));
        wait_requests_done();
        egress_mode = EGRESS_IDLE;
        check_registers();
    endtask

    // PROTOCOL-MODEL CASES
    // Scenarios of the message model's counterexamples, played at the ports
    task automatic move_behind_spill(int queue);
        u_hbm.wr_hold_low = 1'b1;
        ingress_mode = INGRESS_FIFO;
        send_cells(queue, 6);
        wait_ingress_empty();
        wait_cycles(100);
        egress_mode = EGRESS_FIFO;
        repeat (2)
            egress_fifo.push_back(queue);
        wait_requests_done();
        send_cells(queue, 3, 5);
        wait_ingress_empty();
        wait_cycles(200);
        u_hbm.wr_hold_low = 1'b0;
        wait_cycles(100);
        drain_all();
    endtask

    // The later burst of a queue returns first, so later cells are in the head cache while an older request waits
    task automatic hit_behind_miss(int queue);
        logic [31:0] status;
        ingress_mode = INGRESS_FIFO;
        send_cells(queue, 16);
        wait_ingress_empty();
        wait_cycles(200);
        u_hbm.newest_first = 1'b1;
        u_hbm.return_budget = 0;
        egress_mode = EGRESS_FIFO;
        repeat (4)
            egress_fifo.push_back(queue);
        wait_requests_done();
        egress_fifo.push_back(queue);
        wait_cycles(100);
        u_hbm.return_budget = 1;
        wait_cycles(100);
        repeat (3)
            egress_fifo.push_back(queue);
        wait_cycles(100);
        queue_status(queue, status);
        if (status[27:24] != 4'd4)
            report_error($sformatf("queue %0d shows %0d requests waiting, expected 4", queue, status[27:24]));
        u_hbm.return_budget = -1;
        wait_requests_done();
        u_hbm.newest_first = 1'b0;
        drain_all();
    endtask

    // Case files hold one step a line: beat, cells, stream, request, idle, hbm_write, hbm_request, hbm_return or drain
    int cases_found = 0;

    // The beats of a stream step, from its third word on. Blanks are compared by code, since the simulator
    // reads "\r" in a string literal as a plain r.
    function automatic bit stream_beats(string line, output int queues[$], output int sizes[$]);
        string words[$];
        string current = "";
        queues.delete();
        sizes.delete();
        for (int i = 0; i <= line.len(); i++) begin
            if (i == line.len() || line[i] inside {8'd9, 8'd10, 8'd13, 8'd32}) begin
                if (current.len() != 0)
                    words.push_back(current);
                current = "";
            end else begin
                current = {current, line.substr(i, i)};
            end
        end
        for (int i = 2; i < words.size(); i++) begin
            int queue;
            int bytes;
            if (words[i].substr(0, 0) == "#")
                break;
            if ($sscanf(words[i], "%d:%d", queue, bytes) != 2)
                return 1'b0;
            queues.push_back(queue);
            sizes.push_back(bytes);
        end
        return queues.size() != 0;
    endfunction

    task automatic replay_case(string path);
        int file = $fopen(path, "r");
        string line;
        string word;
        string option;
        int queue;
        int count;
        int number = 0;
        if (file == 0) begin
            note($sformatf("case file %s is missing", path));
            return;
        end
        note($sformatf("replaying %s", path));
        cases_found++;
        ingress_mode = INGRESS_FIFO;
        egress_mode = EGRESS_FIFO;
        while ($fgets(line, file) != 0) begin
            number++;
            word = "";
            option = "";
            queue = 0;
            count = 1;
            if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#")
                continue;
            case (word)
                "beat": begin
                    void'($sscanf(line, "%s %d %d", word, queue, count));
                    send_beat(queue, count);
                    wait_ingress_empty();
                end
                "cells": begin
                    void'($sscanf(line, "%s %d %d", word, queue, count));
                    send_cells(queue, count);
                    wait_ingress_empty();
                end
                "stream": begin
                    int queues[$];
                    int sizes[$];
                    void'($sscanf(line, "%s %d", word, count));
                    if (!stream_beats(line, queues, sizes))
                        report_error($sformatf("%s line %0d: a stream needs beats written as QUEUE:BYTES", path, number));
                    repeat (count)
                        foreach (queues[i])
                            send_beat(queues[i], sizes[i]);
                    wait_ingress_empty();
                end
                "request": begin
                    void'($sscanf(line, "%s %d %d", word, queue, count));
                    repeat (count)
                        egress_fifo.push_back(queue);
                end
                "idle": begin
                    void'($sscanf(line, "%s %d", word, count));
                    wait_cycles(count);
                end
                "hbm_write": begin
                    void'($sscanf(line, "%s %s", word, option));
                    u_hbm.wr_hold_low = (option == "hold");
                end
                "hbm_request": begin
                    void'($sscanf(line, "%s %s", word, option));
                    u_hbm.rd_req_hold_low = (option == "hold");
                end
                "hbm_return": begin
                    void'($sscanf(line, "%s %s", word, option));
                    u_hbm.return_hold = (option == "hold");
                    u_hbm.newest_first = (option == "newest");
                end
                "drain":
                    drain_all();
                default:
                    report_error($sformatf("%s line %0d: unknown step %s", path, number, word));
            endcase
        end
        $fclose(file);
        hbm_defaults();
        u_hbm.latency = 16;
        wait_cycles(100);
        drain_all();
        egress_mode = EGRESS_FIFO;
    endtask

    task automatic run_murphi();
        string names = "region_full,move_rule,refill_rule,hit_order";
        string name = "";
        // The region-full case drains 2^15 cells of one queue at four per read round trip
        watchdog_cycles = 400000;
        bring_up(8'h11);
        u_hbm.latency = 16;

        move_behind_spill(7);
        hit_behind_miss(9);

        void'($value$plusargs("cases=%s", names));
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == ",") begin
                if (name.len() != 0)
                    replay_case({"tests/cases/murphi_", name, ".txt"});
                name = "";
            end else begin
                name = {name, names.substr(i, i)};
            end
        end
        if (cases_found == 0)
            report_error("no protocol-model case file found in tests/cases");
        check_registers();
    endtask

    // RANDOM TRAFFIC
    task automatic run_random();
        int first = scenario.range(0, queue_count - 24);
        logic [7:0] base = 8'(scenario.range(1, 255));

        watchdog_cycles = 200000;
        bring_up(base);
        u_hbm.latency = scenario.range(20, 150);
        u_hbm.latency_spread = scenario.range(0, u_hbm.latency / 2);
        u_hbm.pick_random = 1'b1;
        note($sformatf("queues %0d to %0d, HBM latency %0d - %0d", first, first + 23, u_hbm.latency,
                       u_hbm.latency_spread));

        background_traffic(first, 24);
        ingress_offer_percent = 70;
        egress_offer_percent = 60;
        ingress_bad_percent = 2;
        ingress_eop_percent = 25;
        for (int slice = 0; slice < 8; slice++) begin
            u_hbm.wr_ready_percent = scenario.range(40, 100);
            u_hbm.rd_req_ready_percent = scenario.range(40, 100);
            u_hbm.rd_valid_percent = scenario.range(40, 100);
            egress_offer_percent = scenario.range(20, 90);
            wait_cycles(1000);
            case (slice % 4)
                0: counter_check_in_traffic(REG_BEAT_COUNT);
                1: counter_check_in_traffic(REG_CELL_COUNT);
                2: reg_write(REG_QUEUE_SELECT, scenario.range(0, queue_count - 1));
                default: counter_check_in_traffic(REG_EOP_COUNT);
            endcase
        end

        stop_traffic();
        drain_all();
        wait_cycles(50);
        check_registers();
        reg_write(REG_STATUS, 32'h3);
        check_registers();
        for (int q = first; q < first + 24; q += 5) begin
            reg_write(REG_QUEUE_SELECT, q);
            reg_check(REG_QUEUE_STATUS, {11'd0, 5'(model.fill_offset(q)), 16'd0}, 32'hFFFF_FFFF, " after drain");
        end
    endtask

    // MAIN
    // Each test has its own process, which keeps each compiled process small. +test=NAME,NAME plays several
    // tests in one run, each from its own power-up, in the order given and each at most once. A process
    // waits on changes of the name, since Verilator 5.046 turns a string literal in a wait condition into
    // C++ that does not compile.
    task automatic end_test();
        if (test_list.size() == 0) begin
            finish_run();
            return;
        end
        test_name = test_list.pop_front();
        test_start_cycle = cycle;
        watchdog_cycles = 400000;
        hbm_defaults();
        note($sformatf("test %s", test_name));
    endtask

    initial begin : main
        string names = "workload";
        string name = "";
        $timeformat(-9, 3, " ns", 12);
        void'($value$plusargs("test=%s", names));
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == ",") begin
                if (!(name inside {"workload", "tail", "region_full", "miss", "resets", "reset_edge", "apb", "murphi",
                                   "random"})) begin
                    report_error($sformatf("unknown test %s", name));
                    finish_run();
                end
                test_list.push_back(name);
                name = "";
            end else begin
                name = {name, names.substr(i, i)};
            end
        end
        test_name = test_list.pop_front();
        hbm_defaults();
        note($sformatf("test %s, clk_core %.3f ns", names, period_ns));
        test_started = 1'b1;
    end

    initial begin : workload_process
        wait (test_started);
        while (test_name != "workload")
            @(test_name);
        run_workload();
        end_test();
    end

    initial begin : tail_process
        wait (test_started);
        while (test_name != "tail")
            @(test_name);
        run_tail();
        end_test();
    end

    initial begin : region_full_process
        wait (test_started);
        while (test_name != "region_full")
            @(test_name);
        run_region_full();
        end_test();
    end

    initial begin : miss_process
        wait (test_started);
        while (test_name != "miss")
            @(test_name);
        run_miss();
        end_test();
    end

    initial begin : resets_process
        wait (test_started);
        while (test_name != "resets")
            @(test_name);
        run_resets();
        end_test();
    end

    initial begin : reset_edge_process
        wait (test_started);
        while (test_name != "reset_edge")
            @(test_name);
        run_reset_edge();
        end_test();
    end

    initial begin : apb_process
        wait (test_started);
        while (test_name != "apb")
            @(test_name);
        run_apb();
        end_test();
    end

    initial begin : murphi_process
        wait (test_started);
        while (test_name != "murphi")
            @(test_name);
        run_murphi();
        end_test();
    end

    initial begin : random_process
        wait (test_started);
        while (test_name != "random")
            @(test_name);
        run_random();
        end_test();
    end

endmodule
