// Static clock select that passes the scan clock while scan_mode is high.

module voq_clock_mux (
    input  logic function_clock,
    input  logic scan_clock,
    input  logic scan_mode,
    output logic selected_clock
);

    logic function_mode;

    assign function_mode = ~scan_mode;

    // The kit has no MUX2. An AO22 is glitch-free here because scan_mode is
    // static in each mode, so one AND leg stays closed and the other passes
    // its clock unchanged.
    AO22x2_ASAP7_75t_R u_cell (
        .A1 (function_clock),
        .A2 (function_mode),
        .B1 (scan_clock),
        .B2 (scan_mode),
        .Y  (selected_clock)
    );

endmodule
