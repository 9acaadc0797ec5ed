// Reset synchronizer, asserted at once and released on the second edge of its clock.

module voq_reset_sync (
    input  logic clock,
    input  logic reset_n,     // pin reset, active low
    input  logic scan_mode,
    output logic reset        // synchronous reset, active high
);

    logic stage1;
    logic stage2;

    // Asynchronous set, mapped to DFFASRHQNx1
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b1;
            stage2 <= 1'b1;
        end else begin
            stage1 <= 1'b0;
            stage2 <= stage1;
        end
    end

    // The reset pins are not controlled in scan shift and these flops are on
    // no chain, so scan_mode holds the output inactive while the chains shift.
    assign reset = stage2 & ~scan_mode;

endmodule
