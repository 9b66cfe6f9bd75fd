// ---------------------------------------------------------------------------
// vpu_scalar_advance.sv    ROPE_ADVANCE recurrence and table fill
// ---------------------------------------------------------------------------

module vpu_scalar_advance (
    input  logic         clk,
    input  logic         rst,

    input  logic         start_valid,
    output logic         start_ready,
    input  logic [3:0]   start_slot,
    output logic         done,

    output logic         state_req,
    output logic         state_write,
    output logic [6:0]   state_addr,
    output logic [63:0]  state_write_data,
    input  logic         state_grant,
    input  logic [63:0]  state_read_data,

    output logic         table_req,
    output logic [7:0]   table_addr,
    output logic [127:0] table_write_data,
    input  logic         table_grant,

    output logic         issue_request,
    input  logic         issue_grant,
    output logic [1:0]   issue_index,
    output logic [32:0]  operand_a,
    output logic [32:0]  operand_b,
    input  logic         product_valid,
    input  logic [1:0]   product_index,
    input  logic [63:0]  product
);

    logic       active;
    logic [3:0] slot;

    // -----------------------------------------------------------------------
    // State and step reads
    // -----------------------------------------------------------------------

    logic [6:0]  fetch_frequency;
    logic        fetch_step;
    logic        fetch_claimed;
    logic        fetch_full;
    logic [31:0] fetch_cos;
    logic [31:0] fetch_sin;
    logic [31:0] fetch_step_cos;
    logic [31:0] fetch_step_sin;
    logic [1:0]  read_pipe;
    logic [1:0]  read_pipe_step;
    logic        transfer;
    logic        read_wanted;
    logic        read_granted;

    logic        issue_valid;
    logic        last_issue;

    // A frequency's reads may start while the previous one moves to the
    // issue buffer, since its data lands two cycles after the grant. The
    // request leaves out the multiplier grant to keep that grant off the
    // path to the memory arbiter.
    assign last_issue   = issue_grant & (issue_index == 2'd3);
    assign transfer     = fetch_full & (~issue_valid | last_issue);
    assign read_wanted  = active & ~fetch_frequency[6] & (fetch_step | ~fetch_claimed | (fetch_full & ~issue_valid));

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pipe     <= '0;
            fetch_claimed <= 1'b0;
            fetch_full    <= 1'b0;
        end else begin
            read_pipe <= {read_pipe[0], read_granted};
            if (read_granted && !fetch_step) begin
                fetch_claimed <= 1'b1;
            end else if (transfer) begin
                fetch_claimed <= 1'b0;
            end
            if (read_pipe[1] && read_pipe_step[1]) begin
                fetch_full <= 1'b1;
            end else if (transfer) begin
                fetch_full <= 1'b0;
            end
        end
        read_pipe_step <= {read_pipe_step[0], fetch_step};
    end

    always_ff @(posedge clk) begin
        if (start_valid && start_ready) begin
            fetch_frequency <= '0;
            fetch_step      <= 1'b0;
        end else if (read_granted) begin
            fetch_frequency <= fetch_frequency + 7'(fetch_step);
            fetch_step      <= ~fetch_step;
        end
        if (read_pipe[1] && !read_pipe_step[1]) begin
            fetch_cos <= state_read_data[31:0];
            fetch_sin <= state_read_data[63:32];
        end
        if (read_pipe[1] && read_pipe_step[1]) begin
            fetch_step_cos <= state_read_data[31:0];
            fetch_step_sin <= state_read_data[63:32];
        end
    end

    // -----------------------------------------------------------------------
    // Multiplier issue, four products per frequency
    // -----------------------------------------------------------------------

    logic [31:0] issue_cos;
    logic [31:0] issue_sin;
    logic [31:0] issue_step_cos;
    logic [31:0] issue_step_sin;
    logic [1:0]  reserved;
    logic        pop;

    // A frequency reserves its result queue entry with its first product
    assign issue_request = issue_valid & ((issue_index != 2'd0) | (reserved != 2'd2));
    assign operand_a     = issue_index[0] ^ issue_index[1] ? {issue_sin[31], issue_sin} : {issue_cos[31], issue_cos};
    assign operand_b     = issue_index[0] ? {issue_step_sin[31], issue_step_sin} : {issue_step_cos[31], issue_step_cos};

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            reserved    <= '0;
        end else begin
            if (transfer) begin
                issue_valid <= 1'b1;
            end else if (last_issue) begin
                issue_valid <= 1'b0;
            end
            reserved <= reserved + 2'(issue_grant & (issue_index == 2'd0)) - 2'(pop);
        end
        if (transfer) begin
            issue_index <= 2'd0;
        end else if (issue_grant) begin
            issue_index <= issue_index + 2'd1;
        end
        if (transfer) begin
            issue_cos      <= fetch_cos;
            issue_sin      <= fetch_sin;
            issue_step_cos <= fetch_step_cos;
            issue_step_sin <= fetch_step_sin;
        end
    end

    // -----------------------------------------------------------------------
    // Sums of products
    // -----------------------------------------------------------------------

    // Bits 61:30 of each sum are the new value, so 62 bits of each product
    // are enough. The second product of each pair is subtracted for the
    // cosine and added for the sine. The low 30 bits are added first and
    // only their carry is kept, and the high half is added in the next cycle.
    logic [61:0] held_product;
    logic        subtract;
    logic [61:0] addend;
    logic [30:0] low_sum;
    logic        sum_valid;
    logic        sum_sine;
    logic        sum_carry;
    logic [31:0] sum_first;
    logic [31:0] sum_second;
    logic [31:0] pair_sum;
    logic [31:0] new_cos;
    logic        push;

    assign subtract = ~product_index[1];
    assign addend   = product[61:0] ^ {62{subtract}};
    assign low_sum  = {1'b0, held_product[29:0]} + {1'b0, addend[29:0]} + 31'(subtract);

    always_ff @(posedge clk) begin
        if (product_valid && !product_index[0]) begin
            held_product <= product[61:0];
        end
        sum_sine   <= product_index[1];
        sum_carry  <= low_sum[30];
        sum_first  <= held_product[61:30];
        sum_second <= addend[61:30];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= product_valid & product_index[0];
        end
    end

    assign pair_sum = sum_first + sum_second + 32'(sum_carry);
    assign push     = sum_valid & sum_sine;

    always_ff @(posedge clk) begin
        if (sum_valid && !sum_sine) begin
            new_cos <= pair_sum;
        end
    end

    // Two-entry queue whose oldest entry always sits in the head registers
    logic [31:0] head_cos;
    logic [31:0] head_sin;
    logic [31:0] tail_cos;
    logic [31:0] tail_sin;
    logic [1:0]  result_count;
    logic        push_head;

    assign push_head = (result_count == 2'd0) | ((result_count == 2'd1) & pop);

    always_ff @(posedge clk) begin
        if (push && push_head) begin
            head_cos <= new_cos;
            head_sin <= pair_sum;
        end else if (pop) begin
            head_cos <= tail_cos;
            head_sin <= tail_sin;
        end
        if (push && !push_head) begin
            tail_cos <= new_cos;
            tail_sin <= pair_sum;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            result_count <= '0;
        end else begin
            result_count <= result_count + 2'(push) - 2'(pop);
        end
    end

    // -----------------------------------------------------------------------
    // State port, write-back first
    // -----------------------------------------------------------------------

    logic       convert_valid;
    logic       convert_moving;
    logic       table_pending;
    logic       write_wanted;
    logic       choose_write;
    logic       choose_read;
    logic       wait_write;
    logic       wait_read;
    logic [6:0] write_frequency;

    // A request that is not granted keeps its kind, so its fields hold
    assign convert_moving = convert_valid & ~table_pending;
    assign write_wanted   = (result_count != 2'd0) & (~convert_valid | convert_moving);
    assign choose_write   = wait_write | (~wait_read & write_wanted);
    assign choose_read    = ~choose_write & read_wanted;

    assign state_req        = choose_write | choose_read;
    assign state_write      = choose_write;
    assign state_addr       = choose_write ? {write_frequency[5:0], 1'b0} : {fetch_frequency[5:0], fetch_step};
    assign state_write_data = {head_sin, head_cos};
    assign pop              = choose_write & state_grant;
    assign read_granted     = choose_read & state_grant;

    always_ff @(posedge clk) begin
        if (rst) begin
            wait_write <= 1'b0;
            wait_read  <= 1'b0;
        end else begin
            wait_write <= choose_write & ~state_grant;
            wait_read  <= choose_read & ~state_grant;
        end
    end

    // -----------------------------------------------------------------------
    // BF16 conversion
    // -----------------------------------------------------------------------

    logic [31:0] convert_cos;
    logic [31:0] convert_sin;
    logic        convert_cos_negative;
    logic        convert_sin_negative;
    logic [5:0]  convert_frequency;
    always_ff @(posedge clk) begin
        if (rst) begin
            convert_valid <= 1'b0;
        end else if (pop) begin
            convert_valid <= 1'b1;
        end else if (convert_moving) begin
            convert_valid <= 1'b0;
        end
        if (start_valid && start_ready) begin
            write_frequency <= '0;
        end else if (pop) begin
            write_frequency <= write_frequency + 7'd1;
        end
        if (pop) begin
            convert_cos          <= head_cos[31] ? -head_cos : head_cos;
            convert_sin          <= head_sin[31] ? -head_sin : head_sin;
            convert_cos_negative <= head_cos[31];
            convert_sin_negative <= head_sin[31];
            convert_frequency    <= write_frequency[5:0];
        end
    end

    logic [31:0] cos_normalized;
    logic [4:0]  cos_leading_zeros;
    logic        cos_zero;
    logic [31:0] sin_normalized;
    logic [4:0]  sin_leading_zeros;
    logic        sin_zero;

    vpu_scalar_normalize #(
        .WIDTH       (32),
        .COUNT_WIDTH (5)
    ) u_cos_normalize (
        .value         (convert_cos),
        .normalized    (cos_normalized),
        .leading_zeros (cos_leading_zeros),
        .zero          (cos_zero)
    );

    vpu_scalar_normalize #(
        .WIDTH       (32),
        .COUNT_WIDTH (5)
    ) u_sin_normalize (
        .value         (convert_sin),
        .normalized    (sin_normalized),
        .leading_zeros (sin_leading_zeros),
        .zero          (sin_zero)
    );

    logic [15:0] cos_bf16;
    logic [15:0] sin_bf16;

    assign cos_bf16 = to_bf16(convert_cos_negative, cos_zero, cos_normalized, cos_leading_zeros);
    assign sin_bf16 = to_bf16(convert_sin_negative, sin_zero, sin_normalized, sin_leading_zeros);

    // -----------------------------------------------------------------------
    // Table word assembly and write
    // -----------------------------------------------------------------------

    logic [3:0][31:0] table_word;
    logic [3:0]       table_index;

    always_ff @(posedge clk) begin
        if (convert_moving) begin
            table_word[convert_frequency[1:0]] <= {sin_bf16, cos_bf16};
        end
        if (convert_moving && convert_frequency[1:0] == 2'd3) begin
            table_index <= convert_frequency[5:2];
        end
    end

    assign table_req        = table_pending;
    assign table_addr       = {slot, table_index};
    assign table_write_data = table_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            table_pending <= 1'b0;
        end else if (convert_moving && convert_frequency[1:0] == 2'd3) begin
            table_pending <= 1'b1;
        end else if (table_grant) begin
            table_pending <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------

    logic finished;

    assign start_ready = ~rst & ~active;
    assign finished    = table_pending & table_grant & (table_index == 4'd15);

    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            done   <= 1'b0;
        end else begin
            done <= finished;
            if (start_valid && start_ready) begin
                active <= 1'b1;
            end else if (finished) begin
                active <= 1'b0;
            end
        end
        if (start_valid && start_ready) begin
            slot <= start_slot;
        end
    end

    // -----------------------------------------------------------------------
    // Q1.30 to BF16, round to nearest even
    // -----------------------------------------------------------------------

    function automatic logic [15:0] to_bf16(input logic negative, input logic zero, input logic [31:0] normalized, input logic [4:0] leading_zeros);
        logic       round_up;
        logic [8:0] rounded;
        logic [7:0] exponent;
        round_up = normalized[23] & ((normalized[22:0] != '0) | normalized[24]);
        rounded  = {1'b0, normalized[31:24]} + 9'(round_up);
        exponent = 8'd128 - 8'(leading_zeros) + 8'(rounded[8]);
        if (zero) begin
            return 16'h0000;
        end
        return {negative, exponent, rounded[8] ? 7'd0 : rounded[6:0]};
    endfunction

endmodule
