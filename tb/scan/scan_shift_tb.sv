`timescale 1ns/1ps

// Shifts a pseudo-random stream through every scan chain of the netlist and checks it at the scan outputs.

module scan_shift_tb;

    localparam int CHAINS = 24;
    localparam int MAX_CYCLES = 4096;
    localparam real SCAN_PERIOD_NS = 10.0;
    localparam real CORE_PERIOD_NS = 0.941;
    localparam real APB_PERIOD_NS = 7.0;

    // PINS
    logic         clk_core = 1'b0;
    logic         pclk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         presetn = 1'b1;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [23:0]  scan_in = '0;
    wire  [23:0]  scan_out;

    logic         in_valid = 1'b0;
    wire          in_ready;
    logic [255:0] in_data = '0;
    logic [5:0]   in_queue = '0;
    logic [5:0]   in_bytes = '0;
    logic         in_eop = 1'b0;

    logic         deq_req_valid = 1'b0;
    wire          deq_req_ready;
    logic [5:0]   deq_req_queue = '0;
    wire          deq_cell_valid;
    wire  [5:0]   deq_cell_queue;
    wire  [255:0] deq_cell_data;

    wire          hbm_wr_valid;
    logic         hbm_wr_ready = 1'b0;
    wire  [27:0]  hbm_wr_addr;
    wire  [255:0] hbm_wr_data;
    wire          hbm_wr_last;

    wire          hbm_rd_req_valid;
    logic         hbm_rd_req_ready = 1'b0;
    wire  [27:0]  hbm_rd_req_addr;
    wire  [7:0]   hbm_rd_req_tag;
    logic         hbm_rd_valid = 1'b0;
    wire          hbm_rd_ready;
    logic [255:0] hbm_rd_data = '0;
    logic [7:0]   hbm_rd_tag = '0;
    logic         hbm_rd_last = 1'b0;

    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;

    wasat_voq dut (.*);

    // The functional clocks run throughout, so a clock mux that fails to
    // select scan_clk shows as a broken chain.
    always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
    always #(APB_PERIOD_NS / 2) pclk = ~pclk;

    // CHAIN LENGTHS
    // Every scan flop inverts. The lockup latch neither inverts nor adds a cycle.
    int lengths [CHAINS];
    int longest;
    int flops;

    task automatic read_chains(input string path);
        int file;
        int chain;
        int position;
        string instance_name;
        string cell_name;
        string clock_name;
        string header;

        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "SCAN SHIFT FAIL: cannot read the chain order %s", path);
        end
        void'($fgets(header, file));
        while ($fscanf(file, "%d %d %s %s %s", chain, position, instance_name, cell_name, clock_name) == 5) begin
            if (chain < 0 || chain >= CHAINS) begin
                $fatal(1, "SCAN SHIFT FAIL: chain %0d in %s is out of range", chain, path);
            end
            if (cell_name.substr(0, 2) == "SDF") begin
                lengths[chain]++;
            end
        end
        $fclose(file);
    endtask

    // STIMULUS AND RESPONSE
    bit   sent [CHAINS][MAX_CYCLES];
    logic seen [CHAINS][MAX_CYCLES];
    logic [31:0] state [CHAINS];

    function automatic bit next_bit(int chain);
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        return state[chain][0];
    endfunction

    // Cycles after which a chain's output follows its input, or -1 if none up to the limit does.
    function automatic int apparent_length(int chain, int cycles);
        for (int delay = 0; delay < cycles / 2; delay++) begin
            bit follows = 1'b1;
            for (int cycle = cycles / 2; cycle < cycles && follows; cycle++) begin
                if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ delay[0])) begin
                    follows = 1'b0;
                end
            end
            if (follows) begin
                return delay;
            end
        end
        return -1;
    endfunction

    // RUN
    // Bit k is driven before edge k + 1, and after edge n the output of a
    // chain of L flops holds bit n - L, inverted if L is odd.
    initial begin
        string path;
        int cycles;
        int failed;
        int checked;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
        end
        read_chains(path);
        longest = 0;
        flops = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = lengths[chain] > longest ? lengths[chain] : longest;
            flops += lengths[chain];
            state[chain] = 32'h9E37_79B9 ^ (chain + 1) * 32'h0101_0101;
        end
        if (flops == 0) begin
            $fatal(1, "SCAN SHIFT FAIL: %s lists no scan flop", path);
        end
        cycles = 2 * longest + 64;
        void'($value$plusargs("cycles=%d", cycles));
        if (cycles >= MAX_CYCLES) begin
            $fatal(1, "SCAN SHIFT FAIL: %0d cycles are more than the bench holds", cycles);
        end

        // Functional mode
        #(SCAN_PERIOD_NS);
        if (scan_out !== '0) begin
            $error("scan_out is %h with scan_mode low", scan_out);
            failed++;
        end

        // Shift
        scan_mode = 1'b1;
        scan_en = 1'b1;
        #(SCAN_PERIOD_NS);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][cycle] = next_bit(chain);
                scan_in[chain] = sent[chain][cycle];
            end
            #(SCAN_PERIOD_NS / 2) scan_clk = 1'b1;
            #(SCAN_PERIOD_NS / 2) scan_clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle + 1] = scan_out[chain];
            end
        end

        // Check
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int length = lengths[chain];
            automatic int mismatches = 0;
            automatic int first = -1;
            for (int cycle = length; cycle <= cycles && cycle < MAX_CYCLES; cycle++) begin
                if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ length[0])) begin
                    mismatches++;
                    first = first < 0 ? cycle : first;
                end
                checked++;
            end
            if (mismatches > 0) begin
                automatic int apparent = apparent_length(chain, cycles);
                $error("chain %0d: %0d of %0d bits wrong from cycle %0d, expected %0d flops, %s", chain, mismatches,
                       cycles + 1 - length, first, length,
                       apparent < 0 ? "output follows no chain length" :
                                      $sformatf("output follows a chain of %0d flops", apparent));
                failed++;
            end
        end

        // Functional mode again, with the chains full of known bits
        scan_mode = 1'b0;
        #(SCAN_PERIOD_NS);
        if (scan_out !== '0) begin
            $error("scan_out is %h with scan_mode low after shifting", scan_out);
            failed++;
        end

        if (failed == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d to %0d a chain, %0d bits checked in %0d cycles",
                     CHAINS, flops, lengths.min()[0], longest, checked, cycles);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d checks failed", failed, CHAINS + 2);
        end
        $finish;
    end

endmodule
