// ---------------------------------------------------------------------------
// vpu_bf16_add.sv    BF16 adder, three stages
// ---------------------------------------------------------------------------

module vpu_bf16_add (
    input  logic        clk,
    input  logic [15:0] a,
    input  logic [15:0] b,
    output logic [15:0] sum
);

    // -----------------------------------------------------------------------
    // Stage 1: order by magnitude and align
    // -----------------------------------------------------------------------

    logic        a_zero;
    logic        b_zero;
    logic        pass;
    logic        take_b;
    logic [15:0] larger;
    logic [15:0] smaller;
    logic [8:0]  a_minus_b;
    logic [8:0]  b_minus_a;
    logic [7:0]  distance;
    logic [7:0]  smaller_significand;
    logic [17:0] shifted;
    logic [10:0] aligned;

    logic        stage1_sign;
    logic        stage1_subtract;
    logic        stage1_pass;
    logic [7:0]  stage1_exponent;
    logic [7:0]  stage1_significand;
    logic [10:0] stage1_aligned;

    assign a_zero = (a[14:7] == 8'd0);
    assign b_zero = (b[14:7] == 8'd0);

    // A zero operand passes the other one through unchanged. It goes down the
    // normal datapath against a zero addend, and stage 3 skips saturation so
    // that its exact bits come out.
    assign pass = a_zero | b_zero;
    assign take_b = a_zero | (~b_zero & (b[14:0] > a[14:0]));

    assign larger = take_b ? b : a;
    assign smaller = take_b ? a : b;

    assign a_minus_b = {1'b0, a[14:7]} - {1'b0, b[14:7]};
    assign b_minus_a = {1'b0, b[14:7]} - {1'b0, a[14:7]};
    assign distance = take_b ? b_minus_a[7:0] : a_minus_b[7:0];

    assign smaller_significand = pass ? 8'd0 : {1'b1, smaller[6:0]};

    // Significand, guard, round and sticky. Beyond ten places the smaller
    // operand only sets the sticky bit.
    assign shifted = {smaller_significand, 10'd0} >> distance[3:0];
    assign aligned = (distance > 8'd10) ? {10'd0, ~pass} : {shifted[17:8], |shifted[7:0]};

    always_ff @(posedge clk) begin
        stage1_sign <= larger[15];
        stage1_subtract <= a[15] ^ b[15];
        stage1_pass <= pass;
        stage1_exponent <= larger[14:7];
        stage1_significand <= {1'b1, larger[6:0]};
        stage1_aligned <= aligned;
    end

    // -----------------------------------------------------------------------
    // Stage 2: add and count leading zeros
    // -----------------------------------------------------------------------

    logic [11:0] extended;
    logic [11:0] total;
    logic [3:0]  leading_zeros;
    logic [9:0]  exponent_normal;

    logic        stage2_sign;
    logic        stage2_pass;
    logic        stage2_zero;
    logic [11:0] stage2_total;
    logic [3:0]  stage2_shift;
    logic [9:0]  stage2_exponent;

    assign extended = {1'b0, stage1_significand, 3'b000};

    always_comb begin
        if (stage1_subtract)
            total = extended - {1'b0, stage1_aligned};
        else
            total = extended + {1'b0, stage1_aligned};
    end

    always_comb begin
        leading_zeros = 4'd11;
        for (int position = 0; position < 11; position++) begin
            if (total[position + 1])
                leading_zeros = 4'(10 - position);
        end
    end

    assign exponent_normal = {2'b00, stage1_exponent} + 10'd1 - {6'd0, leading_zeros};

    always_ff @(posedge clk) begin
        stage2_sign <= stage1_sign;
        stage2_pass <= stage1_pass;
        stage2_zero <= (total == 12'd0);
        stage2_total <= total;
        stage2_shift <= leading_zeros;
        stage2_exponent <= exponent_normal;
    end

    // -----------------------------------------------------------------------
    // Stage 3: normalize, round and saturate
    // -----------------------------------------------------------------------

    logic [11:0] normalized;
    logic [7:0]  kept;
    logic        round_bit;
    logic        sticky;
    logic        round_up;
    logic [8:0]  rounded;
    logic [9:0]  exponent;
    logic        overflow;
    logic        underflow;

    assign normalized = stage2_total << stage2_shift;
    assign kept = normalized[11:4];
    assign round_bit = normalized[3];
    assign sticky = |normalized[2:0];
    assign round_up = round_bit & (sticky | kept[0]);
    assign rounded = {1'b0, kept} + {8'd0, round_up};
    assign exponent = stage2_exponent + {9'd0, rounded[8]};

    assign overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);
    assign underflow = exponent[9] | (exponent == 10'd0);

    always_ff @(posedge clk) begin
        if (stage2_pass)
            sum <= {stage2_sign, exponent[7:0], rounded[6:0]};
        else if (stage2_zero)
            sum <= 16'h0000;
        else if (underflow)
            sum <= {stage2_sign, 15'h0000};
        else if (overflow)
            sum <= {stage2_sign, 15'h7F7F};
        else
            sum <= {stage2_sign, exponent[7:0], rounded[6:0]};
    end

endmodule
