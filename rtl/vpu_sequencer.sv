// ---------------------------------------------------------------------------
// vpu_sequencer.sv    Dispatch, row store, lane control and arbitration
// ---------------------------------------------------------------------------

module vpu_sequencer (
    input  logic         clk,
    input  logic         rst,

    // Descriptor queue head
    input  logic         head_valid,
    input  logic [63:0]  head_data,
    input  logic [6:0]   head_kind,
    output logic         head_pop,
    output logic         bad_descriptor,

    // Data in
    output logic         admit,
    output logic [9:0]   admit_beats,
    input  logic         beat_valid,
    input  logic [127:0] beat_data,
    output logic         beat_take,

    // Data out
    input  logic         credit_available,
    output logic         credit_take,
    output logic         push_valid,
    output logic         push_rescale,

    // Lanes
    output logic         lane_enable,
    output logic         mode_rmsnorm,
    output logic         mode_rope,
    output logic         mode_softmax,
    output logic [7:0]   lane_result_keep,
    output logic [15:0]  lane_scale,
    output logic [127:0] row_word,
    output logic [127:0] gain_word,

    // Slot registers
    output logic [3:0]   slot_lookup_slot,
    output logic [3:0]   slot_lookup_word,
    input  logic         slot_hit,
    output logic         slot_fill,
    output logic         slot_invalidate_all,
    output logic         slot_invalidate_slot,
    output logic [3:0]   slot_invalidate_number,
    output logic         slot_write,
    output logic [3:0]   slot_word,
    output logic         slot_from_table,

    // Reduction tree and accumulator
    output logic [7:0]   tree_key_valid,
    output logic         tree_align,
    output logic [7:0]   tree_value_valid,
    input  logic [15:0]  group_max,
    output logic         max_valid,
    output logic         max_first,
    output logic         max_load,
    output logic [2:0]   max_load_index,
    input  logic [15:0]  max_running,
    input  logic         max_raised,
    output logic         sum_valid,
    output logic         sum_first,
    output logic         sum_load,
    output logic [2:0]   sum_load_index,
    output logic [15:0]  sum_group_max,
    input  logic [31:0]  sum_value,
    input  logic [15:0]  sum_max,

    // Softmax statistics
    output logic [7:0]   softmax_query_entry,
    input  logic         softmax_admit_allowed,
    output logic         softmax_admit,
    output logic         softmax_admit_new,
    input  logic [2:0]   softmax_admit_index,
    input  logic [5:0]   softmax_loaded,
    input  logic         softmax_empty,
    output logic         softmax_end_reserve,
    input  logic         softmax_end_room,
    output logic         softmax_finish,
    output logic         group_valid,
    output logic         group_first,
    output logic         group_last,
    output logic         group_raised,
    input  logic         softmax_read_req,
    input  logic [7:0]   softmax_read_addr,
    output logic         softmax_read_grant,
    input  logic         softmax_write_req,
    input  logic [7:0]   softmax_write_addr,
    input  logic [63:0]  softmax_write_data,
    output logic         softmax_write_grant,

    // Scalar unit
    output logic         rsqrt_valid,
    input  logic         rsqrt_ready,
    output logic [31:0]  rsqrt_sum,
    output logic [15:0]  rsqrt_max,
    output logic [31:0]  rsqrt_inv_length,
    input  logic         scale_valid,
    input  logic [15:0]  scale,
    output logic         final_valid,
    input  logic         final_ready,
    output logic [7:0]   final_entry,
    output logic [3:0]   final_count_minus_one,
    input  logic         final_done,
    output logic         advance_valid,
    input  logic         advance_ready,
    output logic [3:0]   advance_slot,
    input  logic         advance_done,
    input  logic         unit_stats_req,
    input  logic [7:0]   unit_stats_addr,
    output logic         unit_stats_grant,
    input  logic         unit_state_req,
    input  logic         unit_state_write,
    input  logic [6:0]   unit_state_addr,
    input  logic [63:0]  unit_state_write_data,
    output logic         unit_state_grant,
    input  logic         unit_table_req,
    input  logic [7:0]   unit_table_addr,
    input  logic [127:0] unit_table_write_data,
    output logic         unit_table_grant,

    // Host memory port
    input  logic         host_req,
    input  logic [3:0]   host_req_store,
    input  logic [1:0]   host_select,
    input  logic         host_write,
    input  logic [8:0]   host_addr,
    input  logic [127:0] host_write_data,
    input  logic         host_lock,
    output logic         host_grant,
    output logic [127:0] host_read_data,

    // Row store macros
    output logic [3:0]   row_enable,
    output logic [3:0]   row_write,
    output logic [31:0]  row_address,
    output logic [127:0] row_write_data,
    input  logic [511:0] row_read_data,

    // Gain store macros
    output logic [1:0]   gain_enable,
    output logic [1:0]   gain_write,
    output logic [15:0]  gain_address,
    output logic [127:0] gain_write_data,
    input  logic [255:0] gain_read_data,

    // Cos/sin table
    output logic         table_enable,
    output logic         table_write,
    output logic [7:0]   table_address,
    output logic [127:0] table_write_data,
    input  logic [127:0] table_read_data,

    // Recurrence store
    output logic         state_enable,
    output logic         state_write,
    output logic [6:0]   state_address,
    output logic [63:0]  state_write_data,
    input  logic [63:0]  state_read_data,

    // Statistics store
    output logic         stats_enable,
    output logic         stats_write,
    output logic [7:0]   stats_address,
    output logic [63:0]  stats_write_data,
    input  logic [63:0]  stats_read_data,

    output logic         gain_user,
    output logic         busy
);

    // Kind bits of the descriptor queue, one hot
    localparam int KIND_RMSNORM   = 0;
    localparam int KIND_LOAD_GAIN = 1;
    localparam int KIND_ROPE      = 2;
    localparam int KIND_SOFTMAX   = 3;
    localparam int KIND_ADVANCE   = 4;
    localparam int KIND_FINAL     = 5;
    localparam int KIND_BAD       = 6;

    // Streamed kinds as codes
    localparam logic [1:0] STREAM_RMSNORM   = 2'd0;
    localparam logic [1:0] STREAM_LOAD_GAIN = 2'd1;
    localparam logic [1:0] STREAM_ROPE      = 2'd2;
    localparam logic [1:0] STREAM_SOFTMAX   = 2'd3;

    localparam int ADMITTED = 3;
    localparam int ROWS     = 16;
    localparam int REDUCING = 4;

    // -----------------------------------------------------------------------
    // Head fields
    // -----------------------------------------------------------------------

    logic [12:0] head_length;
    logic [9:0]  head_beats;
    logic [8:0]  head_last_index;
    logic [7:0]  head_mask;
    logic [3:0]  head_slot;
    logic [7:0]  head_entry;
    logic        head_new;
    logic [31:0] head_inv_length;
    logic        head_streamed;
    logic [1:0]  head_stream;

    assign head_length = head_data[16:4];
    assign head_beats = head_length[12:3] + {9'd0, head_length[2:0] != 3'd0};
    assign head_last_index = head_beats[8:0] - 9'd1;
    assign head_mask = (head_length[2:0] == 3'd0) ? 8'hFF : ((8'd1 << head_length[2:0]) - 8'd1);
    assign head_slot = head_data[23:20];
    assign head_entry = head_data[31:24];
    assign head_new = head_data[32];
    assign head_inv_length = head_data[63:32];

    assign head_streamed = head_kind[KIND_RMSNORM] | head_kind[KIND_LOAD_GAIN] | head_kind[KIND_ROPE] | head_kind[KIND_SOFTMAX];

    always_comb begin
        if (head_kind[KIND_LOAD_GAIN])
            head_stream = STREAM_LOAD_GAIN;
        else if (head_kind[KIND_ROPE])
            head_stream = STREAM_ROPE;
        else if (head_kind[KIND_SOFTMAX])
            head_stream = STREAM_SOFTMAX;
        else
            head_stream = STREAM_RMSNORM;
    end

    // -----------------------------------------------------------------------
    // Admitted streamed descriptors, current one in entry 0
    // -----------------------------------------------------------------------

    logic [1:0]  admitted_kind [ADMITTED];
    logic [8:0]  admitted_last_index [ADMITTED];
    logic [7:0]  admitted_mask [ADMITTED];
    logic [3:0]  admitted_slot [ADMITTED];
    logic        admitted_new [ADMITTED];
    logic [2:0]  admitted_index [ADMITTED];
    logic [31:0] admitted_inv_length [ADMITTED];
    logic [1:0]  admitted_count;
    logic [1:0]  admitted_position;

    logic        current_valid;
    logic        current_rmsnorm;
    logic        current_load_gain;
    logic        current_rope;
    logic        current_softmax;
    logic [8:0]  beat_index;
    logic        current_first;
    logic        current_last;
    logic        current_done;

    assign current_valid = (admitted_count != 2'd0);
    assign current_rmsnorm = current_valid & (admitted_kind[0] == STREAM_RMSNORM);
    assign current_load_gain = current_valid & (admitted_kind[0] == STREAM_LOAD_GAIN);
    assign current_rope = current_valid & (admitted_kind[0] == STREAM_ROPE);
    assign current_softmax = current_valid & (admitted_kind[0] == STREAM_SOFTMAX);
    assign current_first = (beat_index == 9'd0);
    assign current_last = (beat_index == admitted_last_index[0]);
    assign current_done = beat_take & current_last;

    assign admitted_position = admitted_count - {1'b0, current_done};

    always_ff @(posedge clk) begin
        if (rst)
            admitted_count <= 2'd0;
        else
            admitted_count <= admitted_count + {1'b0, admit} - {1'b0, current_done};
    end

    always_ff @(posedge clk) begin
        for (int position = 0; position < ADMITTED - 1; position++) begin
            if (admit & (admitted_position == 2'(position))) begin
                admitted_kind[position] <= head_stream;
                admitted_last_index[position] <= head_last_index;
                admitted_mask[position] <= head_mask;
                admitted_slot[position] <= head_slot;
                admitted_new[position] <= head_new;
                admitted_index[position] <= softmax_admit_index;
                admitted_inv_length[position] <= head_inv_length;
            end else if (current_done) begin
                admitted_kind[position] <= admitted_kind[position + 1];
                admitted_last_index[position] <= admitted_last_index[position + 1];
                admitted_mask[position] <= admitted_mask[position + 1];
                admitted_slot[position] <= admitted_slot[position + 1];
                admitted_new[position] <= admitted_new[position + 1];
                admitted_index[position] <= admitted_index[position + 1];
                admitted_inv_length[position] <= admitted_inv_length[position + 1];
            end
        end
        if (admit & (admitted_position == 2'(ADMITTED - 1))) begin
            admitted_kind[ADMITTED - 1] <= head_stream;
            admitted_last_index[ADMITTED - 1] <= head_last_index;
            admitted_mask[ADMITTED - 1] <= head_mask;
            admitted_slot[ADMITTED - 1] <= head_slot;
            admitted_new[ADMITTED - 1] <= head_new;
            admitted_index[ADMITTED - 1] <= softmax_admit_index;
            admitted_inv_length[ADMITTED - 1] <= head_inv_length;
        end
    end

    always_ff @(posedge clk) begin
        if (rst | current_done)
            beat_index <= 9'd0;
        else if (beat_take)
            beat_index <= beat_index + 9'd1;
    end

    // -----------------------------------------------------------------------
    // Pass 2 reader and control pipeline state
    // -----------------------------------------------------------------------

    logic        reader_active;
    logic [9:0]  reader_word;
    logic [8:0]  reader_index;
    logic [8:0]  reader_last_index;
    logic [15:0] reader_scale;
    logic        reader_last;

    // Stage n holds the beat taken or issued n cycles earlier
    logic [5:1]  stage_row_valid;
    logic [3:1]  stage_row_first;
    logic [5:1]  stage_row_last;
    logic [8:1]  stage_softmax_valid;
    logic [7:1]  stage_softmax_first;
    logic [8:1]  stage_softmax_last;
    logic [7:1]  stage_softmax_new;
    logic [2:0]  stage_softmax_index [1:7];
    logic [7:0]  stage_softmax_mask [1:6];
    logic [6:4]  stage_softmax_raised;
    logic        stage_softmax_finish;
    logic [8:1]  stage_rope_valid;
    logic [7:0]  stage_rope_mask [1:8];
    logic [2:1]  stage_rope_table;
    logic [3:0]  stage_rope_word [1:2];
    logic [7:1]  stage_pass2_valid;
    logic [1:0]  stage_pass2_bank [1:2];
    logic        stage_pass2_macro [1:2];
    logic [15:0] stage_pass2_scale [1:2];
    logic [15:0] group_max_delayed;
    logic [15:0] maximum_delayed [4:7];

    // -----------------------------------------------------------------------
    // Admission
    // -----------------------------------------------------------------------

    logic       last_kind_valid;
    logic [1:0] last_kind;
    logic       pipeline_busy;
    logic       rows_idle;
    logic       store_valid;
    logic       drained;
    logic       kind_allowed;
    logic       advance_running;
    logic [3:0] advance_running_slot;
    logic       final_running;
    logic       rope_allowed;
    logic       softmax_allowed;
    logic       rope_on_head_slot;
    logic       host_stats_wait;

    // A change of kind waits for the lanes, tree, accumulator and row store
    // to empty. A run of one kind is admitted up to three descriptors ahead,
    // so data in never waits at a descriptor boundary.
    assign drained = ~current_valid & ~pipeline_busy & rows_idle & ~store_valid;
    assign kind_allowed = (last_kind_valid & (head_stream == last_kind)) ? (admitted_count < 2'(ADMITTED)) : drained;
    assign rope_allowed = ~(advance_running & (advance_running_slot == head_slot));
    assign softmax_allowed = softmax_admit_allowed & ~final_running & ~host_stats_wait;

    assign admit = head_valid & head_streamed & kind_allowed
                 & (~head_kind[KIND_ROPE] | rope_allowed)
                 & (~head_kind[KIND_SOFTMAX] | softmax_allowed);
    assign admit_beats = head_beats;

    assign softmax_query_entry = head_entry;
    assign softmax_admit = admit & head_kind[KIND_SOFTMAX];
    assign softmax_admit_new = head_new;

    always_ff @(posedge clk) begin
        if (rst) begin
            last_kind_valid <= 1'b0;
            last_kind <= STREAM_RMSNORM;
            mode_rmsnorm <= 1'b0;
            mode_rope <= 1'b0;
            mode_softmax <= 1'b0;
        end else if (admit) begin
            last_kind_valid <= 1'b1;
            last_kind <= head_stream;
            mode_rmsnorm <= head_kind[KIND_RMSNORM];
            mode_rope <= head_kind[KIND_ROPE];
            mode_softmax <= head_kind[KIND_SOFTMAX];
        end
    end

    // -----------------------------------------------------------------------
    // Scalar descriptors
    // -----------------------------------------------------------------------

    // An advance waits while an admitted ROPE on its slot still has beats to
    // take, and only one advance runs at a time.
    always_comb begin
        rope_on_head_slot = 1'b0;
        for (int position = 0; position < ADMITTED; position++) begin
            if (2'(position) < admitted_count)
                rope_on_head_slot = rope_on_head_slot | ((admitted_kind[position] == STREAM_ROPE) & (admitted_slot[position] == head_slot));
        end
    end

    assign advance_valid = head_valid & head_kind[KIND_ADVANCE] & ~advance_running & ~rope_on_head_slot;
    assign advance_slot = head_slot;

    // A SOFTMAX_FINAL waits for every earlier SOFTMAX to write back
    assign final_valid = head_valid & head_kind[KIND_FINAL] & softmax_empty & ~final_running;
    assign final_entry = head_entry;
    assign final_count_minus_one = head_data[35:32];

    assign bad_descriptor = head_valid & head_kind[KIND_BAD];

    assign head_pop = admit | (advance_valid & advance_ready) | (final_valid & final_ready) | bad_descriptor;

    always_ff @(posedge clk) begin
        if (rst) begin
            advance_running <= 1'b0;
            final_running <= 1'b0;
        end else begin
            if (advance_valid & advance_ready)
                advance_running <= 1'b1;
            else if (advance_done)
                advance_running <= 1'b0;
            if (final_valid & final_ready)
                final_running <= 1'b1;
            else if (final_done)
                final_running <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (advance_valid & advance_ready)
            advance_running_slot <= head_slot;
    end

    // Slot registers holding the advanced slot are stale from its start
    assign slot_invalidate_slot = advance_valid & advance_ready;
    assign slot_invalidate_number = head_slot;

    // -----------------------------------------------------------------------
    // Host priority
    // -----------------------------------------------------------------------

    // The host takes a memory in the cycle it asks and keeps it through a
    // merge, and the operations wait.
    logic host_gain;
    logic host_table;
    logic host_state;
    logic host_stats;
    logic host_stats_merge;
    logic gain_taken;
    logic table_taken;
    logic state_taken;
    logic stats_taken;

    // The statistics store is the exception. Final statistics cannot be held
    // back, so a host access waits while a write-back is requested or a
    // finish falls within the four cycles of a merge. The write of a merge
    // never waits.
    logic softmax_finish_due;

    assign softmax_finish_due = stage_softmax_finish | ((stage_softmax_valid[8:6] & stage_softmax_last[8:6]) != 3'd0);
    assign host_stats_wait = host_req & (host_select == 2'd3) & (softmax_write_req | softmax_finish_due) & ~host_stats_merge;

    assign host_grant = host_req & ~host_stats_wait;
    assign host_gain = host_req & (host_select == 2'd0);
    assign host_table = host_req & (host_select == 2'd1);
    assign host_state = host_req & (host_select == 2'd2);
    assign host_stats = host_grant & (host_select == 2'd3);
    assign gain_taken = (host_req | host_lock) & (host_select == 2'd0);
    assign table_taken = (host_req | host_lock) & (host_select == 2'd1);
    assign state_taken = (host_req | host_lock) & (host_select == 2'd2);
    assign stats_taken = host_stats | host_stats_merge;

    // Merge on the statistics store, from its read grant to its write grant
    always_ff @(posedge clk) begin
        if (rst)
            host_stats_merge <= 1'b0;
        else
            host_stats_merge <= host_lock & (host_stats_merge | host_stats) & ~(host_stats & host_write);
    end

    // -----------------------------------------------------------------------
    // Beat take
    // -----------------------------------------------------------------------

    logic       ring_space;
    logic       row_queue_room;
    logic       store_free;
    logic       reader_issue;
    logic [1:0] reader_bank;
    logic       store_row;
    logic [1:0] store_bank;
    logic       store_drain;
    logic       rmsnorm_ready;
    logic       load_gain_ready;
    logic       rope_ready;
    logic       softmax_ready;
    logic       take_rmsnorm;
    logic       take_load_gain;
    logic       take_rope;
    logic       take_softmax;
    logic       rope_table_read;

    assign store_drain = store_valid & (store_row ? ~(reader_issue & (reader_bank == store_bank)) : ~gain_taken);
    assign store_free = ~store_valid | store_drain;

    assign rmsnorm_ready = ring_space & store_free & (~current_last | row_queue_room);
    assign load_gain_ready = store_free;
    assign rope_ready = credit_available & (slot_hit | ~table_taken);

    // A continued split loads the stored statistics into both loops in an
    // idle cycle, so its first beat never follows a SOFTMAX beat directly.
    // The last beat also takes the budget of its END record.
    assign softmax_ready = credit_available & (~current_first | admitted_new[0] | (softmax_loaded[admitted_index[0]] & ~stage_softmax_valid[1]))
                         & (~current_last | softmax_end_room);

    assign take_rmsnorm = beat_valid & current_rmsnorm & rmsnorm_ready;
    assign take_load_gain = beat_valid & current_load_gain & load_gain_ready;
    assign take_rope = beat_valid & current_rope & rope_ready;
    assign take_softmax = beat_valid & current_softmax & softmax_ready;
    assign beat_take = take_rmsnorm | take_load_gain | take_rope | take_softmax;
    assign softmax_end_reserve = take_softmax & current_last;

    assign slot_lookup_slot = admitted_slot[0];
    assign slot_lookup_word = beat_index[3:0];
    assign rope_table_read = take_rope & ~slot_hit;
    assign slot_fill = rope_table_read;

    // -----------------------------------------------------------------------
    // Row store writer
    // -----------------------------------------------------------------------

    logic [9:0]   write_pointer;
    logic [10:0]  ring_used;
    logic [7:0]   store_address;
    logic [127:0] store_data;

    // A word is written only after pass 2 has read the word that it
    // replaces, so the ring count includes the word in the store register.
    assign ring_space = ~ring_used[10];

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 10'd0;
            ring_used <= 11'd0;
        end else begin
            if (take_rmsnorm)
                write_pointer <= write_pointer + 10'd1;
            ring_used <= ring_used + {10'd0, take_rmsnorm} - {10'd0, reader_issue};
        end
    end

    // One word waits here when pass 2 reads the same macro, or the host
    // holds the gain store.
    always_ff @(posedge clk) begin
        if (rst)
            store_valid <= 1'b0;
        else if (take_rmsnorm | take_load_gain)
            store_valid <= 1'b1;
        else if (store_drain)
            store_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (take_rmsnorm) begin
            store_row <= 1'b1;
            store_bank <= write_pointer[1:0];
            store_address <= write_pointer[9:2];
        end else if (take_load_gain) begin
            store_row <= 1'b0;
            store_bank <= {1'b0, beat_index[0]};
            store_address <= beat_index[8:1];
        end
    end

    // Each 32-bit group of the store word is loaded under its own copy of
    // the host request, so that no single enable net reaches all 128 bits.
    // store_load[group] equals take_rmsnorm | take_load_gain.
    logic       store_accept;
    logic [3:0] store_gain_taken;
    logic [3:0] store_reader_issue;
    logic [3:0] store_load;

    assign store_accept = beat_valid & ((current_rmsnorm & ring_space & (~current_last | row_queue_room)) | current_load_gain);

    for (genvar group = 0; group < 4; group++) begin : g_store_group
        assign store_gain_taken[group] = (host_req_store[group] | host_lock) & (host_select == 2'd0);
        assign store_reader_issue[group] = reader_active & credit_available & ~store_gain_taken[group];
        assign store_load[group] = store_accept & (~store_valid | (store_row ? ~(store_reader_issue[group] & (reader_bank == store_bank)) : ~store_gain_taken[group]));

        always_ff @(posedge clk) begin
            if (store_load[group])
                store_data[32 * group +: 32] <= beat_data[32 * group +: 32];
        end
    end

    // -----------------------------------------------------------------------
    // Row queue
    // -----------------------------------------------------------------------

    // Rows wait here from their last input beat to the start of pass 2. A
    // 4,096-element row starts pass 2 only after its whole input, so sixteen
    // entries let sixteen 128-element rows finish pass 1 behind it unstalled.
    logic [8:0]  queue_last_index [ROWS];
    logic [15:0] queue_scale [ROWS];
    logic [4:0]  queue_head;
    logic [4:0]  queue_alloc;
    logic [4:0]  queue_scaled;
    logic        queue_alloc_now;
    logic        reader_load;

    // The newest rows keep their sums here until the scalar unit takes them
    logic [31:0] reduce_inv_length [REDUCING];
    logic [31:0] reduce_sum [REDUCING];
    logic [15:0] reduce_max [REDUCING];
    logic [2:0]  reduce_alloc;
    logic [2:0]  reduce_done;
    logic [2:0]  reduce_request;
    logic        reduce_done_now;
    logic        reduce_request_now;

    assign row_queue_room = ((queue_alloc - queue_head) != 5'(ROWS)) & ((reduce_alloc - reduce_request) != 3'(REDUCING));
    assign queue_alloc_now = take_rmsnorm & current_last;
    assign reduce_done_now = stage_row_valid[5] & stage_row_last[5];
    assign reduce_request_now = rsqrt_valid & rsqrt_ready;
    assign rows_idle = (queue_alloc == queue_head) & ~reader_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head <= 5'd0;
            queue_alloc <= 5'd0;
            queue_scaled <= 5'd0;
            reduce_alloc <= 3'd0;
            reduce_done <= 3'd0;
            reduce_request <= 3'd0;
        end else begin
            if (queue_alloc_now) begin
                queue_alloc <= queue_alloc + 5'd1;
                reduce_alloc <= reduce_alloc + 3'd1;
            end
            if (scale_valid)
                queue_scaled <= queue_scaled + 5'd1;
            if (reader_load)
                queue_head <= queue_head + 5'd1;
            if (reduce_done_now)
                reduce_done <= reduce_done + 3'd1;
            if (reduce_request_now)
                reduce_request <= reduce_request + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_alloc_now) begin
            queue_last_index[queue_alloc[3:0]] <= admitted_last_index[0];
        end
        if (scale_valid)
            queue_scale[queue_scaled[3:0]] <= scale;
    end

    always_ff @(posedge clk) begin
        if (queue_alloc_now)
            reduce_inv_length[reduce_alloc[1:0]] <= admitted_inv_length[0];
        if (reduce_done_now) begin
            reduce_sum[reduce_done[1:0]] <= sum_value;
            reduce_max[reduce_done[1:0]] <= sum_max;
        end
    end

    assign rsqrt_valid = (reduce_request != reduce_done);
    assign rsqrt_sum = reduce_sum[reduce_request[1:0]];
    assign rsqrt_max = reduce_max[reduce_request[1:0]];
    assign rsqrt_inv_length = reduce_inv_length[reduce_request[1:0]];

    // -----------------------------------------------------------------------
    // Pass 2 reader
    // -----------------------------------------------------------------------

    assign reader_issue = reader_active & credit_available & ~gain_taken;
    assign reader_bank = reader_word[1:0];
    assign reader_last = (reader_index == reader_last_index);
    assign reader_load = (~reader_active | (reader_issue & reader_last)) & (queue_head != queue_scaled);

    always_ff @(posedge clk) begin
        if (rst)
            reader_active <= 1'b0;
        else if (reader_load)
            reader_active <= 1'b1;
        else if (reader_issue & reader_last)
            reader_active <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (reader_load) begin
            reader_index <= 9'd0;
            reader_last_index <= queue_last_index[queue_head[3:0]];
            reader_scale <= queue_scale[queue_head[3:0]];
        end else if (reader_issue) begin
            reader_index <= reader_index + 9'd1;
        end
    end

    // Rows lie back to back in the ring and pass 2 takes them in order, so
    // the read pointer runs on from one row into the next.
    always_ff @(posedge clk) begin
        if (rst)
            reader_word <= 10'd0;
        else if (reader_issue)
            reader_word <= reader_word + 10'd1;
    end

    assign credit_take = reader_issue | take_rope | take_softmax;

    // -----------------------------------------------------------------------
    // Control pipeline
    // -----------------------------------------------------------------------

    // RMSNORM pass 1 reaches the sum loop at stage 4, SOFTMAX the maximum
    // loop at stage 2 and the sum loop at stage 8. Results leave the lanes at
    // stage 6 (SOFTMAX), 7 (pass 2) and 8 (ROPE).
    logic [7:0] take_mask;

    assign take_mask = current_last ? admitted_mask[0] : 8'hFF;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_row_valid <= '0;
            stage_softmax_valid <= '0;
            stage_rope_valid <= '0;
            stage_pass2_valid <= '0;
        end else begin
            stage_row_valid <= {stage_row_valid[4:1], take_rmsnorm};
            stage_softmax_valid <= {stage_softmax_valid[7:1], take_softmax};
            stage_rope_valid <= {stage_rope_valid[7:1], take_rope};
            stage_pass2_valid <= {stage_pass2_valid[6:1], reader_issue};
        end
    end

    // Stage 9 of a SOFTMAX is needed only for its last group
    always_ff @(posedge clk) begin
        if (rst)
            stage_softmax_finish <= 1'b0;
        else
            stage_softmax_finish <= stage_softmax_valid[8] & stage_softmax_last[8];
    end

    always_ff @(posedge clk) begin
        stage_row_first <= {stage_row_first[2:1], current_first};
        stage_row_last <= {stage_row_last[4:1], current_last};
        stage_softmax_first <= {stage_softmax_first[6:1], current_first};
        stage_softmax_last <= {stage_softmax_last[7:1], current_last};
        stage_softmax_new <= {stage_softmax_new[6:1], admitted_new[0]};
        stage_softmax_index[1] <= admitted_index[0];
        for (int stage = 2; stage <= 7; stage++)
            stage_softmax_index[stage] <= stage_softmax_index[stage - 1];
        stage_softmax_mask[1] <= take_mask;
        for (int stage = 2; stage <= 6; stage++)
            stage_softmax_mask[stage] <= stage_softmax_mask[stage - 1];
        stage_softmax_raised <= {stage_softmax_raised[5:4], stage_softmax_valid[3] & max_raised};
        stage_rope_mask[1] <= take_mask;
        for (int stage = 2; stage <= 8; stage++)
            stage_rope_mask[stage] <= stage_rope_mask[stage - 1];
        stage_rope_table <= {stage_rope_table[1], rope_table_read};
        stage_rope_word[1] <= beat_index[3:0];
        stage_rope_word[2] <= stage_rope_word[1];
        stage_pass2_bank[1] <= reader_bank;
        stage_pass2_bank[2] <= stage_pass2_bank[1];
        stage_pass2_macro[1] <= reader_index[0];
        stage_pass2_macro[2] <= stage_pass2_macro[1];
        stage_pass2_scale[1] <= reader_scale;
        stage_pass2_scale[2] <= stage_pass2_scale[1];
        group_max_delayed <= group_max;
        maximum_delayed[4] <= max_running;
        for (int stage = 5; stage <= 7; stage++)
            maximum_delayed[stage] <= maximum_delayed[stage - 1];
    end

    assign pipeline_busy = (stage_row_valid != '0) | (stage_softmax_valid != '0) | stage_softmax_finish
                         | (stage_rope_valid != '0) | (stage_pass2_valid != '0);

    // -----------------------------------------------------------------------
    // Lane, tree and accumulator control
    // -----------------------------------------------------------------------

    assign lane_enable = rst | (current_valid & ~current_load_gain) | reader_active | pipeline_busy;
    assign lane_scale = stage_pass2_scale[2];
    assign row_word = row_read_data[128 * stage_pass2_bank[2] +: 128];
    assign gain_word = gain_read_data[128 * stage_pass2_macro[2] +: 128];

    always_comb begin
        if (mode_softmax)
            lane_result_keep = stage_softmax_mask[6];
        else if (mode_rope)
            lane_result_keep = stage_rope_mask[8];
        else
            lane_result_keep = 8'hFF;
    end

    assign push_valid = stage_softmax_valid[6] | stage_pass2_valid[7] | stage_rope_valid[8];
    assign push_rescale = stage_softmax_valid[6] & stage_softmax_raised[6];

    assign slot_write = stage_rope_valid[2] & stage_rope_table[2];
    assign slot_word = stage_rope_word[2];
    assign slot_from_table = stage_rope_table[2];

    // RMSNORM beats always carry a full mask, so the key mask needs no select
    assign tree_key_valid = stage_softmax_mask[1];
    assign tree_align = mode_rmsnorm;
    assign tree_value_valid = mode_softmax ? stage_softmax_mask[6] : 8'hFF;

    // The loop controls come straight from flip-flops, so nothing is added
    // to the two one-cycle loops of the accumulator.
    assign max_valid = stage_softmax_valid[2];
    assign max_load_index = stage_softmax_index[1];
    assign sum_load_index = stage_softmax_index[7];

    always_ff @(posedge clk) begin
        if (rst) begin
            max_first <= 1'b0;
            max_load <= 1'b0;
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
            sum_load <= 1'b0;
        end else begin
            max_first <= stage_softmax_valid[1] & stage_softmax_first[1] & stage_softmax_new[1];
            max_load <= take_softmax & current_first & ~admitted_new[0];
            sum_valid <= stage_row_valid[3] | stage_softmax_valid[7];
            sum_first <= (stage_row_valid[3] & stage_row_first[3]) | (stage_softmax_valid[7] & stage_softmax_first[7] & stage_softmax_new[7]);
            sum_load <= stage_softmax_valid[6] & stage_softmax_first[6] & ~stage_softmax_new[6];
        end
    end

    always_ff @(posedge clk) begin
        sum_group_max <= stage_row_valid[3] ? group_max_delayed : maximum_delayed[7];
    end

    assign softmax_finish = stage_softmax_finish;

    assign group_valid = stage_softmax_valid[3];
    assign group_first = stage_softmax_first[3];
    assign group_last = stage_softmax_last[3];
    assign group_raised = max_raised;

    // -----------------------------------------------------------------------
    // Row store macros
    // -----------------------------------------------------------------------

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            row_enable[bank] = (reader_issue & (reader_bank == 2'(bank))) | (store_drain & store_row & (store_bank == 2'(bank)));
            row_write[bank] = ~(reader_issue & (reader_bank == 2'(bank)));
            row_address[8 * bank +: 8] = (reader_issue & (reader_bank == 2'(bank))) ? reader_word[9:2] : store_address;
        end
    end

    assign row_write_data = store_data;

    // -----------------------------------------------------------------------
    // Gain store macros
    // -----------------------------------------------------------------------

    logic [1:0] gain_host_access;
    logic [1:0] gain_reader_access;
    logic [1:0] gain_store_access;

    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            gain_host_access[macro] = host_gain & (host_addr[0] == 1'(macro));
            gain_reader_access[macro] = reader_issue & (reader_index[0] == 1'(macro));
            gain_store_access[macro] = store_drain & ~store_row & (store_bank[0] == 1'(macro));
            gain_enable[macro] = gain_host_access[macro] | gain_reader_access[macro] | gain_store_access[macro];
            gain_write[macro] = gain_host_access[macro] ? host_write : gain_store_access[macro];
            if (gain_host_access[macro])
                gain_address[8 * macro +: 8] = host_addr[8:1];
            else if (gain_reader_access[macro])
                gain_address[8 * macro +: 8] = reader_index[8:1];
            else
                gain_address[8 * macro +: 8] = store_address;
        end
    end

    assign gain_write_data = host_gain ? host_write_data : store_data;

    // -----------------------------------------------------------------------
    // Cos/sin table
    // -----------------------------------------------------------------------

    // The advance writes only in cycles in which no ROPE can read. The test
    // leaves out the beat take, to keep it off the scalar unit's paths.
    assign unit_table_grant = unit_table_req & ~table_taken & ~(current_rope & ~slot_hit);
    assign table_enable = host_table | rope_table_read | unit_table_grant;
    assign table_write = host_table ? host_write : unit_table_grant;
    assign slot_invalidate_all = host_table & host_write;

    always_comb begin
        if (host_table)
            table_address = host_addr[7:0];
        else if (rope_table_read)
            table_address = {admitted_slot[0], beat_index[3:0]};
        else
            table_address = unit_table_addr;
    end

    assign table_write_data = host_table ? host_write_data : unit_table_write_data;

    // -----------------------------------------------------------------------
    // Recurrence store
    // -----------------------------------------------------------------------

    assign unit_state_grant = unit_state_req & ~state_taken;
    assign state_enable = host_state | unit_state_grant;
    assign state_write = host_state ? host_write : unit_state_write;
    assign state_address = host_state ? host_addr[6:0] : unit_state_addr;
    assign state_write_data = host_state ? host_write_data[63:0] : unit_state_write_data;

    // -----------------------------------------------------------------------
    // Statistics store
    // -----------------------------------------------------------------------

    // Write-back first, so that an entry interlock clears soonest
    assign softmax_write_grant = softmax_write_req & ~stats_taken;
    assign softmax_read_grant = softmax_read_req & ~stats_taken & ~softmax_write_req;
    assign unit_stats_grant = unit_stats_req & ~stats_taken & ~softmax_write_req & ~softmax_read_req;
    assign stats_enable = host_stats | softmax_write_grant | softmax_read_grant | unit_stats_grant;
    assign stats_write = host_stats ? host_write : softmax_write_grant;
    assign stats_write_data = host_stats ? host_write_data[63:0] : softmax_write_data;

    always_comb begin
        if (host_stats)
            stats_address = host_addr[7:0];
        else if (softmax_write_req)
            stats_address = softmax_write_addr;
        else if (softmax_read_req)
            stats_address = softmax_read_addr;
        else
            stats_address = unit_stats_addr;
    end

    // -----------------------------------------------------------------------
    // Host read data
    // -----------------------------------------------------------------------

    logic [1:0] host_read_select [1:2];
    logic       host_read_macro [1:2];

    always_ff @(posedge clk) begin
        host_read_select[1] <= host_select;
        host_read_select[2] <= host_read_select[1];
        host_read_macro[1] <= host_addr[0];
        host_read_macro[2] <= host_read_macro[1];
    end

    always_comb begin
        case (host_read_select[2])
            2'd0:    host_read_data = gain_read_data[128 * host_read_macro[2] +: 128];
            2'd1:    host_read_data = table_read_data;
            2'd2:    host_read_data = {64'd0, state_read_data};
            default: host_read_data = {64'd0, stats_read_data};
        endcase
    end

    // -----------------------------------------------------------------------
    // Status
    // -----------------------------------------------------------------------

    logic admitted_gain_user;

    always_comb begin
        admitted_gain_user = 1'b0;
        for (int position = 0; position < ADMITTED; position++) begin
            if (2'(position) < admitted_count)
                admitted_gain_user = admitted_gain_user | (admitted_kind[position] == STREAM_RMSNORM) | (admitted_kind[position] == STREAM_LOAD_GAIN);
        end
    end

    assign gain_user = admitted_gain_user | ~rows_idle | (store_valid & ~store_row);
    assign busy = current_valid | pipeline_busy | ~rows_idle | store_valid | advance_running | final_running;

endmodule
