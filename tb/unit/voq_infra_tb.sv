`timescale 1ns/1ps

// Unit bench for the clock control, reset synchronizers, APB bridge and APB registers.

module voq_infra_tb;

    localparam int NUM_QUEUES = 64;
    localparam logic [31:0] ID_VALUE = 32'h564F5140;

    localparam logic [11:0] ADDRESS_ID           = 12'h000;
    localparam logic [11:0] ADDRESS_HBM_BASE     = 12'h004;
    localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
    localparam logic [11:0] ADDRESS_DROP_COUNT   = 12'h00C;
    localparam logic [11:0] ADDRESS_EOP_COUNT    = 12'h010;
    localparam logic [11:0] ADDRESS_BEAT_COUNT   = 12'h014;
    localparam logic [11:0] ADDRESS_CELL_COUNT   = 12'h018;
    localparam logic [11:0] ADDRESS_QUEUE_SELECT = 12'h01C;
    localparam logic [11:0] ADDRESS_QUEUE_STATUS = 12'h020;

    // Bridge states, as encoded in voq_apb_bridge
    localparam int STATE_IDLE    = 0;
    localparam int STATE_REQUEST = 1;
    localparam int STATE_RELEASE = 2;
    localparam int STATE_RESPOND = 3;

    localparam real RESET_MINIMUM_NS = 40.0;

    // PINS
    logic        clk_core = 1'b0;
    logic        pclk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic        wake_in = 1'b0;
    logic        wake_mem = 1'b0;
    logic        wake_out = 1'b0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        event_beat_stored = 1'b0;
    logic        event_eop_stored = 1'b0;
    logic        event_drop = 1'b0;
    logic        event_bad_beat = 1'b0;
    logic        event_cell_out = 1'b0;
    logic [27:0] queue_status;

    // DUT NETS
    logic        clk_free;
    logic        gclk_in;
    logic        gclk_mem;
    logic        gclk_out;
    logic        pclk_root;
    logic        core_reset;
    logic        apb_reset;
    logic        core_reset_apb;
    logic        apb_reset_core;
    logic        request;
    logic [11:0] request_address;
    logic        request_write;
    logic [7:0]  request_write_data;
    logic        acknowledge;
    logic [31:0] acknowledge_data;
    logic        acknowledge_error;
    logic [7:0]  hbm_base;
    logic [5:0]  queue_select;

    // DEVICES UNDER TEST
    voq_clock_ctrl u_clock_ctrl (
        .clk_core       (clk_core),
        .pclk           (pclk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .core_rst_n     (core_rst_n),
        .presetn        (presetn),
        .wake_in        (wake_in),
        .wake_mem       (wake_mem),
        .wake_out       (wake_out),
        .clk_free       (clk_free),
        .gclk_in        (gclk_in),
        .gclk_mem       (gclk_mem),
        .gclk_out       (gclk_out),
        .pclk_root      (pclk_root),
        .core_reset     (core_reset),
        .apb_reset      (apb_reset),
        .core_reset_apb (core_reset_apb),
        .apb_reset_core (apb_reset_core)
    );

    voq_apb_bridge u_bridge (
        .pclk_root          (pclk_root),
        .apb_reset          (apb_reset),
        .core_reset_apb     (core_reset_apb),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .request            (request),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .acknowledge        (acknowledge),
        .acknowledge_data   (acknowledge_data),
        .acknowledge_error  (acknowledge_error)
    );

    voq_apb_regs #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_regs (
        .clk_free           (clk_free),
        .core_reset         (core_reset),
        .apb_reset_core     (apb_reset_core),
        .request            (request),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .acknowledge        (acknowledge),
        .acknowledge_data   (acknowledge_data),
        .acknowledge_error  (acknowledge_error),
        .event_beat_stored  (event_beat_stored),
        .event_eop_stored   (event_eop_stored),
        .event_drop         (event_drop),
        .event_bad_beat     (event_bad_beat),
        .event_cell_out     (event_cell_out),
        .queue_status       (queue_status),
        .hbm_base           (hbm_base),
        .queue_select       (queue_select)
    );

    // RESULT COUNTS
    int checks_passed = 0;
    int checks_failed = 0;

    function automatic void check(input bit condition, input string message);
        if (condition) begin
            checks_passed++;
        end else begin
            checks_failed++;
            $display("FAIL at %0t ps: %s", $time, message);
        end
    endfunction

    // CLOCKS
    int unsigned seed = 1;
    real core_period;
    real apb_period;
    real drive_delay;
    process self_process;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        self_process = process::self();
        self_process.srandom(seed);
        core_period = 0.941 + 0.001 * real'($urandom_range(0, 259));
        apb_period = 6.0 + 0.001 * real'($urandom_range(0, 6000));
        drive_delay = apb_period / 5.0;
        $display("seed %0d: clk_core %.3f ns, pclk %.3f ns, ratio %.2f", seed, core_period, apb_period, apb_period / core_period);
    end

    initial begin
        #(0.01 * real'($urandom_range(1, 100)));
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        #(0.1 * real'($urandom_range(1, 100)));
        forever begin
            #(apb_period / 2.0);
            pclk = ~pclk;
        end
    end

    bit scan_clock_on = 1'b0;

    initial begin
        forever begin
            #5.0;
            if (scan_clock_on) begin
                scan_clk = ~scan_clk;
            end
        end
    end

    // CORE MODEL
    // QUEUE_STATUS follows queue_select with a value that fills every field.
    assign queue_status = {queue_select[3:0], queue_select[2:0], queue_select[4:0] ^ 5'h11, queue_select[1:0], 14'(queue_select) * 14'd257 + 14'd5};

    bit          traffic_on = 1'b0;
    bit          drop_always = 1'b0;
    int unsigned drop_model = 0;
    int unsigned eop_model = 0;
    int unsigned beat_model = 0;
    int unsigned cell_model = 0;
    logic [1:0]  status_model = '0;
    logic [7:0]  base_model = '0;
    logic [5:0]  select_model = '0;

    // Events are set at the falling edge and counted at the next rising edge
    always @(negedge clk_free) begin
        if (traffic_on && !scan_mode) begin
            event_beat_stored = 1'($urandom_range(0, 1));
            event_eop_stored = 1'($urandom_range(0, 3) == 0);
            event_drop = drop_always | 1'($urandom_range(0, 7) == 0);
            event_bad_beat = 1'($urandom_range(0, 7) == 0);
            event_cell_out = 1'($urandom_range(0, 1));
        end else begin
            event_beat_stored = 1'b0;
            event_eop_stored = 1'b0;
            event_drop = drop_always;
            event_bad_beat = 1'b0;
            event_cell_out = 1'b0;
        end
        beat_model += 32'(event_beat_stored);
        eop_model += 32'(event_eop_stored);
        drop_model += 32'(event_drop);
        cell_model += 32'(event_cell_out);
        status_model |= {event_bad_beat, event_drop};
    end

    function automatic void clear_core_model();
        drop_model = 0;
        eop_model = 0;
        beat_model = 0;
        cell_model = 0;
        status_model = '0;
        select_model = '0;
    endfunction

    // PROTOCOL MONITORS
    // apb_pready and apb_pslverr low while presetn is low
    always @(posedge pclk or negedge pclk or negedge presetn) begin
        #0.001;
        if (!presetn && !scan_mode) begin
            check(!apb_pready && !apb_pslverr, "apb_pready or apb_pslverr high while presetn is low");
        end
    end

    // apb_prdata zero except in the completing cycle of a read, apb_pready only in an access phase
    always @(negedge pclk) begin
        if (presetn && !scan_mode) begin
            if (apb_prdata != '0) begin
                check(apb_pready && apb_psel && apb_penable && !apb_pwrite, "apb_prdata not zero outside a read's completing cycle");
            end
            if (apb_pready) begin
                check(apb_psel && apb_penable, "apb_pready outside an access phase");
            end
        end
    end

    // Request fields held while request is high
    logic        request_last = 1'b0;
    logic [11:0] address_last;
    logic        write_last;
    logic [7:0]  write_data_last;

    always @(negedge pclk_root) begin
        if (!scan_mode && request && request_last) begin
            check(request_address == address_last && request_write == write_last && request_write_data == write_data_last, "request fields changed while request was high");
        end
        request_last = request;
        address_last = request_address;
        write_last = request_write;
        write_data_last = request_write_data;
    end

    // Response fields held while acknowledge is high
    logic        acknowledge_last = 1'b0;
    logic [31:0] response_last;
    logic        error_last;

    always @(negedge clk_free) begin
        if (!scan_mode && acknowledge && acknowledge_last) begin
            check(acknowledge_data == response_last && acknowledge_error == error_last, "response fields changed while acknowledge was high");
        end
        acknowledge_last = acknowledge;
        response_last = acknowledge_data;
        error_last = acknowledge_error;
    end

    // Each request pulse is performed at most once
    int acknowledges_per_request = 0;

    always @(posedge request) begin
        acknowledges_per_request = 0;
    end

    always @(posedge acknowledge) begin
        acknowledges_per_request++;
        check(acknowledges_per_request <= 1, "one request acknowledged twice");
    end

    // Clock edge counts
    int   free_edges = 0;
    int   in_edges = 0;
    int   mem_edges = 0;
    int   out_edges = 0;
    int   apb_root_edges = 0;
    int   scan_edges = 0;
    realtime free_edge_time [int];
    realtime in_edge_time = 0;
    realtime mem_edge_time = 0;
    realtime out_edge_time = 0;

    always @(posedge clk_free) begin
        free_edges++;
        free_edge_time[free_edges] = $realtime;
    end

    always @(posedge gclk_in) begin
        in_edges++;
        in_edge_time = $realtime;
    end

    always @(posedge gclk_mem) begin
        mem_edges++;
        mem_edge_time = $realtime;
    end

    always @(posedge gclk_out) begin
        out_edges++;
        out_edge_time = $realtime;
    end

    always @(posedge pclk_root) begin
        apb_root_edges++;
    end

    always @(posedge scan_clk) begin
        scan_edges++;
    end

    // APB MASTER
    int access_cycles_min = 1000;
    int access_cycles_max = 0;

    task automatic apb_edge();
        @(posedge pclk);
        #(drive_delay);
    endtask

    task automatic apb_cycles(input int count);
        repeat (count) begin
            apb_edge();
        end
    endtask

    // Starts just after a pclk edge. Returns early, with aborted set, when presetn falls.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted, output int cycles);
        read_data = '0;
        error = 1'b0;
        aborted = 1'b0;
        cycles = 1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write_data;
        apb_edge();
        apb_penable = 1'b1;
        forever begin
            @(negedge pclk);
            if (!presetn) begin
                aborted = 1'b1;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                break;
            end
            if (apb_pready) begin
                read_data = apb_prdata;
                error = apb_pslverr;
                apb_edge();
                cycles++;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                break;
            end
            apb_edge();
            cycles++;
            if (cycles > 100) begin
                check(1'b0, $sformatf("no apb_pready after 100 cycles at 0x%03h", address));
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                break;
            end
        end
        if (!aborted) begin
            access_cycles_min = (cycles < access_cycles_min) ? cycles : access_cycles_min;
            access_cycles_max = (cycles > access_cycles_max) ? cycles : access_cycles_max;
        end
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data, input bit expect_error);
        logic [31:0] read_data;
        bit error;
        bit aborted;
        int cycles;
        apb_access(1'b1, address, write_data, read_data, error, aborted, cycles);
        check(!aborted && error == expect_error, $sformatf("write 0x%03h: pslverr %0b, expected %0b", address, error, expect_error));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
        bit aborted;
        int cycles;
        apb_access(1'b0, address, '0, read_data, error, aborted, cycles);
        check(!aborted, $sformatf("read 0x%03h aborted", address));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] read_data;
        bit error;
        apb_read(address, read_data, error);
        check(!error && read_data == expected, $sformatf("read 0x%03h: 0x%08h pslverr %0b, expected 0x%08h", address, read_data, error, expected));
    endtask

    task automatic apb_expect_error_read(input logic [11:0] address);
        logic [31:0] read_data;
        bit error;
        apb_read(address, read_data, error);
        check(error && read_data == '0, $sformatf("read 0x%03h: 0x%08h pslverr %0b, expected an error", address, read_data, error));
    endtask

    task automatic core_cycles(input int count);
        repeat (count) begin
            @(negedge clk_free);
        end
    endtask

    // Every register against the model, with traffic stopped
    task automatic expect_all_registers();
        apb_expect(ADDRESS_ID, ID_VALUE);
        apb_expect(ADDRESS_HBM_BASE, {24'h0, base_model});
        apb_expect(ADDRESS_STATUS, {30'h0, status_model});
        apb_expect(ADDRESS_DROP_COUNT, drop_model);
        apb_expect(ADDRESS_EOP_COUNT, eop_model);
        apb_expect(ADDRESS_BEAT_COUNT, beat_model);
        apb_expect(ADDRESS_CELL_COUNT, cell_model);
        apb_expect(ADDRESS_QUEUE_SELECT, {26'h0, select_model});
        apb_expect(ADDRESS_QUEUE_STATUS, {4'h0, queue_status});
        check(hbm_base == base_model && queue_select == select_model, "hbm_base or queue_select output differs from the model");
    endtask

    task automatic stop_traffic();
        traffic_on = 1'b0;
        core_cycles(4);
    endtask

    // TESTS
    task automatic test_power_up();
        $display("test: power-up");
        expect_all_registers();
    endtask

    task automatic test_access_timing();
        logic [31:0] read_data;
        bit error;
        bit aborted;
        int cycles;
        $display("test: access timing");
        apb_access(1'b0, ADDRESS_ID, '0, read_data, error, aborted, cycles);
        $display("  single read: %0d pclk cycles from setup to completion", cycles);
        check(cycles == 8, $sformatf("single read took %0d cycles, expected 8", cycles));
        apb_access(1'b1, ADDRESS_HBM_BASE, 32'h5A, read_data, error, aborted, cycles);
        $display("  back-to-back write: %0d pclk cycles", cycles);
        base_model = 8'h5A;
        apb_expect(ADDRESS_HBM_BASE, 32'h5A);
    endtask

    task automatic test_registers();
        logic [31:0] value;
        $display("test: registers");

        // HBM_BASE and QUEUE_SELECT take only their listed bits
        for (int index = 0; index < 8; index++) begin
            value = $urandom;
            apb_write(ADDRESS_HBM_BASE, value, 1'b0);
            base_model = value[7:0];
            apb_expect(ADDRESS_HBM_BASE, {24'h0, base_model});
            value = $urandom;
            apb_write(ADDRESS_QUEUE_SELECT, value, 1'b0);
            select_model = value[5:0];
            apb_expect(ADDRESS_QUEUE_SELECT, {26'h0, select_model});
            apb_expect(ADDRESS_QUEUE_STATUS, {4'h0, queue_status});
        end
        apb_write(ADDRESS_HBM_BASE, 32'hFFFF_FFFF, 1'b0);
        base_model = 8'hFF;
        apb_write(ADDRESS_QUEUE_SELECT, 32'hFFFF_FFC0, 1'b0);
        select_model = 6'h00;
        expect_all_registers();

        // Counters and STATUS under traffic
        traffic_on = 1'b1;
        core_cycles(500);
        stop_traffic();
        expect_all_registers();
        check(status_model == 2'b11, "traffic set no STATUS bit");

        // STATUS is write-1-to-clear, bit by bit
        apb_write(ADDRESS_STATUS, 32'hFFFF_FFFE, 1'b0);
        status_model[1] = 1'b0;
        apb_expect(ADDRESS_STATUS, {30'h0, status_model});
        apb_write(ADDRESS_STATUS, 32'h0000_0001, 1'b0);
        status_model[0] = 1'b0;
        apb_expect(ADDRESS_STATUS, 32'h0);

        // A drop in the cycle of a clearing write sets DROP again. The drop
        // stops just after the edge at which the core performs the write.
        drop_always = 1'b1;
        core_cycles(4);
        fork
            apb_write(ADDRESS_STATUS, 32'h3, 1'b0);
            begin
                @(posedge acknowledge);
                #0.1;
                drop_always = 1'b0;
            end
        join
        core_cycles(4);
        apb_expect(ADDRESS_STATUS, 32'h1);
        status_model = 2'b01;
        apb_expect(ADDRESS_DROP_COUNT, drop_model);
        apb_write(ADDRESS_STATUS, 32'h1, 1'b0);
        status_model = 2'b00;
        expect_all_registers();
    endtask

    task automatic test_errors();
        logic [11:0] unlisted [5] = '{12'h024, 12'h028, 12'h040, 12'h800, 12'hFFC};
        logic [11:0] unaligned [6] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h01F};
        logic [11:0] read_only [6] = '{ADDRESS_ID, ADDRESS_DROP_COUNT, ADDRESS_EOP_COUNT, ADDRESS_BEAT_COUNT, ADDRESS_CELL_COUNT, ADDRESS_QUEUE_STATUS};
        $display("test: PSLVERR cases");
        traffic_on = 1'b1;
        core_cycles(50);
        stop_traffic();
        foreach (unlisted[index]) begin
            apb_expect_error_read(unlisted[index]);
            apb_write(unlisted[index], 32'hFFFF_FFFF, 1'b1);
        end
        foreach (unaligned[index]) begin
            apb_expect_error_read(unaligned[index]);
            apb_write(unaligned[index], 32'hFFFF_FFFF, 1'b1);
        end
        foreach (read_only[index]) begin
            apb_write(read_only[index], 32'h0000_0000, 1'b1);
        end
        expect_all_registers();
    endtask

    // Random accesses while the counters run. A counter read may give any
    // value between the counts at the start and at the end of the access.
    task automatic test_traffic();
        logic [31:0] read_data;
        logic [31:0] low;
        logic [31:0] high;
        bit error;
        bit aborted;
        int cycles;
        int choice;
        logic [11:0] address;
        $display("test: accesses under traffic");
        traffic_on = 1'b1;
        for (int index = 0; index < 40; index++) begin
            choice = $urandom_range(0, 5);
            apb_cycles($urandom_range(0, 2));
            case (choice)
                0: begin
                    read_data = $urandom;
                    apb_write(ADDRESS_HBM_BASE, read_data, 1'b0);
                    base_model = read_data[7:0];
                end
                1: begin
                    read_data = $urandom;
                    apb_write(ADDRESS_QUEUE_SELECT, read_data, 1'b0);
                    select_model = read_data[5:0];
                end
                2: begin
                    apb_expect(ADDRESS_HBM_BASE, {24'h0, base_model});
                end
                3: begin
                    apb_expect(ADDRESS_QUEUE_STATUS, {4'h0, queue_status});
                end
                default: begin
                    address = (choice == 4) ? ADDRESS_BEAT_COUNT : ADDRESS_CELL_COUNT;
                    low = (choice == 4) ? beat_model : cell_model;
                    apb_access(1'b0, address, '0, read_data, error, aborted, cycles);
                    high = (choice == 4) ? beat_model : cell_model;
                    check(!error && read_data >= low && read_data <= high, $sformatf("counter 0x%03h read 0x%08h outside 0x%08h..0x%08h", address, read_data, low, high));
                end
            endcase
        end
        stop_traffic();
        expect_all_registers();
    endtask

    int reset_phase_count [3][4];

    // Set when the bridge's first acknowledge stage samples a high acknowledge
    bit      acknowledge_first_stage = 1'b0;
    realtime apb_edge_time = 0;

    always @(posedge pclk_root) begin
        apb_edge_time = $realtime;
        #0.001;
        if (u_bridge.state == STATE_REQUEST && u_bridge.u_acknowledge_sync.stage1[0]) begin
            acknowledge_first_stage = 1'b1;
        end
    end

    function automatic string reset_name(input int kind);
        case (kind)
            0: return "core";
            1: return "APB";
            default: return "both";
        endcase
    endfunction

    // One access with a reset of the given kind asserted offset_ns after its setup phase starts
    task automatic reset_during_access(input int kind, input real offset_ns, input real length_ns, input int operation);
        logic [31:0] read_data;
        logic [31:0] expected;
        logic [31:0] after;
        logic [7:0]  base_before;
        logic [7:0]  base_written;
        logic [5:0]  select_written;
        bit          write;
        logic [11:0] address;
        logic [31:0] write_data;
        bit          error;
        bit          readback_error;
        bit          aborted;
        int          cycles;
        int          state_at_reset;
        bit          completed_before_reset;
        string       name;

        name = $sformatf("%s reset %.1f ns into an access", reset_name(kind), offset_ns);
        base_before = base_model;
        base_written = 8'($urandom);
        select_written = 6'($urandom);
        write = 1'b0;
        write_data = '0;
        expected = '0;
        case (operation)
            0: begin
                write = 1'b1;
                address = ADDRESS_HBM_BASE;
                write_data = {24'hABCDEF, base_written};
            end
            1: begin
                address = ADDRESS_HBM_BASE;
                expected = {24'h0, base_model};
            end
            2: begin
                write = 1'b1;
                address = ADDRESS_QUEUE_SELECT;
                write_data = {26'h0, select_written};
            end
            3: begin
                address = ADDRESS_ID;
                expected = ID_VALUE;
            end
            default: begin
                address = ADDRESS_QUEUE_SELECT;
                expected = {26'h0, select_model};
            end
        endcase

        state_at_reset = -1;
        completed_before_reset = 1'b0;
        acknowledge_first_stage = 1'b0;
        fork
            begin
                apb_access(write, address, write_data, read_data, error, aborted, cycles);
                if (state_at_reset < 0) begin
                    completed_before_reset = 1'b1;
                end
            end
            begin
                #(offset_ns);
                state_at_reset = int'(u_bridge.state);
                if (kind != 1) begin
                    core_rst_n = 1'b0;
                end
                if (kind != 0) begin
                    presetn = 1'b0;
                end
                #(length_ns);
                core_rst_n = 1'b1;
                presetn = 1'b1;
            end
        join
        if (state_at_reset >= 0 && !completed_before_reset) begin
            reset_phase_count[kind][state_at_reset]++;
        end

        // Let every synchronizer release, then an access in the next cycle
        apb_edge();
        if (kind == 1) begin
            apb_expect(ADDRESS_ID, ID_VALUE);
        end
        apb_cycles(4);

        // Outcome of the access itself
        if (kind == 0) begin
            check(!aborted, {name, ": access abandoned"});
            if (acknowledge_first_stage || state_at_reset == STATE_RELEASE || state_at_reset == STATE_RESPOND) begin
                check(!error, {name, ": an acknowledged access failed"});
            end
        end
        if (!aborted && !write) begin
            if (error) begin
                check(read_data == '0, {name, ": failed read returned data"});
            end else begin
                check(read_data == expected, $sformatf("%s: read 0x%08h, expected 0x%08h", name, read_data, expected));
            end
        end

        // State after the reset
        if (kind != 1) begin
            clear_core_model();
        end
        if (kind == 2) begin
            base_model = '0;
        end else if (operation == 0) begin
            apb_read(ADDRESS_HBM_BASE, after, readback_error);
            check(!readback_error, {name, ": HBM_BASE read-back failed"});
            if (!aborted && !error) begin
                check(after[7:0] == base_written, {name, ": completed HBM_BASE write lost"});
            end else begin
                check(after[7:0] == base_written || after[7:0] == base_before, {name, ": HBM_BASE neither old nor new"});
            end
            base_model = after[7:0];
        end else if (operation == 2 && kind == 1) begin
            apb_read(ADDRESS_QUEUE_SELECT, after, readback_error);
            check(!readback_error, {name, ": QUEUE_SELECT read-back failed"});
            if (!aborted && !error) begin
                check(after[5:0] == select_written, {name, ": completed QUEUE_SELECT write lost"});
            end else begin
                check(after[5:0] == select_written || after[5:0] == select_model, {name, ": QUEUE_SELECT neither old nor new"});
            end
            select_model = after[5:0];
        end
        expect_all_registers();
    endtask

    task automatic test_resets();
        real offset;
        real length;
        real target;
        int hits;
        bit hit;
        logic [31:0] read_data;
        bit error;
        bit aborted;
        int cycles;
        $display("test: each reset alone and both, in each phase of an access");
        for (int kind = 0; kind < 3; kind++) begin
            for (int step = 0; step < 24; step++) begin
                offset = (real'(step) / 2.0 + 0.01 * real'($urandom_range(0, 49))) * apb_period;
                length = ($urandom_range(0, 3) == 0) ? RESET_MINIMUM_NS + real'($urandom_range(1, 40)) : RESET_MINIMUM_NS;
                apb_edge();
                reset_during_access(kind, offset, length, $urandom_range(0, 4));
            end
        end
        // Core reset after the last clk_free edge before the pclk edge at
        // which the first stage samples the acknowledge, so that the
        // acknowledge is still high there
        hits = 0;
        for (int index = 0; index < 10; index++) begin
            apb_cycles($urandom_range(1, 20));
            acknowledge_first_stage = 1'b0;
            hit = 1'b0;
            fork
                apb_access(1'b0, ADDRESS_HBM_BASE, '0, read_data, error, aborted, cycles);
                begin
                    @(posedge acknowledge);
                    target = apb_edge_time + apb_period;
                    while ($realtime + core_period < target + 0.05) begin
                        @(posedge clk_free);
                    end
                    hit = $realtime + 0.05 < target - 0.05;
                    #0.05;
                    core_rst_n = 1'b0;
                    #(RESET_MINIMUM_NS);
                    core_rst_n = 1'b1;
                end
            join
            if (hit) begin
                hits++;
                check(acknowledge_first_stage, "first stage did not sample the acknowledge before the core reset");
                check(!error && read_data == {24'h0, base_model}, "access acknowledged at the core reset failed");
            end
            clear_core_model();
            apb_cycles(6);
            expect_all_registers();
        end
        $display("  core reset just before the first acknowledge sample: %0d of 10 placed", hits);
        check(hits >= 3, "too few core resets placed before the first acknowledge sample");

        for (int kind = 0; kind < 3; kind++) begin
            $display("  %s reset seen in bridge state IDLE %0d, REQUEST %0d, RELEASE %0d, RESPOND %0d", reset_name(kind),
                     reset_phase_count[kind][STATE_IDLE], reset_phase_count[kind][STATE_REQUEST],
                     reset_phase_count[kind][STATE_RELEASE], reset_phase_count[kind][STATE_RESPOND]);
            check(reset_phase_count[kind][STATE_REQUEST] > 0 && reset_phase_count[kind][STATE_RELEASE] > 0, {reset_name(kind), " reset missed a handshake phase"});
        end
    endtask

    // Core reset in mid-traffic, an access during it, and accesses starting
    // in each of the first pclk cycles after it ends. The APB side sees the
    // release on the fifth pclk edge after core_rst_n rises.
    task automatic test_core_reset_window();
        logic [31:0] read_data;
        bit error;
        bit aborted;
        int cycles;
        $display("test: core reset in mid-traffic, accesses during and after it");
        for (int delay = 0; delay < 7; delay++) begin
            traffic_on = 1'b1;
            core_cycles(20);
            core_rst_n = 1'b0;
            traffic_on = 1'b0;
            apb_cycles(3);
            apb_access(1'b1, ADDRESS_HBM_BASE, {24'h0, ~base_model}, read_data, error, aborted, cycles);
            check(error, "write during core reset got no PSLVERR");
            apb_access(1'b0, ADDRESS_ID, '0, read_data, error, aborted, cycles);
            check(error && read_data == '0, "read during core reset got no PSLVERR");
            apb_cycles(2);
            core_rst_n = 1'b1;
            apb_cycles(delay);
            apb_access(1'b0, ADDRESS_ID, '0, read_data, error, aborted, cycles);
            if (error) begin
                $display("  access starting %0d pclk edges after core_rst_n rose: PSLVERR", delay);
            end else begin
                $display("  access starting %0d pclk edges after core_rst_n rose: completed", delay);
            end
            if (delay >= 4) begin
                check(!error && read_data == ID_VALUE, "access after the core reset release failed");
            end else begin
                check(error ? read_data == '0 : read_data == ID_VALUE, "access at the core reset release returned wrong data");
            end
            clear_core_model();
            apb_cycles(3);
            expect_all_registers();
        end
        traffic_on = 1'b1;
        core_cycles(200);
        stop_traffic();
        expect_all_registers();
    endtask

    // Two resets that overlap for less than 28 ns each act alone, and an
    // overlap of 40 ns is the power-up reset.
    task automatic test_reset_overlap();
        real overlaps [4] = '{0.0, 5.0, 25.0, 40.0};
        $display("test: overlapping resets");
        foreach (overlaps[index]) begin
            apb_write(ADDRESS_HBM_BASE, {24'h0, 8'hC3 ^ 8'(index)}, 1'b0);
            base_model = 8'hC3 ^ 8'(index);
            apb_write(ADDRESS_QUEUE_SELECT, 32'h2D, 1'b0);
            select_model = 6'h2D;
            apb_edge();
            if (index % 2 == 0) begin
                core_rst_n = 1'b0;
                #(RESET_MINIMUM_NS);
                presetn = 1'b0;
                #(overlaps[index]);
                core_rst_n = 1'b1;
                #(RESET_MINIMUM_NS);
                presetn = 1'b1;
            end else begin
                presetn = 1'b0;
                #(RESET_MINIMUM_NS);
                core_rst_n = 1'b0;
                #(overlaps[index]);
                presetn = 1'b1;
                #(RESET_MINIMUM_NS);
                core_rst_n = 1'b1;
            end
            clear_core_model();
            if (overlaps[index] >= RESET_MINIMUM_NS) begin
                base_model = '0;
            end
            apb_cycles(6);
            expect_all_registers();
        end
    endtask

    // APB reset while the core keeps counting; nothing on the core side changes
    task automatic test_apb_reset_traffic();
        $display("test: APB reset in mid-traffic");
        traffic_on = 1'b1;
        core_cycles(30);
        presetn = 1'b0;
        #(RESET_MINIMUM_NS);
        presetn = 1'b1;
        apb_edge();
        apb_expect(ADDRESS_ID, ID_VALUE);
        core_cycles(30);
        stop_traffic();
        expect_all_registers();
    endtask

    // Resets far below the minimum length, to show that each side still
    // closes the handshake. With clk_core at half the pclk rate, an APB reset
    // pulse one cycle after a request rises leaves the acknowledge of that
    // request in the bridge's synchronizer for two cycles after its release,
    // so the next access must wait for it to fall.
    int idle_waits = 0;

    always @(posedge pclk_root) begin
        if (!scan_mode && presetn && !apb_reset && u_bridge.state == STATE_IDLE && apb_psel && u_bridge.acknowledge_seen) begin
            idle_waits++;
        end
    end

    task automatic test_short_resets();
        logic [31:0] read_data;
        logic [7:0]  base_written;
        bit error;
        bit aborted;
        int cycles;
        int waits_before;
        real core_period_saved;
        $display("test: short resets while a request is high");

        core_period_saved = core_period;
        core_period = apb_period / 2.0;
        core_cycles(4);
        waits_before = idle_waits;
        fork
            apb_access(1'b0, ADDRESS_HBM_BASE, '0, read_data, error, aborted, cycles);
            begin
                @(posedge request);
                @(posedge pclk);
                #0.1;
                presetn = 1'b0;
                #(apb_period * 0.5);
                presetn = 1'b1;
            end
        join
        check(aborted, "master missed the short APB reset");
        apb_edge();
        apb_expect(ADDRESS_ID, ID_VALUE);
        check(idle_waits > waits_before, "no access waited for an earlier acknowledge to fall");
        core_period = core_period_saved;
        core_cycles(4);
        expect_all_registers();

        // A core reset of a few clk_core cycles just after a request rises.
        // The request is still high when the core leaves reset, and the core
        // must not perform it, because the APB side fails it.
        base_written = ~base_model;
        fork
            apb_access(1'b1, ADDRESS_HBM_BASE, {24'h0, base_written}, read_data, error, aborted, cycles);
            begin
                @(posedge request);
                #0.1;
                core_rst_n = 1'b0;
                #(core_period * 2.5);
                core_rst_n = 1'b1;
            end
        join
        check(error, "write across a short core reset got no PSLVERR");
        clear_core_model();
        apb_cycles(4);
        expect_all_registers();
    endtask

    task automatic test_gates();
        int in_before;
        int mem_before;
        int out_before;
        int edge_index;
        $display("test: regional gates");
        stop_traffic();
        core_cycles(5);
        in_before = in_edges;
        mem_before = mem_edges;
        out_before = out_edges;
        core_cycles(20);
        check(in_edges == in_before && mem_edges == mem_before && out_edges == out_before, "a gate passed a clock with no wake");

        // A wake for one cycle gives one gated edge, one clk_free edge after the edge that samples it
        @(negedge clk_free);
        edge_index = free_edges;
        wake_in = 1'b1;
        wake_mem = 1'b1;
        wake_out = 1'b1;
        @(negedge clk_free);
        wake_in = 1'b0;
        wake_mem = 1'b0;
        wake_out = 1'b0;
        core_cycles(10);
        check(in_edges == in_before + 1 && mem_edges == mem_before + 1 && out_edges == out_before + 1, "a one-cycle wake gave other than one gated edge");
        check(in_edge_time == free_edge_time[edge_index + 2] && mem_edge_time == free_edge_time[edge_index + 2] && out_edge_time == free_edge_time[edge_index + 2],
              "gated edge not at the second clk_free edge after wake was set");

        // Core reset holds every gate open
        in_before = in_edges;
        @(negedge clk_free);
        core_rst_n = 1'b0;
        core_cycles(2);
        in_before = in_edges;
        mem_before = mem_edges;
        out_before = out_edges;
        core_cycles(30);
        check(in_edges == in_before + 30 && mem_edges == mem_before + 30 && out_edges == out_before + 30, "a gate closed during core reset");
        core_rst_n = 1'b1;
        clear_core_model();
        core_cycles(6);
        in_before = in_edges;
        core_cycles(20);
        check(in_edges == in_before, "gclk_in still running after core reset");
        apb_cycles(4);
        expect_all_registers();
    endtask

    task automatic test_scan();
        int free_before;
        int in_before;
        int mem_before;
        int out_before;
        int apb_before;
        int scan_before;
        $display("test: scan shift");
        scan_clock_on = 1'b1;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        core_rst_n = 1'b0;
        presetn = 1'b0;
        repeat (4) @(posedge scan_clk);
        #1.0;
        free_before = free_edges;
        in_before = in_edges;
        mem_before = mem_edges;
        out_before = out_edges;
        apb_before = apb_root_edges;
        scan_before = scan_edges;
        repeat (20) @(posedge scan_clk);
        #1.0;
        check(free_edges - free_before == 20 && apb_root_edges - apb_before == 20 && scan_edges - scan_before == 20, "clk_free or pclk_root does not follow scan_clk");
        check(in_edges - in_before == 20 && mem_edges - mem_before == 20 && out_edges - out_before == 20, "a gate closed in scan shift");
        check(!core_reset && !apb_reset && !core_reset_apb && !apb_reset_core, "a reset output active in scan shift");
    endtask

    // SEQUENCE
    initial begin
        #1.0;
        if ($urandom_range(0, 1) == 0) begin
            #(RESET_MINIMUM_NS);
            core_rst_n = 1'b1;
            #(real'($urandom_range(0, 30)));
            presetn = 1'b1;
        end else begin
            #(RESET_MINIMUM_NS);
            presetn = 1'b1;
            #(real'($urandom_range(0, 30)));
            core_rst_n = 1'b1;
        end
        apb_cycles(4);

        test_power_up();
        test_access_timing();
        test_registers();
        test_errors();
        test_traffic();
        test_resets();
        test_core_reset_window();
        test_apb_reset_traffic();
        test_reset_overlap();
        test_short_resets();
        test_gates();
        test_scan();

        $display("access length %0d to %0d pclk cycles", access_cycles_min, access_cycles_max);
        $display("%0d passed, %0d failed", checks_passed, checks_failed);
        if (checks_failed == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
