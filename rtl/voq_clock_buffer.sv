// Clock buffer at the ungated trunk tap.

module voq_clock_buffer (
    input  logic clock,
    output logic buffered_clock
);

    // BUFx4f has the output slope of the ICGx4 in voq_icg (1.6 ps/fF at SS)
    // and is within 5 ps of its delay, so the free tap matches the gated ones.
    BUFx4f_ASAP7_75t_R u_cell (
        .A (clock),
        .Y (buffered_clock)
    );

endmodule
