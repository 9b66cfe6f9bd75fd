// ---------------------------------------------------------------------------
// vpu_scalar_reciprocal.sv    SOFTMAX_FINAL shifts and reciprocal
// ---------------------------------------------------------------------------

module vpu_scalar_reciprocal (
    input  logic        clk,
    input  logic        rst,

    input  logic        start_valid,
    output logic        start_ready,
    input  logic [7:0]  start_entry,
    input  logic [3:0]  start_count_minus_one,
    output logic        done,

    output logic        stats_req,
    output logic [7:0]  stats_addr,
    input  logic        stats_grant,
    input  logic [63:0] stats_read_data,

    output logic        record_valid,
    input  logic        record_ready,
    output logic [31:0] record_data,

    output logic        issue_request,
    input  logic        issue_grant,
    output logic [1:0]  issue_index,
    output logic [32:0] operand_a,
    output logic [32:0] operand_b,
    input  logic        product_valid,
    input  logic [1:0]  product_index,
    input  logic [63:0] product,

    output logic        finish_zero,
    output logic [17:0] finish_bias,
    input  logic        result_valid,
    input  logic [15:0] result
);

    localparam logic [2:0] STATE_IDLE      = 3'd0;
    localparam logic [2:0] STATE_MAXIMUM   = 3'd1;
    localparam logic [2:0] STATE_SUM       = 3'd2;
    localparam logic [2:0] STATE_NORMALIZE = 3'd3;
    localparam logic [2:0] STATE_NEWTON    = 3'd4;

    localparam logic [3:0] RECORD_SHIFT = 4'd3;
    localparam logic [3:0] RECORD_RECIP = 4'd4;

    logic [2:0] state;
    logic [7:0] base;
    logic [3:0] last;
    logic [4:0] read_count;
    logic       last_read;
    logic       reads_done;

    // -----------------------------------------------------------------------
    // Seed table
    // -----------------------------------------------------------------------

    // round(2^15 / ((j + 0.5) / 32)) = round(2^21 / (2j + 1)), never a tie
    function automatic longint reciprocal_seed(input longint index);
        return ((longint'(1) << 22) / (2 * index + 1) + 1) / 2;
    endfunction

    logic [14:0] seed_table [32:63];

    for (genvar index = 32; index < 64; index++) begin : seeds
        localparam logic [14:0] SEED = 15'(reciprocal_seed(index));
        assign seed_table[index] = SEED;
    end

    // -----------------------------------------------------------------------
    // Statistics reads, two passes over the entries
    // -----------------------------------------------------------------------

    logic [1:0] read_pipe;
    logic [1:0] read_pipe_sum;
    logic       entry_valid;
    logic       entry_in_sum;
    logic [3:0] shift_count;
    logic       credit;

    assign last_read  = read_count == {1'b0, last};
    assign reads_done = read_count == {1'b0, last} + 5'd1;
    assign credit     = (shift_count + 4'(read_pipe[0]) + 4'(read_pipe[1]) + 4'(entry_valid)) < 4'd8;

    always_comb begin
        stats_req = 1'b0;
        if (state == STATE_MAXIMUM) begin
            stats_req = 1'b1;
        end
        if (state == STATE_SUM) begin
            stats_req = ~reads_done & credit;
        end
    end

    assign stats_addr = base + 8'(read_count);

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pipe <= '0;
        end else begin
            read_pipe <= {read_pipe[0], stats_req & stats_grant};
        end
        read_pipe_sum <= {read_pipe_sum[0], state == STATE_SUM};
    end

    // The read data comes from the far side of the block, so it is
    // registered before any use
    logic [15:0] entry_maximum;
    logic [31:0] entry_sum;

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= read_pipe[1];
        end
        entry_in_sum  <= read_pipe_sum[1];
        entry_maximum <= stats_read_data[47:32];
        entry_sum     <= stats_read_data[31:0];
    end

    // -----------------------------------------------------------------------
    // Global maximum
    // -----------------------------------------------------------------------

    logic [15:0] maximum;
    logic        maximum_seen;

    always_ff @(posedge clk) begin
        if (state == STATE_IDLE) begin
            maximum_seen <= 1'b0;
        end
        if (entry_valid && !entry_in_sum) begin
            maximum_seen <= 1'b1;
            if (!maximum_seen || $signed(entry_maximum) > $signed(maximum)) begin
                maximum <= entry_maximum;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Aligned sum and shift queue
    // -----------------------------------------------------------------------

    logic [16:0] difference;
    logic        align_valid;
    logic [15:0] align_shift;
    logic [31:0] align_sum;
    logic        term_valid;
    logic [31:0] term;
    logic [35:0] total;
    logic        push;

    assign difference = {maximum[15], maximum} - {entry_maximum[15], entry_maximum};
    assign push       = entry_valid & entry_in_sum;

    always_ff @(posedge clk) begin
        if (rst) begin
            align_valid <= 1'b0;
            term_valid  <= 1'b0;
        end else begin
            align_valid <= push;
            term_valid  <= align_valid;
        end
        align_shift <= difference[15:0];
        align_sum   <= entry_sum;
        term        <= shift_right(align_sum, align_shift);
    end

    always_ff @(posedge clk) begin
        if (state == STATE_IDLE) begin
            total <= '0;
        end
        if (term_valid) begin
            total <= total + 36'(term);
        end
    end

    logic [7:0][15:0] shift_queue;
    logic [2:0]       queue_write;
    logic [2:0]       queue_read;
    logic [4:0]       shifts_sent;
    logic             pop;

    always_ff @(posedge clk) begin
        if (push) begin
            shift_queue[queue_write] <= difference[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_write <= '0;
            queue_read  <= '0;
            shift_count <= '0;
        end else begin
            queue_write <= queue_write + 3'(push);
            queue_read  <= queue_read + 3'(pop);
            shift_count <= shift_count + 4'(push) - 4'(pop);
        end
    end

    // -----------------------------------------------------------------------
    // Normalization of the total
    // -----------------------------------------------------------------------

    logic [63:0] total_normalized;
    logic [5:0]  total_leading_zeros;
    logic        total_zero;

    vpu_scalar_normalize #(
        .WIDTH       (64),
        .COUNT_WIDTH (6)
    ) u_total_normalize (
        .value         ({total, 28'd0}),
        .normalized    (total_normalized),
        .leading_zeros (total_leading_zeros),
        .zero          (total_zero)
    );

    logic [31:0] divisor;
    logic [31:0] estimate;
    logic [32:0] correction;
    logic        divisor_zero;
    logic [17:0] bias;
    logic        issue_pending;
    logic [31:0] seed;

    // 143 - q with q = 35 - leading zeros
    always_ff @(posedge clk) begin
        if (state == STATE_NORMALIZE) begin
            divisor      <= total_normalized[63:32];
            divisor_zero <= total_zero;
            bias         <= 18'd108 + 18'(total_leading_zeros);
        end
    end

    // -----------------------------------------------------------------------
    // Newton steps
    // -----------------------------------------------------------------------

    assign seed = {1'b0, seed_table[{1'b1, divisor[30:26]}], 16'd0};

    assign issue_request = issue_pending;
    assign operand_a     = issue_index[0] ? {1'b0, estimate} : {1'b0, divisor};

    always_comb begin
        if (issue_index == 2'd0) begin
            operand_b = {1'b0, seed};
        end else if (issue_index[0]) begin
            operand_b = correction;
        end else begin
            operand_b = {1'b0, estimate};
        end
    end

    always_ff @(posedge clk) begin
        if (issue_grant && issue_index == 2'd0) begin
            estimate <= seed;
        end
        if (product_valid && !product_index[0]) begin
            correction <= 33'h1_0000_0000 - product[63:31];
        end
        if (product_valid && product_index == 2'd1) begin
            estimate <= product[62:31];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_pending <= 1'b0;
        end else if (state == STATE_NORMALIZE) begin
            issue_pending <= 1'b1;
        end else if (issue_grant) begin
            issue_pending <= 1'b0;
        end else if (product_valid && product_index != 2'd3) begin
            issue_pending <= 1'b1;
        end
        if (state == STATE_NORMALIZE) begin
            issue_index <= 2'd0;
        end else if (product_valid) begin
            issue_index <= product_index + 2'd1;
        end
    end

    assign finish_zero = divisor_zero;
    assign finish_bias = bias;

    // -----------------------------------------------------------------------
    // Records
    // -----------------------------------------------------------------------

    logic        reciprocal_ready;
    logic [15:0] reciprocal;
    logic        shifts_done;
    logic        recip_sent;

    assign shifts_done  = shifts_sent == {1'b0, last} + 5'd1;
    assign record_valid = (shift_count != 4'd0) | (shifts_done & reciprocal_ready);
    assign pop          = record_ready & (shift_count != 4'd0);
    assign recip_sent   = record_ready & record_valid & (shift_count == 4'd0);

    always_comb begin
        if (shift_count != 4'd0) begin
            record_data = {RECORD_SHIFT, 7'd0, shifts_sent, shift_queue[queue_read]};
        end else begin
            record_data = {RECORD_RECIP, 7'd0, {1'b0, last} + 5'd1, reciprocal};
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_IDLE) begin
            shifts_sent <= '0;
        end else if (pop) begin
            shifts_sent <= shifts_sent + 5'd1;
        end
        if (result_valid) begin
            reciprocal <= result;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            reciprocal_ready <= 1'b0;
        end else if (result_valid) begin
            reciprocal_ready <= 1'b1;
        end else if (recip_sent) begin
            reciprocal_ready <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------

    assign start_ready = ~rst & (state == STATE_IDLE);

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            done  <= 1'b0;
        end else begin
            done <= recip_sent;
            case (state)
                STATE_IDLE: begin
                    if (start_valid) begin
                        state <= STATE_MAXIMUM;
                    end
                end
                STATE_MAXIMUM: begin
                    if (stats_grant && last_read) begin
                        state <= STATE_SUM;
                    end
                end
                STATE_SUM: begin
                    if (reads_done && read_pipe == 2'd0 && !entry_valid && !align_valid && !term_valid) begin
                        state <= STATE_NORMALIZE;
                    end
                end
                STATE_NORMALIZE: begin
                    state <= STATE_NEWTON;
                end
                default: begin
                    if (recip_sent) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_IDLE) begin
            base <= start_entry;
            last <= start_count_minus_one;
        end
        if (state == STATE_IDLE || (state == STATE_MAXIMUM && stats_grant && last_read)) begin
            read_count <= 5'd0;
        end else if (stats_req && stats_grant) begin
            read_count <= read_count + 5'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Truncating right shift, 32 or more gives zero
    // -----------------------------------------------------------------------

    function automatic logic [31:0] shift_right(input logic [31:0] value, input logic [15:0] amount);
        if (amount[15:5] != '0) begin
            return '0;
        end
        return value >> amount[4:0];
    endfunction

endmodule
