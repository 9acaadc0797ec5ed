module ICGx4_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);
    reg open = 1'b0;

    always_latch
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;
endmodule

module AO22x2_ASAP7_75t_R (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

module BUFx4f_ASAP7_75t_R (
    input  wire A,
    output wire Y
);
    assign Y = A;
endmodule
