// ---------------------------------------------------------------------------
// cdc_bridge_miter.sv    Bridge against its mutated copy
// ---------------------------------------------------------------------------

// The two clocks are free signals sampled in every formal step, and
// formal_clock stands for the step itself. Each domain's inputs change only
// in a step in which its clock rises, the two clocks never rise in one step,
// and core_clk rises two or three times in every fabric_clk period, as
// 1.0 GHz against 400 MHz does at any phase.
module cdc_bridge_miter (
    input  logic        formal_clock,

    input  logic        fabric_clk,
    input  logic        ahb_hresetn,
    input  logic        host_valid,
    input  logic        host_write,
    input  logic [13:0] host_address,
    input  logic [31:0] host_write_data,

    input  logic        clk,
    input  logic        rst,
    input  logic        access_ready,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] access_read_data
);

    localparam OUTPUT_BITS = 1 + 1 + 32 + 1 + 1 + 14 + 32;

    wire [OUTPUT_BITS-1:0] gold;
    wire [OUTPUT_BITS-1:0] gate;

    vpu_cdc_bridge u_gold (
        .fabric_clk        (fabric_clk),
        .ahb_hresetn       (ahb_hresetn),
        .host_valid        (host_valid),
        .host_write        (host_write),
        .host_address      (host_address),
        .host_write_data   (host_write_data),
        .host_done         (gold[0]),
        .host_error        (gold[1]),
        .host_read_data    (gold[33:2]),
        .clk               (clk),
        .rst               (rst),
        .access_valid      (gold[34]),
        .access_write      (gold[35]),
        .access_address    (gold[49:36]),
        .access_write_data (gold[81:50]),
        .access_ready      (access_ready),
        .access_done       (access_done),
        .access_error      (access_error),
        .access_read_data  (access_read_data)
    );

    vpu_cdc_bridge_mutant u_gate (
        .fabric_clk        (fabric_clk),
        .ahb_hresetn       (ahb_hresetn),
        .host_valid        (host_valid),
        .host_write        (host_write),
        .host_address      (host_address),
        .host_write_data   (host_write_data),
        .host_done         (gate[0]),
        .host_error        (gate[1]),
        .host_read_data    (gate[33:2]),
        .clk               (clk),
        .rst               (rst),
        .access_valid      (gate[34]),
        .access_write      (gate[35]),
        .access_address    (gate[49:36]),
        .access_write_data (gate[81:50]),
        .access_ready      (access_ready),
        .access_done       (access_done),
        .access_error      (access_error),
        .access_read_data  (access_read_data)
    );

    // -----------------------------------------------------------------------
    // Clocks and input protocol
    // -----------------------------------------------------------------------

    wire [48:0] fabric_inputs = {ahb_hresetn, host_valid, host_write, host_address, host_write_data};
    wire [35:0] core_inputs   = {rst, access_ready, access_done, access_error, access_read_data};

    logic        fabric_clk_past;
    logic        clk_past;
    logic [48:0] fabric_inputs_past;
    logic [35:0] core_inputs_past;
    logic [1:0]  core_edges;
    logic        fabric_started;

    wire fabric_rise = fabric_clk & ~fabric_clk_past;
    wire core_rise   = clk & ~clk_past;

    always_ff @(posedge formal_clock) begin
        fabric_clk_past <= fabric_clk;
        clk_past <= clk;
        fabric_inputs_past <= fabric_inputs;
        core_inputs_past <= core_inputs;
        if (fabric_rise) begin
            core_edges <= 2'd0;
            fabric_started <= 1'b1;
        end else if (core_rise) begin
            core_edges <= core_edges + 2'd1;
        end
    end

    // A step in which neither clock changes changes nothing, so every step
    // moves at least one clock
    always_comb begin
        assume ((fabric_clk != fabric_clk_past) | (clk != clk_past));
        assume (~(fabric_rise & core_rise));
        if (~fabric_rise)
            assume (fabric_inputs == fabric_inputs_past);
        if (~core_rise)
            assume (core_inputs == core_inputs_past);
        if (core_rise)
            assume (core_edges != 2'd3);
        if (fabric_rise & fabric_started)
            assume (core_edges >= 2'd2);
    end

    // -----------------------------------------------------------------------
    // Outputs in every step
    // -----------------------------------------------------------------------

    always_comb
        assert (gate == gold);

    // -----------------------------------------------------------------------
    // Induction lemmas
    // -----------------------------------------------------------------------

    // Every register but write_data is the same in both copies, no phase
    // register holds the unused code 3, and write_data is the same while a
    // request may still reach the core half.
    wire [49:0] gold_fabric = {u_gold.request, u_gold.fabric_status, u_gold.fabric_phase, u_gold.fabric_own_reset,
                               u_gold.core_status_seen, u_gold.core_down_previous, u_gold.release_count,
                               u_gold.host_read_data, u_gold.host_error, u_gold.host_done,
                               u_gold.u_acknowledge_sync.first_stage, u_gold.u_acknowledge_sync.second_stage,
                               u_gold.u_core_status_sync.first_stage, u_gold.u_core_status_sync.second_stage};
    wire [49:0] gate_fabric = {u_gate.request, u_gate.fabric_status, u_gate.fabric_phase, u_gate.fabric_own_reset,
                               u_gate.core_status_seen, u_gate.core_down_previous, u_gate.release_count,
                               u_gate.host_read_data, u_gate.host_error, u_gate.host_done,
                               u_gate.u_acknowledge_sync.first_stage, u_gate.u_acknowledge_sync.second_stage,
                               u_gate.u_core_status_sync.first_stage, u_gate.u_core_status_sync.second_stage};
    wire [67:0] gold_core = {u_gold.acknowledge, u_gold.core_status, u_gold.response_error, u_gold.core_phase,
                             u_gold.core_hold, u_gold.core_own_reset, u_gold.fabric_status_seen, u_gold.busy,
                             u_gold.core_release_count, u_gold.access_valid, u_gold.access_write,
                             u_gold.access_address, u_gold.access_write_data,
                             u_gold.u_request_sync.first_stage, u_gold.u_request_sync.second_stage,
                             u_gold.u_fabric_status_sync.first_stage, u_gold.u_fabric_status_sync.second_stage};
    wire [67:0] gate_core = {u_gate.acknowledge, u_gate.core_status, u_gate.response_error, u_gate.core_phase,
                             u_gate.core_hold, u_gate.core_own_reset, u_gate.fabric_status_seen, u_gate.busy,
                             u_gate.core_release_count, u_gate.access_valid, u_gate.access_write,
                             u_gate.access_address, u_gate.access_write_data,
                             u_gate.u_request_sync.first_stage, u_gate.u_request_sync.second_stage,
                             u_gate.u_fabric_status_sync.first_stage, u_gate.u_fabric_status_sync.second_stage};

    wire request_in_flight = u_gold.request | u_gold.u_request_sync.first_stage | u_gold.u_request_sync.second_stage;

    always_comb begin
        assert (gate_fabric == gold_fabric);
        assert (gate_core == gold_core);
        assert (u_gold.fabric_phase != 2'd3);
        assert (u_gold.core_phase != 2'd3);
        if (request_in_flight)
            assert (u_gate.write_data == u_gold.write_data);
    end

endmodule
