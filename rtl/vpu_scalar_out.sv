// ---------------------------------------------------------------------------
// vpu_scalar_out.sv    Scalar record ordering and output register
// ---------------------------------------------------------------------------

module vpu_scalar_out #(
    parameter int DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        push_valid,
    input  logic [31:0] push_data,

    input  logic        unit_valid,
    output logic        unit_ready,
    input  logic [31:0] unit_data,

    output logic        scal_valid,
    input  logic        scal_ready,
    output logic [31:0] scal_data,

    output logic        rescale_accepted,
    output logic        end_accepted,
    output logic        busy
);

    localparam int POINTER = $clog2(DEPTH);

    localparam logic [3:0] TYPE_RESCALE = 4'd1;
    localparam logic [3:0] TYPE_END     = 4'd2;

    // -----------------------------------------------------------------------
    // Softmax record buffer
    // -----------------------------------------------------------------------

    // Its depth covers one RESCALE for each beat that holds a data out credit
    // (ten) and the END records that hold their budget in the softmax state
    // (six). It is a power of two, so the pointers wrap by themselves.
    logic [31:0]        buffer_data [DEPTH];
    logic [POINTER-1:0] read_pointer;
    logic [POINTER-1:0] write_pointer;
    logic [POINTER:0]   buffer_count;
    logic               buffer_empty;
    logic               output_free;
    logic               load_buffer;
    logic               load_push;
    logic               load_unit;
    logic               buffer_write;

    assign buffer_empty = (buffer_count == '0);
    assign output_free = ~scal_valid | scal_ready;

    // Softmax records go first. A SOFTMAX_FINAL starts only after the
    // earlier SOFTMAX descriptors have written back, so their records are
    // already here, and a later SOFTMAX waits for its RECIP record.
    assign load_buffer = output_free & ~buffer_empty;
    assign load_push = output_free & buffer_empty & push_valid;
    assign buffer_write = push_valid & ~load_push;

    // The unit is served only into an empty register, to keep scal_ready off
    // the scalar unit's paths.
    assign unit_ready = ~scal_valid & buffer_empty & ~push_valid;
    assign load_unit = unit_valid & unit_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= '0;
            write_pointer <= '0;
            buffer_count <= '0;
        end else begin
            if (load_buffer)
                read_pointer <= read_pointer + 1'b1;
            if (buffer_write)
                write_pointer <= write_pointer + 1'b1;
            buffer_count <= buffer_count + (POINTER+1)'(buffer_write) - (POINTER+1)'(load_buffer);
        end
    end

    always_ff @(posedge clk) begin
        if (buffer_write)
            buffer_data[write_pointer] <= push_data;
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst)
            scal_valid <= 1'b0;
        else if (output_free)
            scal_valid <= load_buffer | load_push | load_unit;
    end

    always_ff @(posedge clk) begin
        if (load_buffer)
            scal_data <= buffer_data[read_pointer];
        else if (load_push)
            scal_data <= push_data;
        else if (load_unit)
            scal_data <= unit_data;
    end

    assign rescale_accepted = scal_valid & scal_ready & (scal_data[31:28] == TYPE_RESCALE);
    assign end_accepted = scal_valid & scal_ready & (scal_data[31:28] == TYPE_END);
    assign busy = scal_valid | ~buffer_empty;

endmodule
