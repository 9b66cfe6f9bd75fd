// ---------------------------------------------------------------------------
// vpu_squarer.sv    BF16 significand square and exponent key
// ---------------------------------------------------------------------------

module vpu_squarer (
    input  logic [15:0] x,
    output logic [15:0] square,
    output logic [15:0] key
);

    logic       zero;
    logic [7:0] significand;

    assign zero = (x[14:7] == 8'd0);
    assign significand = {1'b1, x[6:0]};

    // A zero squares to nothing under the lowest key
    assign square = zero ? 16'd0 : significand * significand;
    assign key = zero ? 16'h8000 : {7'd0, x[14:7], 1'b0};

endmodule
