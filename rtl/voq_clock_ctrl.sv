// Clock muxes, regional gates, gate enables and reset synchronizers.

module voq_clock_ctrl (
    input  logic clk_core,
    input  logic pclk,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic scan_en,
    input  logic core_rst_n,
    input  logic presetn,
    input  logic wake_in,          // work for gclk_in next cycle
    input  logic wake_mem,         // work for gclk_mem next cycle
    input  logic wake_out,         // work for gclk_out next cycle
    output logic clk_free,
    output logic gclk_in,
    output logic gclk_mem,
    output logic gclk_out,
    output logic pclk_root,
    output logic core_reset,       // clk_free domain
    output logic apb_reset,        // pclk_root domain
    output logic core_reset_apb,   // core reset seen in the pclk_root domain
    output logic apb_reset_core    // APB reset seen in the clk_free domain
);

    logic clk_root;
    logic enable_in_q;
    logic enable_mem_q;
    logic enable_out_q;

    // CLOCK MUXES
    voq_clock_mux u_core_clock_mux (
        .function_clock (clk_core),
        .scan_clock     (scan_clk),
        .scan_mode      (scan_mode),
        .selected_clock (clk_root)
    );

    voq_clock_mux u_apb_clock_mux (
        .function_clock (pclk),
        .scan_clock     (scan_clk),
        .scan_mode      (scan_mode),
        .selected_clock (pclk_root)
    );

    // FREE TAP
    voq_clock_buffer u_free_buffer (
        .clock          (clk_root),
        .buffered_clock (clk_free)
    );

    // GATE ENABLES
    // Each enable is a bare flop output, because the gate takes its clock at
    // the trunk tap, ahead of these flops' leaf clock, which leaves no time for
    // logic. The flop adds a cycle, so the wake inputs are computed a cycle
    // early. Reset holds every gate open so that synchronous resets reach the
    // gated flops.
    always_ff @(posedge clk_free) begin
        enable_in_q <= wake_in | core_reset;
        enable_mem_q <= wake_mem | core_reset;
        enable_out_q <= wake_out | core_reset;
    end

    // REGIONAL GATES
    voq_icg u_icg_in (
        .clock       (clk_root),
        .enable      (enable_in_q),
        .test_enable (scan_en),
        .gated_clock (gclk_in)
    );

    voq_icg u_icg_mem (
        .clock       (clk_root),
        .enable      (enable_mem_q),
        .test_enable (scan_en),
        .gated_clock (gclk_mem)
    );

    voq_icg u_icg_out (
        .clock       (clk_root),
        .enable      (enable_out_q),
        .test_enable (scan_en),
        .gated_clock (gclk_out)
    );

    // RESET SYNCHRONIZERS
    voq_reset_sync u_core_reset_sync (
        .clock     (clk_free),
        .reset_n   (core_rst_n),
        .scan_mode (scan_mode),
        .reset     (core_reset)
    );

    voq_reset_sync u_apb_reset_sync (
        .clock     (pclk_root),
        .reset_n   (presetn),
        .scan_mode (scan_mode),
        .reset     (apb_reset)
    );

    voq_reset_sync u_core_reset_apb_sync (
        .clock     (pclk_root),
        .reset_n   (core_rst_n),
        .scan_mode (scan_mode),
        .reset     (core_reset_apb)
    );

    voq_reset_sync u_apb_reset_core_sync (
        .clock     (clk_free),
        .reset_n   (presetn),
        .scan_mode (scan_mode),
        .reset     (apb_reset_core)
    );

endmodule
