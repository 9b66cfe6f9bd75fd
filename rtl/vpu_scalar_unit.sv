// ---------------------------------------------------------------------------
// vpu_scalar_unit.sv    Scalar unit around one shared multiplier
// ---------------------------------------------------------------------------

module vpu_scalar_unit (
    input  logic         clk,
    input  logic         rst,

    input  logic         rsqrt_valid,
    output logic         rsqrt_ready,
    input  logic [31:0]  rsqrt_sum,
    input  logic [15:0]  rsqrt_max,
    input  logic [31:0]  rsqrt_inv_length,
    input  logic [15:0]  rsqrt_epsilon,
    output logic         scale_valid,
    output logic [15:0]  scale,

    input  logic         final_valid,
    output logic         final_ready,
    input  logic [7:0]   final_entry,
    input  logic [3:0]   final_count_minus_one,
    output logic         final_done,
    output logic         stats_req,
    output logic [7:0]   stats_addr,
    input  logic         stats_grant,
    input  logic [63:0]  stats_read_data,
    output logic         record_valid,
    input  logic         record_ready,
    output logic [31:0]  record_data,

    input  logic         advance_valid,
    output logic         advance_ready,
    input  logic [3:0]   advance_slot,
    output logic         advance_done,
    output logic         state_req,
    output logic         state_write,
    output logic [6:0]   state_addr,
    output logic [63:0]  state_write_data,
    input  logic         state_grant,
    input  logic [63:0]  state_read_data,
    output logic         table_req,
    output logic [7:0]   table_addr,
    output logic [127:0] table_write_data,
    input  logic         table_grant
);

    localparam logic [1:0] OWNER_NONE       = 2'd0;
    localparam logic [1:0] OWNER_RSQRT      = 2'd1;
    localparam logic [1:0] OWNER_RECIPROCAL = 2'd2;
    localparam logic [1:0] OWNER_ADVANCE    = 2'd3;

    logic [63:0] product;

    // -----------------------------------------------------------------------
    // Clients
    // -----------------------------------------------------------------------

    logic        rsqrt_issue;
    logic [32:0] rsqrt_operand_a;
    logic [32:0] rsqrt_operand_b;
    logic        rsqrt_finish;
    logic        rsqrt_finish_zero;
    logic [17:0] rsqrt_finish_bias;

    logic        reciprocal_request;
    logic        reciprocal_grant;
    logic [1:0]  reciprocal_index;
    logic [32:0] reciprocal_operand_a;
    logic [32:0] reciprocal_operand_b;
    logic        reciprocal_product;
    logic        reciprocal_finish_zero;
    logic [17:0] reciprocal_finish_bias;
    logic        reciprocal_result_valid;

    logic        advance_request;
    logic        advance_grant;
    logic [1:0]  advance_index;
    logic [32:0] advance_operand_a;
    logic [32:0] advance_operand_b;
    logic        advance_product;

    logic [3:0][1:0] stage_owner;
    logic [3:0][1:0] stage_index;
    logic [15:0]     result;

    vpu_scalar_rsqrt u_rsqrt (
        .clk                (clk),
        .rst                (rst),
        .request_valid      (rsqrt_valid),
        .request_ready      (rsqrt_ready),
        .request_sum        (rsqrt_sum),
        .request_max        (rsqrt_max),
        .request_inv_length (rsqrt_inv_length),
        .request_epsilon    (rsqrt_epsilon),
        .product            (product),
        .issue              (rsqrt_issue),
        .operand_a          (rsqrt_operand_a),
        .operand_b          (rsqrt_operand_b),
        .finish             (rsqrt_finish),
        .finish_zero        (rsqrt_finish_zero),
        .finish_bias        (rsqrt_finish_bias)
    );

    vpu_scalar_reciprocal u_reciprocal (
        .clk                   (clk),
        .rst                   (rst),
        .start_valid           (final_valid),
        .start_ready           (final_ready),
        .start_entry           (final_entry),
        .start_count_minus_one (final_count_minus_one),
        .done                  (final_done),
        .stats_req             (stats_req),
        .stats_addr            (stats_addr),
        .stats_grant           (stats_grant),
        .stats_read_data       (stats_read_data),
        .record_valid          (record_valid),
        .record_ready          (record_ready),
        .record_data           (record_data),
        .issue_request         (reciprocal_request),
        .issue_grant           (reciprocal_grant),
        .issue_index           (reciprocal_index),
        .operand_a             (reciprocal_operand_a),
        .operand_b             (reciprocal_operand_b),
        .product_valid         (reciprocal_product),
        .product_index         (stage_index[3]),
        .product               (product),
        .finish_zero           (reciprocal_finish_zero),
        .finish_bias           (reciprocal_finish_bias),
        .result_valid          (reciprocal_result_valid),
        .result                (result)
    );

    vpu_scalar_advance u_advance (
        .clk              (clk),
        .rst              (rst),
        .start_valid      (advance_valid),
        .start_ready      (advance_ready),
        .start_slot       (advance_slot),
        .done             (advance_done),
        .state_req        (state_req),
        .state_write      (state_write),
        .state_addr       (state_addr),
        .state_write_data (state_write_data),
        .state_grant      (state_grant),
        .state_read_data  (state_read_data),
        .table_req        (table_req),
        .table_addr       (table_addr),
        .table_write_data (table_write_data),
        .table_grant      (table_grant),
        .issue_request    (advance_request),
        .issue_grant      (advance_grant),
        .issue_index      (advance_index),
        .operand_a        (advance_operand_a),
        .operand_b        (advance_operand_b),
        .product_valid    (advance_product),
        .product_index    (stage_index[3]),
        .product          (product)
    );

    // -----------------------------------------------------------------------
    // Issue priority
    // -----------------------------------------------------------------------

    logic [1:0]  issue_owner;
    logic [1:0]  issue_index;
    logic [32:0] multiplicand;
    logic [32:0] multiplier;

    assign reciprocal_grant = reciprocal_request & ~rsqrt_issue;
    assign advance_grant    = advance_request & ~rsqrt_issue & ~reciprocal_request;

    always_comb begin
        issue_owner  = OWNER_NONE;
        issue_index  = advance_index;
        multiplicand = advance_operand_a;
        multiplier   = advance_operand_b;
        if (rsqrt_issue) begin
            issue_owner  = OWNER_RSQRT;
            multiplicand = rsqrt_operand_a;
            multiplier   = rsqrt_operand_b;
        end else if (reciprocal_request) begin
            issue_owner  = OWNER_RECIPROCAL;
            issue_index  = reciprocal_index;
            multiplicand = reciprocal_operand_a;
            multiplier   = reciprocal_operand_b;
        end else if (advance_request) begin
            issue_owner  = OWNER_ADVANCE;
        end
    end

    // -----------------------------------------------------------------------
    // Multiplier and owner tags
    // -----------------------------------------------------------------------

    vpu_scalar_multiplier u_multiplier (
        .clk          (clk),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .product      (product)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_owner <= '0;
        end else begin
            stage_owner <= {stage_owner[2:0], issue_owner};
        end
        stage_index <= {stage_index[2:0], issue_index};
    end

    assign reciprocal_product = stage_owner[3] == OWNER_RECIPROCAL;
    assign advance_product    = stage_owner[3] == OWNER_ADVANCE;

    // -----------------------------------------------------------------------
    // Rounding to BF16: normalize
    // -----------------------------------------------------------------------

    logic        reciprocal_finish;
    logic        finish_start;
    logic        finish_zero;
    logic [17:0] finish_bias;
    logic [31:0] finish_normalized;
    logic [4:0]  finish_leading_zeros;

    assign reciprocal_finish = reciprocal_product & (stage_index[3] == 2'd3);
    assign finish_start      = rsqrt_finish | reciprocal_finish;
    assign finish_zero       = rsqrt_finish ? rsqrt_finish_zero : reciprocal_finish_zero;
    assign finish_bias       = rsqrt_finish ? rsqrt_finish_bias : reciprocal_finish_bias;

    vpu_scalar_normalize #(
        .WIDTH       (32),
        .COUNT_WIDTH (5)
    ) u_finish_normalize (
        .value         (product[62:31]),
        .normalized    (finish_normalized),
        .leading_zeros (finish_leading_zeros),
        .zero          ()
    );

    logic        round_valid;
    logic        round_reciprocal;
    logic        round_saturate;
    logic [31:0] round_mantissa;
    logic [17:0] round_bias;
    logic [4:0]  round_shift;

    always_ff @(posedge clk) begin
        if (rst) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= finish_start;
        end
        round_reciprocal <= reciprocal_finish;
        round_saturate   <= finish_zero;
        round_mantissa   <= finish_normalized;
        round_bias       <= finish_bias;
        round_shift      <= finish_leading_zeros;
    end

    // -----------------------------------------------------------------------
    // Rounding to BF16: round and pack
    // -----------------------------------------------------------------------

    logic        round_up;
    logic [8:0]  rounded;
    logic [17:0] exponent;
    logic [15:0] packed_result;

    assign round_up = round_mantissa[23] & ((round_mantissa[22:0] != '0) | round_mantissa[24]);
    assign rounded  = {1'b0, round_mantissa[31:24]} + 9'(round_up);
    assign exponent = round_bias - 18'(round_shift) + 18'(rounded[8]);

    always_comb begin
        if (round_saturate || (!exponent[17] && exponent >= 18'd255)) begin
            packed_result = 16'h7F7F;
        end else if (exponent[17] || exponent == 18'd0) begin
            packed_result = 16'h0000;
        end else begin
            packed_result = {1'b0, exponent[7:0], rounded[8] ? 7'd0 : rounded[6:0]};
        end
    end

    logic scale_pulse;

    always_ff @(posedge clk) begin
        if (rst) begin
            scale_pulse             <= 1'b0;
            reciprocal_result_valid <= 1'b0;
        end else begin
            scale_pulse             <= round_valid & ~round_reciprocal;
            reciprocal_result_valid <= round_valid & round_reciprocal;
        end
        result <= packed_result;
    end

    assign scale_valid = scale_pulse;
    assign scale       = result;

endmodule
