`timescale 1ns/1ps

module voq_port_monitor
    import voq_tb_pkg::*;
(
    input logic         clk_core,
    input logic         pclk,
    input logic         core_rst_n,
    input logic         presetn,
    input logic         scan_mode,
    input logic [23:0]  scan_out,

    input logic         in_valid,
    input logic         in_ready,
    input logic         deq_req_ready,
    input logic         deq_cell_valid,
    input logic [5:0]   deq_cell_queue,
    input logic [255:0] deq_cell_data,

    input logic         hbm_wr_valid,
    input logic         hbm_wr_ready,
    input logic [27:0]  hbm_wr_addr,
    input logic [255:0] hbm_wr_data,
    input logic         hbm_wr_last,

    input logic         hbm_rd_req_valid,
    input logic         hbm_rd_req_ready,
    input logic [27:0]  hbm_rd_req_addr,
    input logic [7:0]   hbm_rd_req_tag,
    input logic         hbm_rd_ready,

    input logic         apb_psel,
    input logic         apb_penable,
    input logic         apb_pwrite,
    input logic [31:0]  apb_prdata,
    input logic         apb_pready,
    input logic         apb_pslverr
);

    // Edges counted from the first one after core_rst_n rises. The ready outputs must stay low at the first
    // three, since the release is synchronized in two edges and they rise in the second cycle after it.
    // in_ready rises only for a beat offered since the first cycle, because its region stops when idle.
    localparam int READY_EDGE = 4;

    int  core_edges_since_release = 1000;
    bit  core_reset_seen = 1'b0;       // core_rst_n low at the previous edge as well
    bit  core_out_of_reset = 1'b0;     // outputs are known from here on
    bit  offered_since_release = 1'b0;
    int  apb_edges_since_release = 1000;
    bit  apb_reset_seen = 1'b0;
    bit  apb_out_of_reset = 1'b0;

    bit          wr_pending = 1'b0;
    logic [27:0] wr_addr = '0;
    logic [255:0] wr_data = '0;
    logic        wr_last = 1'b0;
    bit          rd_pending = 1'b0;
    logic [27:0] rd_addr = '0;
    logic [7:0]  rd_tag = '0;

    function automatic void check_known(logic [511:0] value, string name);
        if ($isunknown(value))
            report_error($sformatf("%s is unknown after reset", name));
    endfunction

    // CORE PORTS
    int  core_edges_in_reset = 0;

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            core_edges_in_reset++;
            if (core_reset_seen) begin
                if (in_ready !== 1'b0 || deq_req_ready !== 1'b0 || hbm_rd_ready !== 1'b0)
                    report_error($sformatf("ready high at edge %0d of core reset: in_ready %b deq_req_ready %b hbm_rd_ready %b",
                                           core_edges_in_reset, in_ready, deq_req_ready, hbm_rd_ready));
                // The valid outputs sit behind clock gates that open at the first edge of the reset
                if (core_edges_in_reset >= 3 && (hbm_wr_valid !== 1'b0 || hbm_rd_req_valid !== 1'b0 || deq_cell_valid !== 1'b0))
                    report_error($sformatf("valid high at edge %0d of core reset: hbm_wr_valid %b hbm_rd_req_valid %b deq_cell_valid %b",
                                           core_edges_in_reset, hbm_wr_valid, hbm_rd_req_valid, deq_cell_valid));
            end
            core_reset_seen = 1'b1;
            core_edges_since_release = 0;
            offered_since_release = 1'b1;
            wr_pending = 1'b0;
            rd_pending = 1'b0;
        end else begin
            core_reset_seen = 1'b0;
            core_edges_in_reset = 0;
            if (core_edges_since_release < 1000)
                core_edges_since_release++;

            if (core_edges_since_release < READY_EDGE) begin
                if (in_ready !== 1'b0 || deq_req_ready !== 1'b0 || hbm_rd_ready !== 1'b0)
                    report_error($sformatf("ready high at edge %0d after core reset release: in_ready %b deq_req_ready %b hbm_rd_ready %b",
                                           core_edges_since_release, in_ready, deq_req_ready, hbm_rd_ready));
                if (hbm_wr_valid !== 1'b0 || hbm_rd_req_valid !== 1'b0 || deq_cell_valid !== 1'b0)
                    report_error($sformatf("valid high at edge %0d after core reset release", core_edges_since_release));
            end
            if (core_edges_since_release < READY_EDGE && in_valid !== 1'b1)
                offered_since_release = 1'b0;
            if (core_edges_since_release == READY_EDGE) begin
                core_out_of_reset = 1'b1;
                if (deq_req_ready !== 1'b1 || hbm_rd_ready !== 1'b1 || offered_since_release && in_ready !== 1'b1)
                    report_error($sformatf("ready outputs not high at edge %0d after core reset release: in_ready %b (beat offered %b) deq_req_ready %b hbm_rd_ready %b",
                                           READY_EDGE, in_ready, offered_since_release, deq_req_ready, hbm_rd_ready));
            end

            if (core_out_of_reset) begin
                check_known({in_ready, deq_req_ready, deq_cell_valid, hbm_wr_valid, hbm_rd_req_valid, hbm_rd_ready},
                            "a valid or ready output");
                check_known(scan_out, "scan_out");
                if (deq_cell_valid === 1'b1) begin
                    check_known(deq_cell_queue, "deq_cell_queue");
                    check_known(deq_cell_data, "deq_cell_data");
                end
                if (hbm_wr_valid === 1'b1)
                    check_known({hbm_wr_addr, hbm_wr_last, hbm_wr_data}, "an HBM write field");
                if (hbm_rd_req_valid === 1'b1)
                    check_known({hbm_rd_req_addr, hbm_rd_req_tag}, "an HBM read request field");
            end

            // Valid held until ready, fields stable
            if (wr_pending) begin
                if (hbm_wr_valid !== 1'b1)
                    report_error("hbm_wr_valid fell before the beat was taken");
                else if (hbm_wr_addr !== wr_addr || hbm_wr_data !== wr_data || hbm_wr_last !== wr_last)
                    report_error("HBM write fields changed before the beat was taken");
            end
            if (rd_pending) begin
                if (hbm_rd_req_valid !== 1'b1)
                    report_error("hbm_rd_req_valid fell before the request was taken");
                else if (hbm_rd_req_addr !== rd_addr || hbm_rd_req_tag !== rd_tag)
                    report_error("HBM read request fields changed before the request was taken");
            end
            wr_pending = hbm_wr_valid === 1'b1 && hbm_wr_ready !== 1'b1;
            wr_addr = hbm_wr_addr;
            wr_data = hbm_wr_data;
            wr_last = hbm_wr_last;
            rd_pending = hbm_rd_req_valid === 1'b1 && hbm_rd_req_ready !== 1'b1;
            rd_addr = hbm_rd_req_addr;
            rd_tag = hbm_rd_req_tag;
        end

        if (scan_mode === 1'b0 && scan_out !== 24'd0 && core_out_of_reset)
            report_error($sformatf("scan_out is 0x%06h with scan_mode low", scan_out));
    end

    // APB PORT
    always @(posedge pclk) begin
        if (!presetn) begin
            if (apb_reset_seen && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
                report_error($sformatf("apb_pready %b apb_pslverr %b while presetn is low", apb_pready, apb_pslverr));
            apb_reset_seen = 1'b1;
            apb_edges_since_release = 0;
        end else begin
            apb_reset_seen = 1'b0;
            if (apb_edges_since_release < 1000)
                apb_edges_since_release++;
            if (apb_edges_since_release >= 3)
                apb_out_of_reset = 1'b1;
            if (apb_out_of_reset) begin
                check_known({apb_pready, apb_pslverr}, "apb_pready or apb_pslverr");
                check_known(apb_prdata, "apb_prdata");
                if (!(apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite) && apb_prdata !== 32'd0)
                    report_error($sformatf("apb_prdata is 0x%08h outside the completing cycle of a read (psel %b penable %b pwrite %b pready %b)",
                                           apb_prdata, apb_psel, apb_penable, apb_pwrite, apb_pready));
            end
        end
    end

endmodule
