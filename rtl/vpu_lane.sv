// ---------------------------------------------------------------------------
// vpu_lane.sv    One lane of the vector datapath
// ---------------------------------------------------------------------------

module vpu_lane (
    input  logic        clk,

    input  logic        mode_rmsnorm,
    input  logic        mode_rope,
    input  logic        mode_softmax,
    input  logic        lane_odd,

    input  logic [15:0] element,
    input  logic [15:0] partner_delayed,
    input  logic [15:0] row_word,
    input  logic [15:0] gain_word,
    input  logic [15:0] scale,
    input  logic [31:0] cos_sin,
    input  logic [15:0] maximum,
    input  logic        result_keep,

    output logic [15:0] element_delayed,
    output logic [15:0] tree_key,
    output logic [19:0] tree_value,
    output logic [15:0] tree_value_key,
    output logic [15:0] result
);

    // -----------------------------------------------------------------------
    // Mode
    // -----------------------------------------------------------------------

    // Local copies keep the mode nets inside the lane. The mode changes only
    // while the lanes are empty, and the lane clock runs from the admission
    // of a descriptor, at least one cycle before its first beat.
    logic rmsnorm;
    logic rope;
    logic softmax;

    always_ff @(posedge clk) begin
        rmsnorm <= mode_rmsnorm;
        rope <= mode_rope;
        softmax <= mode_softmax;
    end

    // -----------------------------------------------------------------------
    // Squares, scores and element delay
    // -----------------------------------------------------------------------

    logic [15:0] square;
    logic [15:0] square_key;
    logic [31:0] fixed;
    logic [31:0] stage1;
    logic [31:0] stage2;
    logic [31:0] stage3;

    vpu_squarer u_squarer (
        .x      (element),
        .square (square),
        .key    (square_key)
    );

    vpu_score_convert u_score_convert (
        .score        (element),
        .fixed        (fixed),
        .integer_part ()
    );

    // Stage 1 holds the key and square, the fixed-point score, or the ROPE
    // element, by mode. The key and the integer part of the score share the
    // upper half, so no select sits in front of the tree maximum.
    always_ff @(posedge clk) begin
        if (rmsnorm)
            stage1 <= {square_key, square};
        else if (rope)
            stage1 <= {16'd0, element};
        else
            stage1 <= fixed;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    assign tree_key = stage1[31:16];
    assign tree_value_key = stage2[31:16];
    assign element_delayed = stage2[15:0];

    // -----------------------------------------------------------------------
    // Base-2 exponential
    // -----------------------------------------------------------------------

    logic [15:0] exp_value;
    logic [17:0] exp_term;

    vpu_exp2 u_exp2 (
        .clk     (clk),
        .fixed   (stage3),
        .maximum (maximum),
        .value   (exp_value),
        .term    (exp_term)
    );

    assign tree_value = rmsnorm ? {stage2[15:0], 4'd0} : {2'd0, exp_term};

    // -----------------------------------------------------------------------
    // Multiplier operands
    // -----------------------------------------------------------------------

    logic [15:0] operand_x;
    logic [15:0] operand_scale;
    logic [15:0] operand_partner;
    logic [15:0] operand_other;
    logic [15:0] gain_delayed [2];

    always_ff @(posedge clk) begin
        operand_x <= rope ? element_delayed : row_word;
        operand_scale <= rope ? cos_sin[15:0] : scale;
        operand_partner <= partner_delayed;
        operand_other <= rope ? cos_sin[31:16] : gain_word;
        gain_delayed[0] <= operand_other;
        gain_delayed[1] <= gain_delayed[0];
    end

    // -----------------------------------------------------------------------
    // Multipliers and adder
    // -----------------------------------------------------------------------

    // RMSNORM chains x * scale into * gain. ROPE runs both products at once
    // into the adder. The adder passes its second operand when both are zero,
    // so the operand order follows the rotation formula of each lane.
    logic [15:0] first_product;
    logic [15:0] second_a;
    logic [15:0] second_b;
    logic [15:0] second_product;
    logic [15:0] negated;
    logic [15:0] augend;
    logic [15:0] addend;
    logic [15:0] rotated;

    vpu_bf16_mul u_first_multiplier (
        .clk     (clk),
        .a       (operand_x),
        .b       (operand_scale),
        .product (first_product)
    );

    assign second_a = rope ? operand_partner : first_product;
    assign second_b = rope ? operand_other : gain_delayed[1];

    vpu_bf16_mul u_second_multiplier (
        .clk     (clk),
        .a       (second_a),
        .b       (second_b),
        .product (second_product)
    );

    assign negated = {~second_product[15], second_product[14:0]};
    assign augend = lane_odd ? second_product : first_product;
    assign addend = lane_odd ? first_product : negated;

    vpu_bf16_add u_adder (
        .clk (clk),
        .a   (augend),
        .b   (addend),
        .sum (rotated)
    );

    // -----------------------------------------------------------------------
    // Result
    // -----------------------------------------------------------------------

    // The exponential, multiplier and adder end in flip-flops, so the result
    // is selected from them directly. Elements past the length give zero.
    always_comb begin
        if (~result_keep)
            result = 16'h0000;
        else if (softmax)
            result = exp_value;
        else if (rope)
            result = rotated;
        else
            result = second_product;
    end

endmodule
