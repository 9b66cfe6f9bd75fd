// ---------------------------------------------------------------------------
// vpu_scalar_rsqrt.sv    Inverse square root chains on a four-slot ring
// ---------------------------------------------------------------------------

module vpu_scalar_rsqrt (
    input  logic        clk,
    input  logic        rst,

    input  logic        request_valid,
    output logic        request_ready,
    input  logic [31:0] request_sum,
    input  logic [15:0] request_max,
    input  logic [31:0] request_inv_length,
    input  logic [15:0] request_epsilon,

    input  logic [63:0] product,
    output logic        issue,
    output logic [32:0] operand_a,
    output logic [32:0] operand_b,

    output logic        finish,
    output logic        finish_zero,
    output logic [17:0] finish_bias
);

    // The ring has one position per multiplier rank, so a chain that goes
    // once round it per step finds its own product waiting at position 3.
    // Up to four chains interleave with no arbitration. Step 0 issues A * L,
    // step 1 forms the seed without a multiply, steps 2 to 7 issue the Newton
    // products, and the product of step 7 leaves for rounding.
    //
    // Field use by step:
    //   radicand   mean, larger mantissa, sum, then U
    //   estimate   epsilon and its exponent, aligned smaller mantissa, carry
    //              of the sum, then y
    //   exponent   Ms, mean exponent, larger exponent, then 127 - k
    //   zero       A or L zero, then v zero

    localparam int POSITIONS = 4;

    logic [POSITIONS-1:0]       ring_valid;
    logic [POSITIONS-1:0][2:0]  ring_step;
    logic [POSITIONS-1:0]       ring_zero;
    logic [POSITIONS-1:0][31:0] ring_radicand;
    logic [POSITIONS-1:0][31:0] ring_estimate;
    logic [POSITIONS-1:0][17:0] ring_exponent;

    logic [POSITIONS-1:0]       next_valid;
    logic [POSITIONS-1:0][2:0]  next_step;
    logic [POSITIONS-1:0]       next_zero;
    logic [POSITIONS-1:0][31:0] next_radicand;
    logic [POSITIONS-1:0][31:0] next_estimate;
    logic [POSITIONS-1:0][17:0] next_exponent;

    // -----------------------------------------------------------------------
    // Seed table
    // -----------------------------------------------------------------------

    // round(2^15 / sqrt((j + 0.5) / 16)) is the largest n with
    // (2n - 1)^2 * (2j + 1) <= 2^37, found bit by bit
    function automatic longint rsqrt_seed(input longint index);
        longint root;
        longint trial;
        root = 0;
        for (int position = 15; position >= 0; position--) begin
            trial = root | (longint'(1) << position);
            if ((2 * trial - 1) * (2 * trial - 1) * (2 * index + 1) <= (longint'(1) << 37)) begin
                root = trial;
            end
        end
        return root;
    endfunction

    logic [14:0] seed_table [16:63];

    for (genvar index = 16; index < 64; index++) begin : seeds
        localparam logic [14:0] SEED = 15'(rsqrt_seed(index));
        assign seed_table[index] = SEED;
    end

    // -----------------------------------------------------------------------
    // Position 0 to 1: epsilon exponent, then alignment
    // -----------------------------------------------------------------------

    logic        epsilon_zero;
    logic [31:0] epsilon_mantissa;
    logic [17:0] epsilon_decoded;
    logic [17:0] epsilon_exponent;
    logic [17:0] mean_lead;
    logic [17:0] epsilon_lead;
    logic [31:0] larger_mantissa;
    logic [31:0] smaller_mantissa;
    logic [17:0] larger_exponent;
    logic        sum_zero;

    assign epsilon_zero     = ring_estimate[0][14:7] == 8'd0;
    assign epsilon_mantissa = {1'b1, ring_estimate[0][6:0], 24'd0};
    assign epsilon_decoded  = 18'(ring_estimate[0][14:7]) - 18'd158;
    assign epsilon_exponent = {{2{ring_estimate[0][31]}}, ring_estimate[0][31:16]};
    assign mean_lead        = ring_exponent[0] - epsilon_exponent;
    assign epsilon_lead     = epsilon_exponent - ring_exponent[0];

    always_comb begin
        if (ring_zero[0]) begin
            larger_mantissa  = epsilon_mantissa;
            larger_exponent  = epsilon_exponent;
            smaller_mantissa = '0;
            sum_zero         = epsilon_zero;
        end else if (epsilon_zero) begin
            larger_mantissa  = ring_radicand[0];
            larger_exponent  = ring_exponent[0];
            smaller_mantissa = '0;
            sum_zero         = 1'b0;
        end else if (!mean_lead[17]) begin
            larger_mantissa  = ring_radicand[0];
            larger_exponent  = ring_exponent[0];
            smaller_mantissa = shift_right(epsilon_mantissa, mean_lead);
            sum_zero         = 1'b0;
        end else begin
            larger_mantissa  = epsilon_mantissa;
            larger_exponent  = epsilon_exponent;
            smaller_mantissa = shift_right(ring_radicand[0], epsilon_lead);
            sum_zero         = 1'b0;
        end
    end

    always_comb begin
        next_valid[1]    = ring_valid[0];
        next_step[1]     = ring_step[0];
        next_zero[1]     = ring_zero[0];
        next_radicand[1] = ring_radicand[0];
        next_estimate[1] = ring_estimate[0];
        next_exponent[1] = ring_exponent[0];
        if (ring_step[0] == 3'd0) begin
            next_estimate[1] = {epsilon_decoded[15:0], ring_estimate[0][15:0]};
        end
        if (ring_step[0] == 3'd1) begin
            next_zero[1]     = sum_zero;
            next_radicand[1] = larger_mantissa;
            next_estimate[1] = smaller_mantissa;
            next_exponent[1] = larger_exponent;
        end
    end

    // -----------------------------------------------------------------------
    // Position 1 to 2: mantissa add
    // -----------------------------------------------------------------------

    logic [32:0] mantissa_sum;

    assign mantissa_sum = {1'b0, ring_radicand[1]} + {1'b0, ring_estimate[1]};

    always_comb begin
        next_valid[2]    = ring_valid[1];
        next_step[2]     = ring_step[1];
        next_zero[2]     = ring_zero[1];
        next_radicand[2] = ring_radicand[1];
        next_estimate[2] = ring_estimate[1];
        next_exponent[2] = ring_exponent[1];
        if (ring_step[1] == 3'd1) begin
            next_radicand[2] = mantissa_sum[31:0];
            next_estimate[2] = {31'd0, mantissa_sum[32]};
        end
    end

    // -----------------------------------------------------------------------
    // Position 2 to 3: range reduction and seed
    // -----------------------------------------------------------------------

    logic        carry;
    logic [31:0] sum;
    logic [17:0] scaled_exponent;
    logic [31:0] reduced;
    logic [31:0] seed;

    // A carry out of the add halves the sum and raises its exponent
    assign carry           = ring_estimate[2][0];
    assign sum             = carry ? {1'b1, ring_radicand[2][31:1]} : ring_radicand[2];
    assign scaled_exponent = ring_exponent[2] + 18'd31 + 18'(carry);
    assign reduced         = scaled_exponent[0] ? sum : {1'b0, sum[31:1]};
    assign seed            = {1'b0, seed_table[reduced[31:26]], 16'd0};

    always_comb begin
        next_valid[3]    = ring_valid[2];
        next_step[3]     = ring_step[2];
        next_zero[3]     = ring_zero[2];
        next_radicand[3] = ring_radicand[2];
        next_estimate[3] = ring_estimate[2];
        next_exponent[3] = ring_exponent[2];
        if (ring_step[2] == 3'd1) begin
            next_radicand[3] = reduced;
            next_estimate[3] = seed;
            next_exponent[3] = 18'd127 - {scaled_exponent[17], scaled_exponent[17:1]};
        end
    end

    // -----------------------------------------------------------------------
    // Position 3 to 0: mean, Newton operands, new chains
    // -----------------------------------------------------------------------

    logic [63:0] product_normalized;
    logic [5:0]  product_leading_zeros;

    vpu_scalar_normalize #(
        .WIDTH       (64),
        .COUNT_WIDTH (6)
    ) u_mean_normalize (
        .value         (product),
        .normalized    (product_normalized),
        .leading_zeros (product_leading_zeros),
        .zero          ()
    );

    logic [17:0] mean_exponent;
    logic [31:0] square;
    logic [31:0] correction;
    logic        continuing;
    logic        accept;

    assign mean_exponent = ring_exponent[3] - 18'd272 - 18'(product_leading_zeros);
    assign square        = product[62:31];

    // b stays below 1.04 * 2^30 for every U, so c = 3 * 2^30 - b is never
    // negative and the clamp to zero is left out
    assign correction = 32'hC000_0000 - product[62:31];

    assign continuing    = ring_valid[3] & (ring_step[3] != 3'd7);
    assign request_ready = ~rst & ~continuing;
    assign accept        = request_valid & request_ready;
    assign issue         = accept | (continuing & (ring_step[3] != 3'd0));

    always_comb begin
        case (ring_step[3])
            3'd2, 3'd5: operand_a = {1'b0, ring_radicand[3]};
            3'd4:       operand_a = {1'b0, square};
            default:    operand_a = {1'b0, ring_estimate[3]};
        endcase
        case (ring_step[3])
            3'd1:       operand_b = {1'b0, ring_estimate[3]};
            3'd3, 3'd6: operand_b = {1'b0, correction};
            default:    operand_b = {1'b0, square};
        endcase
        if (!continuing) begin
            operand_a = {1'b0, request_sum};
            operand_b = {1'b0, request_inv_length};
        end
    end

    always_comb begin
        next_valid[0]    = continuing | accept;
        next_step[0]     = ring_step[3] + 3'd1;
        next_zero[0]     = ring_zero[3];
        next_radicand[0] = ring_radicand[3];
        next_estimate[0] = ring_estimate[3];
        next_exponent[0] = ring_exponent[3];
        if (!continuing) begin
            next_step[0]     = 3'd0;
            next_zero[0]     = (request_sum == 32'd0) | (request_inv_length == 32'd0);
            next_estimate[0] = {16'd0, request_epsilon};
            next_exponent[0] = {{2{request_max[15]}}, request_max};
        end else if (ring_step[3] == 3'd0) begin
            next_radicand[0] = product_normalized[63:32];
            next_exponent[0] = mean_exponent;
        end else if (ring_step[3] == 3'd4) begin
            next_estimate[0] = square;
        end
    end

    assign finish      = ring_valid[3] & (ring_step[3] == 3'd7);
    assign finish_zero = ring_zero[3];
    assign finish_bias = ring_exponent[3];

    // -----------------------------------------------------------------------
    // Ring registers
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            ring_valid <= '0;
        end else begin
            ring_valid <= next_valid;
        end
    end

    always_ff @(posedge clk) begin
        ring_step     <= next_step;
        ring_zero     <= next_zero;
        ring_radicand <= next_radicand;
        ring_estimate <= next_estimate;
        ring_exponent <= next_exponent;
    end

    // -----------------------------------------------------------------------
    // Truncating right shift, 32 or more gives zero
    // -----------------------------------------------------------------------

    function automatic logic [31:0] shift_right(input logic [31:0] value, input logic [17:0] amount);
        if (amount[17:5] != '0) begin
            return '0;
        end
        return value >> amount[4:0];
    endfunction

endmodule
