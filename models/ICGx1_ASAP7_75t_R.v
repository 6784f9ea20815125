// ============================================================================
// ICGx1_ASAP7_75t_R.v : simulation model of the kit clock gate cell
// ============================================================================
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    // Latch open while the clock is low
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
