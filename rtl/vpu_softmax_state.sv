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
    output logic [2:0]  admit_index,
    output logic [5:0]  loaded,
    output logic        empty,

    input  logic        end_reserve,
    output logic        end_room,

    input  logic [2:0]  max_load_index,
    output logic [15:0] max_load_value,
    input  logic        sum_load,
    input  logic [2:0]  sum_load_index,
    output logic [31:0] sum_load_value,
    output logic [15:0] sum_load_max,

    input  logic        finish,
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

    // A one-beat split holds its entry for twelve cycles from admission to
    // write-back, and a continued split holds its slot for about eleven
    // cycles from admission to the sum load, at one every two cycles.
    localparam int ENTRIES    = 13;
    localparam int SLOTS      = 6;
    localparam int RESULTS    = 8;
    localparam int END_BUDGET = 6;

    localparam logic [3:0] TYPE_RESCALE = 4'd1;
    localparam logic [3:0] TYPE_END     = 4'd2;

    // -----------------------------------------------------------------------
    // Entries between admission and write-back
    // -----------------------------------------------------------------------

    logic [ENTRIES-1:0] entry_valid;
    logic [7:0]         entry_number [ENTRIES];
    logic [3:0]         entry_head;
    logic [3:0]         entry_tail;
    logic               entry_match;
    logic               slot_room;
    logic               read_pending;
    logic               write_done;

    assign empty = (entry_valid == '0);

    always_comb begin
        entry_match = 1'b0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            entry_match = entry_match | (entry_valid[entry] & (entry_number[entry] == query_entry));
        end
    end

    // A continued split also needs a free slot, and one statistics read is
    // outstanding at a time.
    assign admit_allowed = ~entry_valid[entry_tail] & ~entry_match & (admit_new | (slot_room & ~read_pending));

    assign write_done = write_req & write_grant;

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
            entry_head <= 4'd0;
            entry_tail <= 4'd0;
        end else begin
            if (admit) begin
                entry_valid[entry_tail] <= 1'b1;
                entry_tail <= (entry_tail == 4'(ENTRIES - 1)) ? 4'd0 : entry_tail + 4'd1;
            end
            if (write_done) begin
                entry_valid[entry_head] <= 1'b0;
                entry_head <= (entry_head == 4'(ENTRIES - 1)) ? 4'd0 : entry_head + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (admit)
            entry_number[entry_tail] <= query_entry;
    end

    // -----------------------------------------------------------------------
    // END record budget
    // -----------------------------------------------------------------------

    // The budget is taken with the last beat rather than at admission. Six
    // END records and the ten RESCALE records of the data out credits then
    // fill the sixteen places of the scalar out buffer at most.
    logic [2:0] pending_end;

    assign end_room = (pending_end < 3'(END_BUDGET));

    always_ff @(posedge clk) begin
        if (rst)
            pending_end <= 3'd0;
        else
            pending_end <= pending_end + 3'(end_reserve) - 3'(end_accepted);
    end

    // -----------------------------------------------------------------------
    // Statistics read for a continued split
    // -----------------------------------------------------------------------

    logic [2:0] slot_head;
    logic [2:0] slot_tail;
    logic [2:0] slot_count;
    logic [2:0] read_index;
    logic       read_granted;
    logic [1:0] read_arriving;
    logic [2:0] arriving_index [2];

    assign slot_room = (slot_count != 3'(SLOTS));
    assign admit_index = slot_tail;

    // Slots are taken at admission and given back at the sum load, both in
    // descriptor order.
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_head <= 3'd0;
            slot_tail <= 3'd0;
            slot_count <= 3'd0;
        end else begin
            if (admit & ~admit_new)
                slot_tail <= (slot_tail == 3'(SLOTS - 1)) ? 3'd0 : slot_tail + 3'd1;
            if (sum_load)
                slot_head <= (slot_head == 3'(SLOTS - 1)) ? 3'd0 : slot_head + 3'd1;
            slot_count <= slot_count + 3'(admit & ~admit_new) - 3'(sum_load);
        end
    end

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
        if (admit & ~admit_new) begin
            read_index <= slot_tail;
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
            if (admit & ~admit_new)
                loaded[slot_tail] <= 1'b0;
            if (read_arriving[1])
                loaded[arriving_index[1]] <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Stored statistics
    // -----------------------------------------------------------------------

    // A slot holds the stored statistics until its first group has loaded
    // them into the sum loop.
    logic [31:0] slot_sum [SLOTS];
    logic [15:0] slot_max [SLOTS];

    always_ff @(posedge clk) begin
        if (read_arriving[1]) begin
            slot_sum[arriving_index[1]] <= read_data[31:0];
            slot_max[arriving_index[1]] <= read_data[47:32];
        end
    end

    assign max_load_value = slot_max[max_load_index];
    assign sum_load_value = slot_sum[sum_load_index];
    assign sum_load_max = slot_max[sum_load_index];

    // -----------------------------------------------------------------------
    // Write-back, oldest first
    // -----------------------------------------------------------------------

    // Final statistics queue in finish order, which is the order of the
    // entries. A statistics read for a continued split goes ahead of the
    // write-backs while two places are free, because a run of continued
    // splits needs the port in every cycle and would otherwise wait for the
    // write-backs of the splits before it. A finish never waits, and the
    // host is let into the store only when no finish is due within its
    // four-cycle merge, so the queue never overflows.
    logic [31:0]                 result_sum [RESULTS];
    logic [15:0]                 result_max [RESULTS];
    logic [$clog2(RESULTS)-1:0]  result_head;
    logic [$clog2(RESULTS)-1:0]  result_tail;
    logic [$clog2(RESULTS):0]    result_count;
    logic                        result_pending;
    logic                        read_first;

    always_ff @(posedge clk) begin
        if (rst) begin
            result_head <= '0;
            result_tail <= '0;
            result_count <= '0;
        end else begin
            if (finish)
                result_tail <= result_tail + 1'b1;
            if (write_done)
                result_head <= result_head + 1'b1;
            result_count <= result_count + ($clog2(RESULTS)+1)'(finish) - ($clog2(RESULTS)+1)'(write_done);
        end
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            result_sum[result_tail] <= finish_sum;
            result_max[result_tail] <= finish_max;
        end
    end

    assign result_pending = (result_count != '0);
    assign read_first = read_pending & (result_count <= ($clog2(RESULTS)+1)'(RESULTS - 2));

    // Bits 63:48 are written as zero, the same as the first write of a split
    assign write_req = result_pending & ~read_first;
    assign write_addr = entry_number[entry_head];
    assign write_data = {16'd0, result_max[result_head], result_sum[result_head]};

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
