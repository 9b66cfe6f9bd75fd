// ---------------------------------------------------------------------------
// vpu_csr.sv    Control and status registers, host memory access
// ---------------------------------------------------------------------------

module vpu_csr (
    input  logic         clk,
    input  logic         rst,

    input  logic         access_valid,
    input  logic         access_write,
    input  logic [13:0]  access_address,
    input  logic [31:0]  access_write_data,
    output logic         access_ready,
    output logic         access_done,
    output logic         access_error,
    output logic [31:0]  access_read_data,

    input  logic         status_busy,
    input  logic         bad_descriptor,
    input  logic         denominator_saturated,
    input  logic         gain_write_blocked,
    output logic [15:0]  epsilon,

    output logic         mem_req,
    output logic [3:0]   mem_req_store,
    output logic [1:0]   mem_select,
    output logic         mem_write,
    output logic [8:0]   mem_addr,
    output logic [127:0] mem_write_data,
    output logic         mem_lock,
    input  logic         mem_grant,
    input  logic [127:0] mem_read_data
);

    localparam logic [31:0] ID_VALUE      = 32'h5256_0108;
    localparam logic [15:0] EPSILON_RESET = 16'h3728;

    localparam logic [2:0]  REGISTER_ID       = 3'd0;
    localparam logic [2:0]  REGISTER_STATUS   = 3'd1;
    localparam logic [2:0]  REGISTER_FLAGS    = 3'd2;
    localparam logic [2:0]  REGISTER_BADCOUNT = 3'd3;
    localparam logic [2:0]  REGISTER_EPSILON  = 3'd4;

    localparam logic [1:0]  SELECT_GAIN  = 2'd0;
    localparam logic [1:0]  SELECT_TABLE = 2'd1;
    localparam logic [1:0]  SELECT_STATE = 2'd2;
    localparam logic [1:0]  SELECT_STATS = 2'd3;

    localparam logic [2:0]  STEP_IDLE  = 3'd0;
    localparam logic [2:0]  STEP_READ  = 3'd1;
    localparam logic [2:0]  STEP_MACRO = 3'd2;
    localparam logic [2:0]  STEP_DATA  = 3'd3;
    localparam logic [2:0]  STEP_WRITE = 3'd4;

    logic [2:0] step;
    logic       start;

    assign start = (step == STEP_IDLE) & access_valid;
    assign access_ready = (step == STEP_IDLE) & ~access_valid;

    // -----------------------------------------------------------------------
    // Address decode
    // -----------------------------------------------------------------------

    // access_address holds HADDR[15:2]
    logic       in_registers;
    logic       in_table;
    logic       in_state;
    logic       in_stats;
    logic       in_gain;
    logic       in_memory;
    logic [2:0] register_index;
    logic       read_only;
    logic       gain_refused;
    logic       refused;

    assign register_index = access_address[2:0];

    assign in_registers = (access_address[13:3] == 11'd0) & (register_index <= REGISTER_EPSILON);
    assign in_table = access_address[13:10] == 4'b0001;
    assign in_state = access_address[13:8] == 6'b001000;
    assign in_stats = access_address[13:9] == 5'b00110;
    assign in_gain = access_address[13:11] == 3'b100;
    assign in_memory = in_table | in_state | in_stats | in_gain;

    assign read_only = (register_index == REGISTER_ID) | (register_index == REGISTER_STATUS);
    assign gain_refused = in_gain & access_write & gain_write_blocked;
    assign refused = ~(in_registers | in_memory) | (in_registers & access_write & read_only) | gain_refused;

    // Word index and 32-bit lane within the window
    logic [1:0] select;
    logic [8:0] word;
    logic [1:0] lane;

    assign select = in_table ? SELECT_TABLE : in_state ? SELECT_STATE : in_stats ? SELECT_STATS : SELECT_GAIN;
    assign word = in_table ? {1'b0, access_address[9:2]}
                : in_state ? {2'b00, access_address[7:1]}
                : in_stats ? {1'b0, access_address[8:1]}
                : access_address[10:2];
    assign lane = (in_state | in_stats) ? {1'b0, access_address[0]} : access_address[1:0];

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    logic        register_write;
    logic [2:0]  flags;
    logic [2:0]  flags_set;
    logic [2:0]  flags_clear;
    logic [15:0] bad_count;
    logic        count_clear;
    logic        epsilon_write;

    assign register_write = start & access_write & in_registers;

    assign flags_set = {start & gain_refused, denominator_saturated, bad_descriptor};
    assign flags_clear = (register_write & (register_index == REGISTER_FLAGS)) ? access_write_data[2:0] : 3'b000;
    assign count_clear = register_write & (register_index == REGISTER_BADCOUNT);
    assign epsilon_write = register_write & (register_index == REGISTER_EPSILON);

    // A flag set in the cycle of a clearing write stays set
    always_ff @(posedge clk) begin
        if (rst)
            flags <= 3'b000;
        else
            flags <= (flags & ~flags_clear) | flags_set;
    end

    // A count in the cycle of a clearing write is lost
    always_ff @(posedge clk) begin
        if (rst | count_clear)
            bad_count <= 16'd0;
        else if (bad_descriptor & (bad_count != 16'hFFFF))
            bad_count <= bad_count + 16'd1;
    end

    always_ff @(posedge clk) begin
        if (rst)
            epsilon <= EPSILON_RESET;
        else if (epsilon_write)
            epsilon <= access_write_data[15:0];
    end

    logic [31:0] register_value;

    always_comb begin
        case (register_index)
            REGISTER_ID:       register_value = ID_VALUE;
            REGISTER_STATUS:   register_value = {31'd0, status_busy};
            REGISTER_FLAGS:    register_value = {29'd0, flags};
            REGISTER_BADCOUNT: register_value = {16'd0, bad_count};
            default:           register_value = {16'd0, epsilon};
        endcase
    end

    // -----------------------------------------------------------------------
    // Memory access sequence
    // -----------------------------------------------------------------------

    // A write is a read, a merge of the 32-bit lane and a write of the whole
    // word. mem_lock is held from the read request to the write grant so
    // that no operation reaches the macro in between.
    logic request_next;

    always_comb begin
        request_next = mem_req;
        case (step)
            STEP_IDLE: begin
                if (access_valid & in_memory & ~refused)
                    request_next = 1'b1;
            end
            STEP_READ: begin
                if (mem_grant)
                    request_next = 1'b0;
            end
            STEP_DATA: begin
                if (access_write)
                    request_next = 1'b1;
            end
            STEP_WRITE: begin
                if (mem_grant)
                    request_next = 1'b0;
            end
            default: begin
                request_next = mem_req;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst)
            mem_req <= 1'b0;
        else
            mem_req <= request_next;
    end

    // mem_req_store holds four copies of mem_req, one for each 32-bit group
    // of the sequencer's store register, because a single request bit set
    // the enable of all 128 store bits through a three-level buffer tree.
    // Each copy is a register of its own, which synthesis keeps.
    for (genvar group = 0; group < 4; group++) begin : g_request_copy
        always_ff @(posedge clk) begin
            if (rst)
                mem_req_store[group] <= 1'b0;
            else
                mem_req_store[group] <= request_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            step <= STEP_IDLE;
            mem_lock <= 1'b0;
            access_done <= 1'b0;
        end else begin
            access_done <= 1'b0;
            case (step)
                STEP_IDLE: begin
                    if (access_valid) begin
                        if (in_memory & ~refused) begin
                            step <= STEP_READ;
                            mem_lock <= access_write;
                        end else begin
                            access_done <= 1'b1;
                        end
                    end
                end
                STEP_READ: begin
                    if (mem_grant) begin
                        step <= STEP_MACRO;
                    end
                end
                STEP_MACRO: begin
                    step <= STEP_DATA;
                end
                STEP_DATA: begin
                    if (access_write) begin
                        step <= STEP_WRITE;
                    end else begin
                        step <= STEP_IDLE;
                        access_done <= 1'b1;
                    end
                end
                STEP_WRITE: begin
                    if (mem_grant) begin
                        step <= STEP_IDLE;
                        mem_lock <= 1'b0;
                        access_done <= 1'b1;
                    end
                end
                default: begin
                    step <= STEP_IDLE;
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Memory request fields and response
    // -----------------------------------------------------------------------

    logic [1:0]   lane_held;
    logic [127:0] merged_word;
    logic [31:0]  lane_word;

    for (genvar index = 0; index < 4; index++) begin : merge
        localparam logic [1:0] LANE = index;

        assign merged_word[32*index +: 32] = (lane_held == LANE) ? access_write_data : mem_read_data[32*index +: 32];
    end

    assign lane_word = mem_read_data[32*lane_held +: 32];

    always_ff @(posedge clk) begin
        if (start) begin
            mem_select <= select;
            mem_addr <= word;
            mem_write <= 1'b0;
            lane_held <= lane;
        end else if (step == STEP_DATA) begin
            mem_write <= access_write;
            mem_write_data <= merged_word;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            access_read_data <= register_value;
            access_error <= refused;
        end else if ((step == STEP_DATA) & ~access_write) begin
            access_read_data <= lane_word;
        end
    end

endmodule
