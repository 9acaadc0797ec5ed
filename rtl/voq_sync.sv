// Two-flop synchronizer for level signals.

module voq_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clock,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // Each bit settles on its own edge, so a wide input must be a set of
    // independent levels and never a multi-bit value.
    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    always_ff @(posedge clock) begin
        stage1 <= data_in;
        stage2 <= stage1;
    end

    assign data_out = stage2;

endmodule
