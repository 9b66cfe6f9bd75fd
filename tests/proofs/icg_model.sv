// ---------------------------------------------------------------------------
// icg_model.sv    Behaviour of the kit's ICGx1 clock gate
// ---------------------------------------------------------------------------

// Latch open while CLK is low, and the gated clock is CLK and the latch
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch
        if (~CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
