// ---------------------------------------------------------------------------
// softmax_state_miter.sv    Statistics block against its mutated copy
// ---------------------------------------------------------------------------

module softmax_state_miter (
    input  logic        clk,
    input  logic        rst,
    input  logic [7:0]  query_entry,
    input  logic        admit,
    input  logic        admit_new,
    input  logic [1:0]  max_load_index,
    input  logic [1:0]  sum_load_index,
    input  logic        finish,
    input  logic [1:0]  finish_index,
    input  logic [31:0] finish_sum,
    input  logic [15:0] finish_max,
    input  logic        read_grant,
    input  logic [63:0] read_data,
    input  logic        write_grant,
    input  logic        group_valid,
    input  logic        group_first,
    input  logic        group_last,
    input  logic        group_raised,
    input  logic [15:0] group_rise,
    input  logic [15:0] group_maximum,
    input  logic        end_accepted
);

    localparam int OUTPUT_BITS = 1 + 2 + 4 + 1 + 16 + 32 + 16 + 1 + 8 + 1 + 8 + 64 + 1 + 32 + 1;

    logic [OUTPUT_BITS-1:0] gold;
    logic [OUTPUT_BITS-1:0] gate;

    vpu_softmax_state u_gold (
        .clk            (clk),
        .rst            (rst),
        .query_entry    (query_entry),
        .admit_allowed  (gold[0]),
        .admit          (admit),
        .admit_new      (admit_new),
        .admit_index    (gold[2:1]),
        .loaded         (gold[6:3]),
        .empty          (gold[7]),
        .max_load_index (max_load_index),
        .max_load_value (gold[23:8]),
        .sum_load_index (sum_load_index),
        .sum_load_value (gold[55:24]),
        .sum_load_max   (gold[71:56]),
        .finish         (finish),
        .finish_index   (finish_index),
        .finish_sum     (finish_sum),
        .finish_max     (finish_max),
        .read_req       (gold[72]),
        .read_addr      (gold[80:73]),
        .read_grant     (read_grant),
        .read_data      (read_data),
        .write_req      (gold[81]),
        .write_addr     (gold[89:82]),
        .write_data     (gold[153:90]),
        .write_grant    (write_grant),
        .group_valid    (group_valid),
        .group_first    (group_first),
        .group_last     (group_last),
        .group_raised   (group_raised),
        .group_rise     (group_rise),
        .group_maximum  (group_maximum),
        .record_valid   (gold[154]),
        .record_data    (gold[186:155]),
        .end_accepted   (end_accepted),
        .busy           (gold[187])
    );

    vpu_softmax_state_mutant u_gate (
        .clk            (clk),
        .rst            (rst),
        .query_entry    (query_entry),
        .admit_allowed  (gate[0]),
        .admit          (admit),
        .admit_new      (admit_new),
        .admit_index    (gate[2:1]),
        .loaded         (gate[6:3]),
        .empty          (gate[7]),
        .max_load_index (max_load_index),
        .max_load_value (gate[23:8]),
        .sum_load_index (sum_load_index),
        .sum_load_value (gate[55:24]),
        .sum_load_max   (gate[71:56]),
        .finish         (finish),
        .finish_index   (finish_index),
        .finish_sum     (finish_sum),
        .finish_max     (finish_max),
        .read_req       (gate[72]),
        .read_addr      (gate[80:73]),
        .read_grant     (read_grant),
        .read_data      (read_data),
        .write_req      (gate[81]),
        .write_addr     (gate[89:82]),
        .write_data     (gate[153:90]),
        .write_grant    (write_grant),
        .group_valid    (group_valid),
        .group_first    (group_first),
        .group_last     (group_last),
        .group_raised   (group_raised),
        .group_rise     (group_rise),
        .group_maximum  (group_maximum),
        .record_valid   (gate[154]),
        .record_data    (gate[186:155]),
        .end_accepted   (end_accepted),
        .busy           (gate[187])
    );

    // The sequencer admits a SOFTMAX only under admit_allowed
    always_comb
        assume (~admit | gold[0]);

    always_comb
        assert (gate == gold);

endmodule
