// ---------------------------------------------------------------------------
// vpu_score_convert.sv    BF16 score to Q15.16 fixed point
// ---------------------------------------------------------------------------

module vpu_score_convert (
    input  logic [15:0] score,
    output logic [31:0] fixed,
    output logic [15:0] integer_part
);

    logic        sign;
    logic [7:0]  exponent;
    logic [7:0]  significand;
    logic        zero;
    logic        saturate;
    logic        out_of_range;
    logic [7:0]  shift;
    logic [38:0] shifted;
    logic [31:0] magnitude;
    logic        inexact;

    assign sign = score[15];
    assign exponent = score[14:7];
    assign significand = {1'b1, score[6:0]};
    assign zero = (exponent == 8'd0);
    assign saturate = (exponent >= 8'd142);

    // Magnitude times 2^16 is the significand shifted right by 141 - e
    assign shift = 8'd141 - exponent;
    assign out_of_range = (exponent < 8'd110);
    assign shifted = {significand, 31'd0} >> shift[4:0];

    assign magnitude = out_of_range ? 32'd0 : {1'b0, shifted[38:8]};
    assign inexact = out_of_range | (|shifted[7:0]);

    // Floor of a negative value: the bit-inverse when bits were dropped,
    // the two's complement when exact
    always_comb begin
        if (zero)
            fixed = 32'd0;
        else if (saturate)
            fixed = sign ? 32'h8000_0000 : 32'h7FFF_FFFF;
        else if (sign)
            fixed = ~magnitude + {31'd0, ~inexact};
        else
            fixed = magnitude;
    end

    assign integer_part = fixed[31:16];

endmodule
