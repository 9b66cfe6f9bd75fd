// ---------------------------------------------------------------------------
// roraima_vpu.sv    Roraima-VPU vector unit, top level
// ---------------------------------------------------------------------------

module roraima_vpu (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         fabric_clk,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [127:0] in_data,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_data,
    output logic         scal_valid,
    input  logic         scal_ready,
    output logic [31:0]  scal_data,
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [63:0]  desc_data,
    input  logic         ahb_hresetn,
    input  logic         ahb_hsel,
    input  logic [15:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int LANES = 8;

    // Chains are stitched after placement
    assign scan_out = 16'd0;

    // -----------------------------------------------------------------------
    // Core reset
    // -----------------------------------------------------------------------

    logic core_reset_released;
    logic rst;

    vpu_sync u_core_reset_sync (
        .clk      (core_clk),
        .data_in  (core_rst_n),
        .data_out (core_reset_released)
    );

    assign rst = ~core_reset_released;

    // -----------------------------------------------------------------------
    // Interconnect
    // -----------------------------------------------------------------------

    // Descriptor queue
    logic         head_valid;
    logic [63:0]  head_data;
    logic [6:0]   head_kind;
    logic         head_pop;
    logic         queued_gain_user;
    logic         queue_busy;
    logic         bad_descriptor;

    // Data in
    logic         admit;
    logic [9:0]   admit_beats;
    logic         beat_valid;
    logic [127:0] beat_data;
    logic         beat_take;
    logic         in_busy;

    // Data out
    logic         credit_available;
    logic         credit_take;
    logic         push_valid;
    logic         push_rescale;
    logic         rescale_accepted;
    logic         end_accepted;
    logic         out_busy;
    logic         scalar_out_busy;

    // Lanes
    logic         lane_enable;
    logic         mode_rmsnorm;
    logic         mode_rope;
    logic         mode_softmax;
    logic [7:0]   lane_result_keep;
    logic [15:0]  lane_scale;
    logic [127:0] row_word;
    logic [127:0] gain_word;
    logic [127:0] cos_sin_word;
    logic [255:0] lane_cos_sin;
    logic [127:0] element_delayed;
    logic [127:0] partner_delayed;
    logic [127:0] tree_key;
    logic [159:0] tree_value;
    logic [127:0] tree_value_key;
    logic [127:0] lane_result;

    // Slot registers
    logic [3:0]   slot_lookup_slot;
    logic [3:0]   slot_lookup_word;
    logic         slot_hit;
    logic         slot_fill;
    logic         slot_invalidate_all;
    logic         slot_invalidate_slot;
    logic [3:0]   slot_invalidate_number;
    logic         slot_write;
    logic [3:0]   slot_word;
    logic         slot_from_table;

    // Reduction tree and accumulator
    logic [7:0]   tree_key_valid;
    logic         tree_align;
    logic [7:0]   tree_value_valid;
    logic [15:0]  group_max;
    logic [23:0]  group_sum;
    logic         max_valid;
    logic         max_first;
    logic         max_load;
    logic [2:0]   max_load_index;
    logic [15:0]  max_load_value;
    logic [15:0]  max_running;
    logic         max_raised;
    logic [15:0]  max_rise;
    logic         sum_valid;
    logic         sum_first;
    logic         sum_load;
    logic [2:0]   sum_load_index;
    logic [31:0]  sum_load_value;
    logic [15:0]  sum_load_max;
    logic [15:0]  sum_group_max;
    logic [31:0]  sum_value;
    logic [15:0]  sum_max;
    logic         sum_saturated;

    // Softmax statistics and records
    logic [7:0]   softmax_query_entry;
    logic         softmax_admit_allowed;
    logic         softmax_admit;
    logic         softmax_admit_new;
    logic [2:0]   softmax_admit_index;
    logic [5:0]   softmax_loaded;
    logic         softmax_empty;
    logic         softmax_finish;
    logic         softmax_end_reserve;
    logic         softmax_end_room;
    logic         group_valid;
    logic         group_first;
    logic         group_last;
    logic         group_raised;
    logic         softmax_read_req;
    logic [7:0]   softmax_read_addr;
    logic         softmax_read_grant;
    logic         softmax_write_req;
    logic [7:0]   softmax_write_addr;
    logic [63:0]  softmax_write_data;
    logic         softmax_write_grant;
    logic         record_valid;
    logic [31:0]  record_data;
    logic         softmax_busy;

    // Scalar unit
    logic         rsqrt_valid;
    logic         rsqrt_ready;
    logic [31:0]  rsqrt_sum;
    logic [15:0]  rsqrt_max;
    logic [31:0]  rsqrt_inv_length;
    logic         scale_valid;
    logic [15:0]  scale;
    logic         final_valid;
    logic         final_ready;
    logic [7:0]   final_entry;
    logic [3:0]   final_count_minus_one;
    logic         final_done;
    logic         advance_valid;
    logic         advance_ready;
    logic [3:0]   advance_slot;
    logic         advance_done;
    logic         unit_stats_req;
    logic [7:0]   unit_stats_addr;
    logic         unit_stats_grant;
    logic         unit_state_req;
    logic         unit_state_write;
    logic [6:0]   unit_state_addr;
    logic [63:0]  unit_state_write_data;
    logic         unit_state_grant;
    logic         unit_table_req;
    logic [7:0]   unit_table_addr;
    logic [127:0] unit_table_write_data;
    logic         unit_table_grant;
    logic         unit_record_valid;
    logic         unit_record_ready;
    logic [31:0]  unit_record_data;

    // Host side
    logic [15:0]  epsilon;
    logic         host_req;
    logic [3:0]   host_req_store;
    logic [1:0]   host_select;
    logic         host_write;
    logic [8:0]   host_addr;
    logic [127:0] host_write_data;
    logic         host_lock;
    logic         host_grant;
    logic [127:0] host_read_data;
    logic         sequencer_gain_user;
    logic         sequencer_busy;
    logic         status_busy;

    // Memories
    logic [3:0]   row_enable;
    logic [3:0]   row_write;
    logic [31:0]  row_address;
    logic [127:0] row_write_data;
    logic [511:0] row_read_data;
    logic [1:0]   gain_enable;
    logic [1:0]   gain_write;
    logic [15:0]  gain_address;
    logic [127:0] gain_write_data;
    logic [255:0] gain_read_data;
    logic         table_enable;
    logic         table_write;
    logic [7:0]   table_address;
    logic [127:0] table_write_data;
    logic [127:0] table_read_data;
    logic         state_enable;
    logic         state_write;
    logic [6:0]   state_address;
    logic [63:0]  state_write_data;
    logic [63:0]  state_read_data;
    logic         stats_enable;
    logic         stats_write;
    logic [7:0]   stats_address;
    logic [63:0]  stats_write_data;
    logic [63:0]  stats_read_data;

    // -----------------------------------------------------------------------
    // Descriptors and data in
    // -----------------------------------------------------------------------

    vpu_desc_queue u_desc_queue (
        .clk              (core_clk),
        .rst              (rst),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_data        (desc_data),
        .head_valid       (head_valid),
        .head_data        (head_data),
        .head_kind        (head_kind),
        .head_pop         (head_pop),
        .queued_gain_user (queued_gain_user),
        .busy             (queue_busy)
    );

    vpu_in_stage u_in_stage (
        .clk         (core_clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_data     (in_data),
        .admit       (admit),
        .admit_beats (admit_beats),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_take   (beat_take),
        .busy        (in_busy)
    );

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------

    vpu_sequencer u_sequencer (
        .clk                    (core_clk),
        .rst                    (rst),
        .head_valid             (head_valid),
        .head_data              (head_data),
        .head_kind              (head_kind),
        .head_pop               (head_pop),
        .bad_descriptor         (bad_descriptor),
        .admit                  (admit),
        .admit_beats            (admit_beats),
        .beat_valid             (beat_valid),
        .beat_data              (beat_data),
        .beat_take              (beat_take),
        .credit_available       (credit_available),
        .credit_take            (credit_take),
        .push_valid             (push_valid),
        .push_rescale           (push_rescale),
        .lane_enable            (lane_enable),
        .mode_rmsnorm           (mode_rmsnorm),
        .mode_rope              (mode_rope),
        .mode_softmax           (mode_softmax),
        .lane_result_keep       (lane_result_keep),
        .lane_scale             (lane_scale),
        .row_word               (row_word),
        .gain_word              (gain_word),
        .slot_lookup_slot       (slot_lookup_slot),
        .slot_lookup_word       (slot_lookup_word),
        .slot_hit               (slot_hit),
        .slot_fill              (slot_fill),
        .slot_invalidate_all    (slot_invalidate_all),
        .slot_invalidate_slot   (slot_invalidate_slot),
        .slot_invalidate_number (slot_invalidate_number),
        .slot_write             (slot_write),
        .slot_word              (slot_word),
        .slot_from_table        (slot_from_table),
        .tree_key_valid         (tree_key_valid),
        .tree_align             (tree_align),
        .tree_value_valid       (tree_value_valid),
        .group_max              (group_max),
        .max_valid              (max_valid),
        .max_first              (max_first),
        .max_load               (max_load),
        .max_load_index         (max_load_index),
        .max_running            (max_running),
        .max_raised             (max_raised),
        .sum_valid              (sum_valid),
        .sum_first              (sum_first),
        .sum_load               (sum_load),
        .sum_load_index         (sum_load_index),
        .sum_group_max          (sum_group_max),
        .sum_value              (sum_value),
        .sum_max                (sum_max),
        .softmax_query_entry    (softmax_query_entry),
        .softmax_admit_allowed  (softmax_admit_allowed),
        .softmax_admit          (softmax_admit),
        .softmax_admit_new      (softmax_admit_new),
        .softmax_admit_index    (softmax_admit_index),
        .softmax_loaded         (softmax_loaded),
        .softmax_empty          (softmax_empty),
        .softmax_finish         (softmax_finish),
        .softmax_end_reserve    (softmax_end_reserve),
        .softmax_end_room       (softmax_end_room),
        .group_valid            (group_valid),
        .group_first            (group_first),
        .group_last             (group_last),
        .group_raised           (group_raised),
        .softmax_read_req       (softmax_read_req),
        .softmax_read_addr      (softmax_read_addr),
        .softmax_read_grant     (softmax_read_grant),
        .softmax_write_req      (softmax_write_req),
        .softmax_write_addr     (softmax_write_addr),
        .softmax_write_data     (softmax_write_data),
        .softmax_write_grant    (softmax_write_grant),
        .rsqrt_valid            (rsqrt_valid),
        .rsqrt_ready            (rsqrt_ready),
        .rsqrt_sum              (rsqrt_sum),
        .rsqrt_max              (rsqrt_max),
        .rsqrt_inv_length       (rsqrt_inv_length),
        .scale_valid            (scale_valid),
        .scale                  (scale),
        .final_valid            (final_valid),
        .final_ready            (final_ready),
        .final_entry            (final_entry),
        .final_count_minus_one  (final_count_minus_one),
        .final_done             (final_done),
        .advance_valid          (advance_valid),
        .advance_ready          (advance_ready),
        .advance_slot           (advance_slot),
        .advance_done           (advance_done),
        .unit_stats_req         (unit_stats_req),
        .unit_stats_addr        (unit_stats_addr),
        .unit_stats_grant       (unit_stats_grant),
        .unit_state_req         (unit_state_req),
        .unit_state_write       (unit_state_write),
        .unit_state_addr        (unit_state_addr),
        .unit_state_write_data  (unit_state_write_data),
        .unit_state_grant       (unit_state_grant),
        .unit_table_req         (unit_table_req),
        .unit_table_addr        (unit_table_addr),
        .unit_table_write_data  (unit_table_write_data),
        .unit_table_grant       (unit_table_grant),
        .host_req               (host_req),
        .host_req_store         (host_req_store),
        .host_select            (host_select),
        .host_write             (host_write),
        .host_addr              (host_addr),
        .host_write_data        (host_write_data),
        .host_lock              (host_lock),
        .host_grant             (host_grant),
        .host_read_data         (host_read_data),
        .row_enable             (row_enable),
        .row_write              (row_write),
        .row_address            (row_address),
        .row_write_data         (row_write_data),
        .row_read_data          (row_read_data),
        .gain_enable            (gain_enable),
        .gain_write             (gain_write),
        .gain_address           (gain_address),
        .gain_write_data        (gain_write_data),
        .gain_read_data         (gain_read_data),
        .table_enable           (table_enable),
        .table_write            (table_write),
        .table_address          (table_address),
        .table_write_data       (table_write_data),
        .table_read_data        (table_read_data),
        .state_enable           (state_enable),
        .state_write            (state_write),
        .state_address          (state_address),
        .state_write_data       (state_write_data),
        .state_read_data        (state_read_data),
        .stats_enable           (stats_enable),
        .stats_write            (stats_write),
        .stats_address          (stats_address),
        .stats_write_data       (stats_write_data),
        .stats_read_data        (stats_read_data),
        .gain_user              (sequencer_gain_user),
        .busy                   (sequencer_busy)
    );

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------

    logic [LANES-1:0] lane_clk;

    // Lane i takes the cosine and sine of its pair, and the delayed element
    // of its partner lane.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_cos_sin[32 * lane +: 32] = cos_sin_word[32 * (lane / 2) +: 32];
            partner_delayed[16 * lane +: 16] = element_delayed[16 * (lane ^ 1) +: 16];
        end
    end

    vpu_clock_gate u_lane_clock_gate [LANES-1:0] (
        .clk         (core_clk),
        .enable      ({LANES{lane_enable}}),
        .scan_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    vpu_lane u_lane [LANES-1:0] (
        .clk             (lane_clk),
        .mode_rmsnorm    (mode_rmsnorm),
        .mode_rope       (mode_rope),
        .mode_softmax    (mode_softmax),
        .lane_odd        (8'b1010_1010),
        .element         (beat_data),
        .partner_delayed (partner_delayed),
        .row_word        (row_word),
        .gain_word       (gain_word),
        .scale           (lane_scale),
        .cos_sin         (lane_cos_sin),
        .maximum         (max_running),
        .result_keep     (lane_result_keep),
        .element_delayed (element_delayed),
        .tree_key        (tree_key),
        .tree_value      (tree_value),
        .tree_value_key  (tree_value_key),
        .result          (lane_result)
    );

    vpu_rope_slot u_rope_slot (
        .clk                    (core_clk),
        .rst                    (rst),
        .scan_enable            (scan_en),
        .lookup_slot            (slot_lookup_slot),
        .lookup_word            (slot_lookup_word),
        .lookup_hit             (slot_hit),
        .fill                   (slot_fill),
        .invalidate_all         (slot_invalidate_all),
        .invalidate_slot        (slot_invalidate_slot),
        .invalidate_slot_number (slot_invalidate_number),
        .write                  (slot_write),
        .word                   (slot_word),
        .from_table             (slot_from_table),
        .table_data             (table_read_data),
        .cos_sin                (cos_sin_word)
    );

    // -----------------------------------------------------------------------
    // Reduction tree and accumulator
    // -----------------------------------------------------------------------

    vpu_reduce_tree u_reduce_tree (
        .clk         (core_clk),
        .key_in      (tree_key),
        .key_valid   (tree_key_valid),
        .group_max   (group_max),
        .align       (tree_align),
        .value_in    (tree_value),
        .value_valid (tree_value_valid),
        .value_key   (tree_value_key),
        .value_max   (group_max),
        .group_sum   (group_sum)
    );

    vpu_accumulator u_accumulator (
        .clk            (core_clk),
        .rst            (rst),
        .max_valid      (max_valid),
        .max_first      (max_first),
        .max_load       (max_load),
        .max_load_value (max_load_value),
        .max_group      (group_max),
        .max_running    (max_running),
        .max_raised     (max_raised),
        .max_rise       (max_rise),
        .sum_valid      (sum_valid),
        .sum_first      (sum_first),
        .sum_load       (sum_load),
        .sum_load_value (sum_load_value),
        .sum_load_max   (sum_load_max),
        .sum_group      (group_sum),
        .sum_group_max  (sum_group_max),
        .sum_value      (sum_value),
        .sum_max        (sum_max),
        .sum_saturated  (sum_saturated)
    );

    vpu_softmax_state u_softmax_state (
        .clk            (core_clk),
        .rst            (rst),
        .query_entry    (softmax_query_entry),
        .admit_allowed  (softmax_admit_allowed),
        .admit          (softmax_admit),
        .admit_new      (softmax_admit_new),
        .admit_index    (softmax_admit_index),
        .loaded         (softmax_loaded),
        .empty          (softmax_empty),
        .end_reserve    (softmax_end_reserve),
        .end_room       (softmax_end_room),
        .max_load_index (max_load_index),
        .max_load_value (max_load_value),
        .sum_load       (sum_load),
        .sum_load_index (sum_load_index),
        .sum_load_value (sum_load_value),
        .sum_load_max   (sum_load_max),
        .finish         (softmax_finish),
        .finish_sum     (sum_value),
        .finish_max     (sum_max),
        .read_req       (softmax_read_req),
        .read_addr      (softmax_read_addr),
        .read_grant     (softmax_read_grant),
        .read_data      (stats_read_data),
        .write_req      (softmax_write_req),
        .write_addr     (softmax_write_addr),
        .write_data     (softmax_write_data),
        .write_grant    (softmax_write_grant),
        .group_valid    (group_valid),
        .group_first    (group_first),
        .group_last     (group_last),
        .group_raised   (group_raised),
        .group_rise     (max_rise),
        .group_maximum  (max_running),
        .record_valid   (record_valid),
        .record_data    (record_data),
        .end_accepted   (end_accepted),
        .busy           (softmax_busy)
    );

    // -----------------------------------------------------------------------
    // Data out and scalar out
    // -----------------------------------------------------------------------

    vpu_out_stage u_out_stage (
        .clk              (core_clk),
        .rst              (rst),
        .credit_available (credit_available),
        .credit_take      (credit_take),
        .push_valid       (push_valid),
        .push_data        (lane_result),
        .push_rescale     (push_rescale),
        .rescale_accepted (rescale_accepted),
        .out_valid        (out_valid),
        .out_ready        (out_ready),
        .out_data         (out_data),
        .busy             (out_busy)
    );

    vpu_scalar_out u_scalar_out (
        .clk              (core_clk),
        .rst              (rst),
        .push_valid       (record_valid),
        .push_data        (record_data),
        .unit_valid       (unit_record_valid),
        .unit_ready       (unit_record_ready),
        .unit_data        (unit_record_data),
        .scal_valid       (scal_valid),
        .scal_ready       (scal_ready),
        .scal_data        (scal_data),
        .rescale_accepted (rescale_accepted),
        .end_accepted     (end_accepted),
        .busy             (scalar_out_busy)
    );

    // -----------------------------------------------------------------------
    // Scalar unit
    // -----------------------------------------------------------------------

    vpu_scalar_unit u_scalar_unit (
        .clk                   (core_clk),
        .rst                   (rst),
        .rsqrt_valid           (rsqrt_valid),
        .rsqrt_ready           (rsqrt_ready),
        .rsqrt_sum             (rsqrt_sum),
        .rsqrt_max             (rsqrt_max),
        .rsqrt_inv_length      (rsqrt_inv_length),
        .rsqrt_epsilon         (epsilon),
        .scale_valid           (scale_valid),
        .scale                 (scale),
        .final_valid           (final_valid),
        .final_ready           (final_ready),
        .final_entry           (final_entry),
        .final_count_minus_one (final_count_minus_one),
        .final_done            (final_done),
        .stats_req             (unit_stats_req),
        .stats_addr            (unit_stats_addr),
        .stats_grant           (unit_stats_grant),
        .stats_read_data       (stats_read_data),
        .record_valid          (unit_record_valid),
        .record_ready          (unit_record_ready),
        .record_data           (unit_record_data),
        .advance_valid         (advance_valid),
        .advance_ready         (advance_ready),
        .advance_slot          (advance_slot),
        .advance_done          (advance_done),
        .state_req             (unit_state_req),
        .state_write           (unit_state_write),
        .state_addr            (unit_state_addr),
        .state_write_data      (unit_state_write_data),
        .state_grant           (unit_state_grant),
        .state_read_data       (state_read_data),
        .table_req             (unit_table_req),
        .table_addr            (unit_table_addr),
        .table_write_data      (unit_table_write_data),
        .table_grant           (unit_table_grant)
    );

    // -----------------------------------------------------------------------
    // Host side
    // -----------------------------------------------------------------------

    assign status_busy = queue_busy | in_busy | sequencer_busy | softmax_busy | out_busy | scalar_out_busy;

    vpu_host u_host (
        .fabric_clk            (fabric_clk),
        .ahb_hresetn           (ahb_hresetn),
        .ahb_hsel              (ahb_hsel),
        .ahb_haddr             (ahb_haddr),
        .ahb_htrans            (ahb_htrans),
        .ahb_hwrite            (ahb_hwrite),
        .ahb_hsize             (ahb_hsize),
        .ahb_hwdata            (ahb_hwdata),
        .ahb_hready            (ahb_hready),
        .ahb_hreadyout         (ahb_hreadyout),
        .ahb_hresp             (ahb_hresp),
        .ahb_hrdata            (ahb_hrdata),
        .clk                   (core_clk),
        .rst                   (rst),
        .status_busy           (status_busy),
        .bad_descriptor        (bad_descriptor),
        .denominator_saturated (sum_saturated),
        .gain_write_blocked    (queued_gain_user | sequencer_gain_user),
        .epsilon               (epsilon),
        .mem_req               (host_req),
        .mem_req_store         (host_req_store),
        .mem_select            (host_select),
        .mem_write             (host_write),
        .mem_addr              (host_addr),
        .mem_write_data        (host_write_data),
        .mem_lock              (host_lock),
        .mem_grant             (host_grant),
        .mem_read_data         (host_read_data)
    );

    // -----------------------------------------------------------------------
    // Memories
    // -----------------------------------------------------------------------

    vpu_sram_256x128 u_rowbuf0 (
        .clk        (core_clk),
        .enable     (row_enable[0]),
        .write      (row_write[0]),
        .address    (row_address[7:0]),
        .write_data (row_write_data),
        .read_data  (row_read_data[127:0])
    );

    vpu_sram_256x128 u_rowbuf1 (
        .clk        (core_clk),
        .enable     (row_enable[1]),
        .write      (row_write[1]),
        .address    (row_address[15:8]),
        .write_data (row_write_data),
        .read_data  (row_read_data[255:128])
    );

    vpu_sram_256x128 u_rowbuf2 (
        .clk        (core_clk),
        .enable     (row_enable[2]),
        .write      (row_write[2]),
        .address    (row_address[23:16]),
        .write_data (row_write_data),
        .read_data  (row_read_data[383:256])
    );

    vpu_sram_256x128 u_rowbuf3 (
        .clk        (core_clk),
        .enable     (row_enable[3]),
        .write      (row_write[3]),
        .address    (row_address[31:24]),
        .write_data (row_write_data),
        .read_data  (row_read_data[511:384])
    );

    vpu_sram_256x128 u_gain0 (
        .clk        (core_clk),
        .enable     (gain_enable[0]),
        .write      (gain_write[0]),
        .address    (gain_address[7:0]),
        .write_data (gain_write_data),
        .read_data  (gain_read_data[127:0])
    );

    vpu_sram_256x128 u_gain1 (
        .clk        (core_clk),
        .enable     (gain_enable[1]),
        .write      (gain_write[1]),
        .address    (gain_address[15:8]),
        .write_data (gain_write_data),
        .read_data  (gain_read_data[255:128])
    );

    vpu_sram_256x128 u_rope_table (
        .clk        (core_clk),
        .enable     (table_enable),
        .write      (table_write),
        .address    (table_address),
        .write_data (table_write_data),
        .read_data  (table_read_data)
    );

    vpu_sram_128x64 u_rope_state (
        .clk        (core_clk),
        .enable     (state_enable),
        .write      (state_write),
        .address    (state_address),
        .write_data (state_write_data),
        .read_data  (state_read_data)
    );

    vpu_sram_256x64 u_softmax_stats (
        .clk        (core_clk),
        .enable     (stats_enable),
        .write      (stats_write),
        .address    (stats_address),
        .write_data (stats_write_data),
        .read_data  (stats_read_data)
    );

endmodule
