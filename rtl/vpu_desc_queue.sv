// ---------------------------------------------------------------------------
// vpu_desc_queue.sv    Four-entry descriptor queue and decoder
// ---------------------------------------------------------------------------

module vpu_desc_queue (
    input  logic        clk,
    input  logic        rst,

    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic [63:0] desc_data,

    output logic        head_valid,
    output logic [63:0] head_data,
    output logic [6:0]  head_kind,
    input  logic        head_pop,

    output logic        queued_gain_user,
    output logic        busy
);

    localparam int DEPTH = 4;

    // Kind bits, one hot
    localparam int KIND_RMSNORM   = 0;
    localparam int KIND_LOAD_GAIN = 1;
    localparam int KIND_ROPE      = 2;
    localparam int KIND_SOFTMAX   = 3;
    localparam int KIND_ADVANCE   = 4;
    localparam int KIND_FINAL     = 5;
    localparam int KIND_BAD       = 6;

    // -----------------------------------------------------------------------
    // Decoder
    // -----------------------------------------------------------------------

    logic [3:0]  opcode;
    logic [12:0] length;
    logic [8:0]  final_end;
    logic        length_zero;
    logic        length_over_row;
    logic        length_over_head;
    logic        row_bad;
    logic        head_bad;
    logic        softmax_bad;
    logic        final_bad;
    logic [6:0]  kind;

    assign opcode = desc_data[3:0];
    assign length = desc_data[16:4];
    assign final_end = {1'b0, desc_data[31:24]} + {5'd0, desc_data[35:32]};

    assign length_zero = (length == 13'd0);
    assign length_over_row = (length > 13'd4096);
    assign length_over_head = (length > 13'd128);

    assign row_bad = length_zero | length_over_row | (length[2:0] != 3'd0);
    assign head_bad = length_zero | length_over_head | length[0];
    assign softmax_bad = length_zero | length_over_row;
    assign final_bad = final_end[8];

    always_comb begin
        kind = 7'd0;
        case (opcode)
            4'd1: begin
                kind[KIND_RMSNORM] = ~row_bad;
                kind[KIND_BAD] = row_bad;
            end
            4'd2: begin
                kind[KIND_LOAD_GAIN] = ~row_bad;
                kind[KIND_BAD] = row_bad;
            end
            4'd3: begin
                kind[KIND_ROPE] = ~head_bad;
                kind[KIND_BAD] = head_bad;
            end
            4'd4: begin
                kind[KIND_SOFTMAX] = ~softmax_bad;
                kind[KIND_BAD] = softmax_bad;
            end
            4'd5: kind[KIND_ADVANCE] = 1'b1;
            4'd6: begin
                kind[KIND_FINAL] = ~final_bad;
                kind[KIND_BAD] = final_bad;
            end
            default: kind[KIND_BAD] = 1'b1;
        endcase
    end

    // -----------------------------------------------------------------------
    // Queue, head in entry 0
    // -----------------------------------------------------------------------

    logic [63:0] entry_data [DEPTH];
    logic [6:0]  entry_kind [DEPTH];
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic        push;
    logic        pop;
    logic [2:0]  write_position;

    assign push = desc_valid & desc_ready;
    assign pop = head_pop & head_valid;
    assign count_next = count + {2'd0, push} - {2'd0, pop};
    assign write_position = count - {2'd0, pop};

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= 3'd0;
            desc_ready <= 1'b0;
        end else begin
            count <= count_next;
            desc_ready <= (count_next < 3'(DEPTH));
        end
    end

    // The free entry loads whenever desc_ready is high, so the late
    // desc_valid only moves the count.
    always_ff @(posedge clk) begin
        for (int position = 0; position < DEPTH - 1; position++) begin
            if (desc_ready & (write_position == 3'(position))) begin
                entry_data[position] <= desc_data;
                entry_kind[position] <= kind;
            end else if (pop) begin
                entry_data[position] <= entry_data[position + 1];
                entry_kind[position] <= entry_kind[position + 1];
            end
        end
        if (desc_ready & (write_position == 3'(DEPTH - 1))) begin
            entry_data[DEPTH - 1] <= desc_data;
            entry_kind[DEPTH - 1] <= kind;
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_data = entry_data[0];
    assign head_kind = entry_kind[0];
    assign busy = head_valid;

    // An RMSNORM or LOAD_GAIN still queued blocks host writes to the gain store
    always_comb begin
        queued_gain_user = 1'b0;
        for (int position = 0; position < DEPTH; position++) begin
            if (3'(position) < count)
                queued_gain_user = queued_gain_user | entry_kind[position][KIND_RMSNORM] | entry_kind[position][KIND_LOAD_GAIN];
        end
    end

endmodule
