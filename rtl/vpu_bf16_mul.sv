// ---------------------------------------------------------------------------
// vpu_bf16_mul.sv    BF16 multiplier, two stages
// ---------------------------------------------------------------------------

module vpu_bf16_mul (
    input  logic        clk,
    input  logic [15:0] a,
    input  logic [15:0] b,
    output logic [15:0] product
);

    // -----------------------------------------------------------------------
    // Stage 1: significand product and exponent sum
    // -----------------------------------------------------------------------

    logic        input_zero;
    logic [7:0]  a_significand;
    logic [7:0]  b_significand;
    logic [9:0]  exponent_sum;

    logic        stage1_sign;
    logic        stage1_zero;
    logic [15:0] stage1_product;
    logic [9:0]  stage1_exponent;

    assign input_zero = (a[14:7] == 8'd0) | (b[14:7] == 8'd0);
    assign a_significand = {1'b1, a[6:0]};
    assign b_significand = {1'b1, b[6:0]};

    // Biased exponent of a product below 2.0, two's complement
    assign exponent_sum = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;

    always_ff @(posedge clk) begin
        stage1_sign <= a[15] ^ b[15];
        stage1_zero <= input_zero;
        stage1_product <= a_significand * b_significand;
        stage1_exponent <= exponent_sum;
    end

    // -----------------------------------------------------------------------
    // Stage 2: normalize, round and saturate
    // -----------------------------------------------------------------------

    logic [7:0]  kept;
    logic        round_bit;
    logic        sticky;
    logic        round_up;
    logic [8:0]  rounded;
    logic [9:0]  exponent;
    logic        overflow;
    logic        underflow;

    assign kept = stage1_product[15] ? stage1_product[15:8] : stage1_product[14:7];
    assign round_bit = stage1_product[15] ? stage1_product[7] : stage1_product[6];
    assign sticky = stage1_product[15] ? |stage1_product[6:0] : |stage1_product[5:0];

    assign round_up = round_bit & (sticky | kept[0]);
    assign rounded = {1'b0, kept} + {8'd0, round_up};

    // A product of 2.0 or more cannot carry on rounding (255 * 255 < 0xFF00),
    // so the two increments never add.
    assign exponent = stage1_exponent + {9'd0, stage1_product[15] | rounded[8]};

    assign overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);
    assign underflow = exponent[9] | (exponent == 10'd0);

    always_ff @(posedge clk) begin
        if (stage1_zero | underflow)
            product <= {stage1_sign, 15'h0000};
        else if (overflow)
            product <= {stage1_sign, 15'h7F7F};
        else
            product <= {stage1_sign, exponent[7:0], rounded[6:0]};
    end

endmodule
