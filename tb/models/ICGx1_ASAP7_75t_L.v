// ---------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v    Simulation model of the LVT clock gate cell
// ---------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
    GCLK,
    ENA,
    SE,
    CLK
);

    output wire GCLK;
    input  wire ENA;
    input  wire SE;
    input  wire CLK;

    reg enable_latch;

    // Enable latch, open while the clock is low
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
