// ---------------------------------------------------------------------------
// vpu_softmax_state.sv    Softmax statistics, interlock and records
// ---------------------------------------------------------------------------

module vpu_softmax_state (
    input  logic        clk,
    input  logic        rst,

    input  logic [7:0]  query_entry,
    output logic        admit_allowed,
    input  logic        admit,
    input  logic        admit_new,
    output logic [1:0]  admit_index,
    output logic [3:0]  loaded,
    output logic        empty,

    input  logic [1:0]  max_load_index,
    output logic [15:0] max_load_value,
    input  logic [1:0]  sum_load_index,
    output logic [31:0] sum_load_value,
    output logic [15:0] sum_load_max,

    input  logic        finish,
    input  logic [1:0]  finish_index,
    input  logic [31:0] finish_sum,
    input  logic [15:0] finish_max,

    output logic        read_req,
    output logic [7:0]  read_addr,
    input  logic        read_grant,
    input  logic [63:0] read_data,
    output logic        write_req,
    output logic [7:0]  write_addr,
    output logic [63:0] write_data,
    input  logic        write_grant,

    input  logic        group_valid,
    input  logic        group_first,
    input  logic        group_last,
    input  logic        group_raised,
    input  logic [15:0] group_rise,
    input  logic [15:0] group_maximum,
    output logic        record_valid,
    output logic [31:0] record_data,
    input  logic        end_accepted,

    output logic        busy
);

    localparam int SLOTS = 4;

    localparam logic [3:0] TYPE_RESCALE = 4'd1;
    localparam logic [3:0] TYPE_END     = 4'd2;

    // -----------------------------------------------------------------------
    // Descriptors between admission and write-back
    // -----------------------------------------------------------------------

    logic [SLOTS-1:0] slot_valid;
    logic [SLOTS-1:0] slot_finished;
    logic [7:0]       slot_entry [SLOTS];
    logic [31:0]      slot_sum [SLOTS];
    logic [15:0]      slot_max [SLOTS];
    logic [1:0]       head;
    logic [1:0]       tail;
    logic [2:0]       pending_end;
    logic             entry_match;
    logic             read_pending;
    logic [1:0]       read_index;
    logic             write_done;

    assign admit_index = tail;
    assign empty = (slot_valid == '0);

    always_comb begin
        entry_match = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            entry_match = entry_match | (slot_valid[slot] & (slot_entry[slot] == query_entry));
        end
    end

    // One statistics read is outstanding at a time, and every admitted
    // descriptor keeps its END record budget until the record is taken.
    assign admit_allowed = ~slot_valid[tail] & ~entry_match & ~read_pending & (pending_end < 3'(SLOTS));

    assign write_done = write_req & write_grant;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_valid <= '0;
            head <= 2'd0;
            tail <= 2'd0;
        end else begin
            if (admit) begin
                slot_valid[tail] <= 1'b1;
                tail <= tail + 2'd1;
            end
            if (write_done) begin
                slot_valid[head] <= 1'b0;
                head <= head + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            pending_end <= 3'd0;
        else
            pending_end <= pending_end + 3'(admit) - 3'(end_accepted);
    end

    always_ff @(posedge clk) begin
        if (admit)
            slot_entry[tail] <= query_entry;
    end

    // -----------------------------------------------------------------------
    // Statistics read for a continued split
    // -----------------------------------------------------------------------

    logic       read_granted;
    logic [1:0] read_arriving;
    logic [1:0] arriving_index [2];

    assign read_req = read_pending;
    assign read_granted = read_pending & read_grant;

    always_ff @(posedge clk) begin
        if (rst)
            read_pending <= 1'b0;
        else if (admit & ~admit_new)
            read_pending <= 1'b1;
        else if (read_granted)
            read_pending <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (admit) begin
            read_index <= tail;
            read_addr <= query_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            read_arriving <= 2'd0;
        else
            read_arriving <= {read_arriving[0], read_granted};
    end

    always_ff @(posedge clk) begin
        arriving_index[0] <= read_index;
        arriving_index[1] <= arriving_index[0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            loaded <= '0;
        end else begin
            if (admit)
                loaded[tail] <= admit_new;
            if (read_arriving[1])
                loaded[arriving_index[1]] <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Running values
    // -----------------------------------------------------------------------

    // A slot holds the stored statistics until its first group has loaded
    // them, and the final ones from its last group until the write-back.
    always_ff @(posedge clk) begin
        if (read_arriving[1]) begin
            slot_sum[arriving_index[1]] <= read_data[31:0];
            slot_max[arriving_index[1]] <= read_data[47:32];
        end
        if (finish) begin
            slot_sum[finish_index] <= finish_sum;
            slot_max[finish_index] <= finish_max;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_finished <= '0;
        end else begin
            if (admit)
                slot_finished[tail] <= 1'b0;
            if (finish)
                slot_finished[finish_index] <= 1'b1;
        end
    end

    assign max_load_value = slot_max[max_load_index];
    assign sum_load_value = slot_sum[sum_load_index];
    assign sum_load_max = slot_max[sum_load_index];

    // -----------------------------------------------------------------------
    // Write-back, oldest first
    // -----------------------------------------------------------------------

    // Bits 63:48 are written as zero, the same as the first write of a split
    assign write_req = slot_valid[head] & slot_finished[head];
    assign write_addr = slot_entry[head];
    assign write_data = {16'd0, slot_max[head], slot_sum[head]};

    // -----------------------------------------------------------------------
    // RESCALE and END records
    // -----------------------------------------------------------------------

    logic [11:0] group_count;
    logic [11:0] group_index;
    logic        end_pending;
    logic [31:0] end_record;

    assign group_index = group_first ? 12'd0 : group_count;

    always_ff @(posedge clk) begin
        if (group_valid)
            group_count <= group_index + 12'd1;
    end

    // The END record goes out one cycle after the last group. The group
    // after it is either the first of a new split, which never raises, or
    // follows the idle cycle of a statistics load, so the two never meet.
    always_ff @(posedge clk) begin
        if (rst)
            end_pending <= 1'b0;
        else
            end_pending <= group_valid & group_last;
    end

    always_ff @(posedge clk) begin
        if (group_valid & group_last)
            end_record <= {TYPE_END, group_index + 12'd1, group_maximum};
    end

    assign record_valid = end_pending | (group_valid & group_raised);
    assign record_data = end_pending ? end_record : {TYPE_RESCALE, group_index, group_rise};

    assign busy = ~empty | (pending_end != 3'd0) | end_pending;

endmodule
