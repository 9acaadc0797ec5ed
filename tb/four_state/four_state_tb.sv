// Power-up reset of the gate netlist from an all-X start, with every control output checked for X.

`timescale 1ns/100fs

module four_state_tb;

    localparam real CORE_PERIOD = 0.941;
    localparam real APB_PERIOD = 10.0;
    localparam real RESET_START = 2.0;   // between two core edges
    localparam real RESET_LENGTH = 40.0;
    localparam int IDLE_CYCLES = 64;
    localparam int OUTPUTS = 10;

    // CLOCKS AND RESETS
    logic clk_core = 1'b1;
    logic pclk = 1'b1;
    logic scan_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic presetn = 1'b1;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(APB_PERIOD / 2) pclk = ~pclk;

    // IDLE INPUTS
    logic         in_valid = 1'b0;
    logic [255:0] in_data = '0;
    logic [5:0]   in_queue = '0;
    logic [5:0]   in_bytes = '0;
    logic         in_eop = 1'b0;
    logic         deq_req_valid = 1'b0;
    logic [5:0]   deq_req_queue = '0;
    logic         hbm_wr_ready = 1'b0;
    logic         hbm_rd_req_ready = 1'b0;
    logic         hbm_rd_valid = 1'b0;
    logic [255:0] hbm_rd_data = '0;
    logic [7:0]   hbm_rd_tag = '0;
    logic         hbm_rd_last = 1'b0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [23:0]  scan_in = '0;

    // OUTPUTS
    wire         in_ready;
    wire         deq_req_ready;
    wire         deq_cell_valid;
    wire [5:0]   deq_cell_queue;
    wire [255:0] deq_cell_data;
    wire         hbm_wr_valid;
    wire [27:0]  hbm_wr_addr;
    wire [255:0] hbm_wr_data;
    wire         hbm_wr_last;
    wire         hbm_rd_req_valid;
    wire [27:0]  hbm_rd_req_addr;
    wire [7:0]   hbm_rd_req_tag;
    wire         hbm_rd_ready;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [23:0]  scan_out;

    wasat_voq dut (.*);

    // RULES
    // Each output is known from the given edge of its clock after the resets fall, counting the first edge
    // after the fall as 1, and is low from that edge while its reset is held. hbm_wr_last has no value of its
    // own in reset, so it is checked for X alone.
    typedef struct {
        string name;
        bit    apb;
        int    first_edge;
        bit    low_in_reset;
    } output_rule;

    output_rule rules [OUTPUTS] = '{
        '{"in_ready",         1'b0, 2, 1'b1},
        '{"deq_req_ready",    1'b0, 2, 1'b1},
        '{"hbm_rd_ready",     1'b0, 2, 1'b1},
        '{"deq_cell_valid",   1'b0, 3, 1'b1},
        '{"hbm_wr_valid",     1'b0, 3, 1'b1},
        '{"hbm_rd_req_valid", 1'b0, 3, 1'b1},
        '{"hbm_wr_last",      1'b0, 3, 1'b0},
        '{"apb_pready",       1'b1, 1, 1'b1},
        '{"apb_pslverr",      1'b1, 1, 1'b1},
        '{"scan_out",         1'b0, 1, 1'b1}
    };

    function automatic logic [23:0] value(int index);
        case (index)
            0: return {23'b0, in_ready};
            1: return {23'b0, deq_req_ready};
            2: return {23'b0, hbm_rd_ready};
            3: return {23'b0, deq_cell_valid};
            4: return {23'b0, hbm_wr_valid};
            5: return {23'b0, hbm_rd_req_valid};
            6: return {23'b0, hbm_wr_last};
            7: return {23'b0, apb_pready};
            8: return {23'b0, apb_pslverr};
            9: return scan_out;
            default: return 'x;
        endcase
    endfunction

    // SAMPLING
    // Outputs are sampled 10 ps ahead of each rising edge, which is the value the other side takes at that
    // edge.
    bit started = 1'b0;
    int core_edges = 0;
    int apb_edges = 0;
    int samples [OUTPUTS];
    int unknown [OUTPUTS];
    int high [OUTPUTS];
    string first_fault [OUTPUTS];
    int failures = 0;

    always @(posedge clk_core) if (started) core_edges++;
    always @(posedge pclk) if (started) apb_edges++;

    task automatic check(bit apb);
        for (int index = 0; index < OUTPUTS; index++) begin
            logic [23:0] sampled;
            int coming;
            bit in_reset;

            if (rules[index].apb != apb)
                continue;
            coming = (apb ? apb_edges : core_edges) + 1;
            if (coming < rules[index].first_edge)
                continue;

            sampled = value(index);
            in_reset = apb ? !presetn : !core_rst_n;
            samples[index]++;
            if ($isunknown(sampled)) begin
                if (!unknown[index] && !high[index])
                    first_fault[index] = $sformatf("unknown at %s edge %0d, %.3f ns", apb ? "pclk" : "clk_core",
                                                   coming, $realtime);
                unknown[index]++;
            end else if (rules[index].low_in_reset && in_reset && sampled != 0) begin
                if (!unknown[index] && !high[index])
                    first_fault[index] = $sformatf("high in reset at %s edge %0d, %.3f ns",
                                                   apb ? "pclk" : "clk_core", coming, $realtime);
                high[index]++;
            end
        end
    endtask

    always @(negedge clk_core) begin
        #(CORE_PERIOD / 2 - 0.01);
        if (started) check(1'b0);
    end

    always @(negedge pclk) begin
        #(APB_PERIOD / 2 - 0.01);
        if (started) check(1'b1);
    end

    // SEQUENCE
    initial begin
        #(RESET_START);
        core_rst_n = 1'b0;
        presetn = 1'b0;
        started = 1'b1;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        $display("NOTE both resets low for %.1f ns, %0d clk_core and %0d pclk edges", RESET_LENGTH, core_edges,
                 apb_edges);
        repeat (IDLE_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD / 2 + 0.01);

        for (int index = 0; index < OUTPUTS; index++) begin
            string span;

            span = $sformatf("from %s edge %0d for %0d samples", rules[index].apb ? "pclk" : "clk_core",
                             rules[index].first_edge, samples[index]);
            if (samples[index] == 0 || unknown[index] || high[index]) begin
                failures++;
                $display("FAIL %s %s: %0d unknown, %0d high in reset, first %s", rules[index].name, span,
                         unknown[index], high[index], samples[index] ? first_fault[index] : "never sampled");
            end else begin
                $display("PASS %s known %s%s", rules[index].name, span, rules[index].low_in_reset ?
                         ", low while its reset is held" : "");
            end
        end

        if (failures)
            $error("FAIL %0d control outputs unknown or high after reset", failures);
        else
            $display("PASS every control output known after reset");
        $finish;
    end

endmodule
