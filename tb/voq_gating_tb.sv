module voq_gating_tb;

    real period_ns = 0.941;
    realtime core_high;
    realtime core_low;

    logic         clk_core = 1'b0;
    logic         pclk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [23:0]  scan_in = '0;
    logic [23:0]  scan_out;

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
    logic [27:0]  hbm_wr_addr;
    logic [255:0] hbm_wr_data;
    logic         hbm_wr_last;
    logic         hbm_rd_req_valid;
    logic [27:0]  hbm_rd_req_addr;
    logic [7:0]   hbm_rd_req_tag;
    logic         hbm_rd_ready;

    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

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
        .hbm_wr_ready     (1'b1),
        .hbm_wr_addr      (hbm_wr_addr),
        .hbm_wr_data      (hbm_wr_data),
        .hbm_wr_last      (hbm_wr_last),
        .hbm_rd_req_valid (hbm_rd_req_valid),
        .hbm_rd_req_ready (1'b1),
        .hbm_rd_req_addr  (hbm_rd_req_addr),
        .hbm_rd_req_tag   (hbm_rd_req_tag),
        .hbm_rd_valid     (1'b0),
        .hbm_rd_ready     (hbm_rd_ready),
        .hbm_rd_data      ('0),
        .hbm_rd_tag       ('0),
        .hbm_rd_last      (1'b0),
        .apb_psel         (1'b0),
        .apb_penable      (1'b0),
        .apb_pwrite       (1'b0),
        .apb_paddr        ('0),
        .apb_pwdata       ('0),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr)
    );

    // CLOCKS
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        core_high = $floor(period_ns * 500.0) / 1000.0 * 1ns;
        core_low = period_ns * 1ns - core_high;
        forever begin
            #(core_high) clk_core = 1'b1;
            #(core_low) clk_core = 1'b0;
        end
    end

    initial forever #5ns pclk = ~pclk;
    initial forever #5ns scan_clk = ~scan_clk;

    // GATED CLOCK EDGES
    // The counters are bound to the kit cells at the gate and free-tap
    // outputs, because the mutant runs flatten the slice and keep only the
    // cells' instance names, so no path through dut reaches these clocks.
    int unsigned in_edges;
    int unsigned mem_edges;
    int unsigned out_edges;
    int unsigned free_edges;

    bind ICGx4_ASAP7_75t_R voq_gating_edges u_gating_edges (.clock (GCLK));
    bind BUFx4f_ASAP7_75t_R voq_gating_edges u_gating_edges (.clock (Y));

    // ERRORS
    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        $error("%s", message);
    endfunction

    function automatic void clear_edges();
        in_edges = 0;
        mem_edges = 0;
        out_edges = 0;
        free_edges = 0;
    endfunction

    // Windows run from one falling edge of clk_core to another, so that no
    // gated edge shares a time step with the window's ends.
    task automatic count_window(int cycles);
        @(negedge clk_core);
        clear_edges();
        repeat (cycles) @(negedge clk_core);
    endtask

    function automatic void expect_edges(string phase, string gate, int unsigned count, int unsigned low,
                                         int unsigned high);
        if (count < low || count > high)
            fail($sformatf("%s: %s had %0d rising edges, expected %0d to %0d", phase, gate, count, low, high));
    endfunction

    task automatic expect_closed(string phase, int cycles);
        count_window(cycles);
        expect_edges(phase, "gclk_in", in_edges, 0, 0);
        expect_edges(phase, "gclk_mem", mem_edges, 0, 0);
        expect_edges(phase, "gclk_out", out_edges, 0, 0);
        expect_edges(phase, "clk_free", free_edges, cycles, cycles);
    endtask

    // HBM READS
    // Nothing is spilled in these phases, so a read request has no burst to
    // return and is reported rather than answered.
    always @(posedge clk_core)
        if (core_rst_n && hbm_rd_req_valid === 1'b1)
            fail($sformatf("HBM read request at address %h with nothing spilled", hbm_rd_req_addr));

    // WATCHDOG
    initial begin
        #20us;
        fail("watchdog: run not finished after 20 us");
        $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    end

    // STIMULUS
    localparam int QUEUE = 5;
    localparam int CELLS = 3;

    function automatic logic [255:0] cell_pattern(int index);
        logic [255:0] pattern;
        for (int word = 0; word < 8; word++)
            pattern[32*word +: 32] = 32'h5a3c_0000 + 32'(index * 256 + word * 17);
        return pattern;
    endfunction

    task automatic send_cells();
        @(negedge clk_core);
        for (int index = 0; index < CELLS; index++) begin
            in_valid = 1'b1;
            in_queue = 6'(QUEUE);
            in_bytes = 6'd32;
            in_data = cell_pattern(index);
            in_eop = (index == CELLS - 1);
            while (in_ready !== 1'b1)
                @(negedge clk_core);
            @(negedge clk_core);
        end
        in_valid = 1'b0;
        in_eop = 1'b0;
    endtask

    task automatic request_cells();
        @(negedge clk_core);
        for (int index = 0; index < CELLS; index++) begin
            deq_req_valid = 1'b1;
            deq_req_queue = 6'(QUEUE);
            while (deq_req_ready !== 1'b1)
                @(negedge clk_core);
            @(negedge clk_core);
        end
        deq_req_valid = 1'b0;
    endtask

    // RETURNED CELLS
    int returned = 0;

    always @(negedge clk_core)
        if (core_rst_n && deq_cell_valid === 1'b1) begin
            if (deq_cell_queue !== 6'(QUEUE))
                fail($sformatf("dequeue: cell returned for queue %0d, expected %0d", deq_cell_queue, QUEUE));
            else if (returned >= CELLS)
                fail($sformatf("dequeue: cell %0d returned, only %0d requested", returned, CELLS));
            else if (deq_cell_data !== cell_pattern(returned))
                fail($sformatf("dequeue: cell %0d data %h, expected %h", returned, deq_cell_data,
                               cell_pattern(returned)));
            returned++;
        end

    // PHASES
    initial begin
        int unsigned in_total;
        int unsigned out_total;

        // Reset
        // Both resets go low at time zero for 40 ns. The gates open from the
        // second clk_core edge, once the enable flops have taken the reset.
        repeat (3) @(negedge clk_core);
        count_window(32);
        expect_edges("reset", "gclk_in", in_edges, 32, 32);
        expect_edges("reset", "gclk_mem", mem_edges, 32, 32);
        expect_edges("reset", "gclk_out", out_edges, 32, 32);
        wait ($realtime >= 40ns);
        @(negedge clk_core);
        core_rst_n = 1'b1;
        presetn = 1'b1;

        // Idle after reset
        // The release takes two clk_free edges through the synchronizer and the
        // enable flop one more, so the gates settle within four cycles and 8
        // are allowed. The ingress region stays awake until the first beat.
        repeat (8) @(negedge clk_core);
        count_window(32);
        expect_edges("idle", "gclk_in", in_edges, 32, 32);
        expect_edges("idle", "gclk_mem", mem_edges, 0, 0);
        expect_edges("idle", "gclk_out", out_edges, 0, 0);
        expect_edges("idle", "clk_free", free_edges, 32, 32);

        // Ingress work
        clear_edges();
        send_cells();
        in_total = in_edges;
        if (in_total < CELLS)
            fail($sformatf("ingress: gclk_in had %0d rising edges while %0d beats were taken", in_total, CELLS));
        repeat (64) @(negedge clk_core);
        expect_closed("ingress drained", 32);

        // Dequeue work
        clear_edges();
        request_cells();
        repeat (64) @(negedge clk_core);
        out_total = out_edges;
        if (returned != CELLS)
            fail($sformatf("dequeue: %0d cells returned, expected %0d", returned, CELLS));
        if (out_total < 4)
            fail($sformatf("dequeue: gclk_out had %0d rising edges for %0d requests", out_total, CELLS));
        expect_closed("dequeue drained", 32);

        // Scan shift
        // The clock muxes take scan_clk, so this window counts its cycles.
        @(negedge scan_clk);
        scan_mode = 1'b1;
        scan_en = 1'b1;
        repeat (2) @(negedge scan_clk);
        clear_edges();
        repeat (8) @(negedge scan_clk);
        expect_edges("scan shift", "gclk_in", in_edges, 8, 8);
        expect_edges("scan shift", "gclk_mem", mem_edges, 8, 8);
        expect_edges("scan shift", "gclk_out", out_edges, 8, 8);

        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    end

endmodule

// Edge counter bound into each clock cell, adding to the testbench's count of its region
module voq_gating_edges (
    input logic clock
);

    string path = $sformatf("%m");

    function automatic bit named(string name);
        for (int start = 0; start + name.len() <= path.len(); start++)
            if (path.substr(start, start + name.len() - 1) == name)
                return 1'b1;
        return 1'b0;
    endfunction

    always @(posedge clock)
        if (named("u_icg_in"))
            voq_gating_tb.in_edges++;
        else if (named("u_icg_mem"))
            voq_gating_tb.mem_edges++;
        else if (named("u_icg_out"))
            voq_gating_tb.out_edges++;
        else if (named("u_free_buffer"))
            voq_gating_tb.free_edges++;

endmodule
