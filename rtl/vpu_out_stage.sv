// ---------------------------------------------------------------------------
// vpu_out_stage.sv    Data out buffer with issue credits
// ---------------------------------------------------------------------------

module vpu_out_stage #(
    parameter int CREDITS = 10
) (
    input  logic         clk,
    input  logic         rst,

    output logic         credit_available,
    input  logic         credit_take,

    input  logic         push_valid,
    input  logic [127:0] push_data,
    input  logic         push_rescale,

    input  logic         rescale_accepted,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_data,

    output logic         busy
);

    // Every issued beat holds a credit until data out takes it, so the buffer
    // and the output register together never overflow.
    localparam int DEPTH = CREDITS - 1;
    localparam int POINTER = $clog2(DEPTH);
    localparam int COUNT = $clog2(CREDITS + 1);

    // -----------------------------------------------------------------------
    // Credits
    // -----------------------------------------------------------------------

    logic             out_accept;
    logic [COUNT-1:0] credits;

    assign out_accept = out_valid & out_ready;

    always_ff @(posedge clk) begin
        if (rst)
            credits <= COUNT'(CREDITS);
        else
            credits <= credits - COUNT'(credit_take) + COUNT'(out_accept);
    end

    assign credit_available = (credits != '0);

    // -----------------------------------------------------------------------
    // Buffer
    // -----------------------------------------------------------------------

    logic [127:0]       buffer_data [DEPTH];
    logic               buffer_rescale [DEPTH];
    logic [POINTER-1:0] read_pointer;
    logic [POINTER-1:0] write_pointer;
    logic [COUNT-1:0]   buffer_count;
    logic               buffer_empty;
    logic               source_valid;
    logic [127:0]       source_data;
    logic               source_rescale;
    logic               output_free;
    logic               load;
    logic               bypass;
    logic               buffer_write;
    logic               buffer_read;

    assign buffer_empty = (buffer_count == '0);
    assign source_valid = ~buffer_empty | push_valid;
    assign source_data = buffer_empty ? push_data : buffer_data[read_pointer];
    assign source_rescale = buffer_empty ? push_rescale : buffer_rescale[read_pointer];

    // -----------------------------------------------------------------------
    // Rescale hold
    // -----------------------------------------------------------------------

    // A beat that raised the running maximum waits in the output register,
    // not offered, until its RESCALE record has been taken on scalar out.
    // The output register therefore always counts as one of the credits.
    logic [COUNT-1:0] rescale_ready;
    logic             rescale_clear;
    logic             output_full;
    logic             output_held;
    logic             release_held;
    logic             rescale_used;

    assign rescale_clear = (rescale_ready != '0);
    assign output_free = ~output_full | out_accept;
    assign load = output_free & source_valid;
    assign bypass = load & buffer_empty;
    assign buffer_read = load & ~buffer_empty;
    assign buffer_write = push_valid & ~bypass;
    assign release_held = output_held & rescale_clear;
    assign rescale_used = (load & source_rescale & rescale_clear) | release_held;

    always_ff @(posedge clk) begin
        if (rst)
            rescale_ready <= '0;
        else
            rescale_ready <= rescale_ready + COUNT'(rescale_accepted) - COUNT'(rescale_used);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= '0;
            write_pointer <= '0;
            buffer_count <= '0;
        end else begin
            if (buffer_read)
                read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            if (buffer_write)
                write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            buffer_count <= buffer_count + COUNT'(buffer_write) - COUNT'(buffer_read);
        end
    end

    // The free entry takes every push, so out_ready only moves the pointer
    always_ff @(posedge clk) begin
        if (push_valid) begin
            buffer_data[write_pointer] <= push_data;
            buffer_rescale[write_pointer] <= push_rescale;
        end
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            output_full <= 1'b0;
            output_held <= 1'b0;
            out_valid <= 1'b0;
        end else if (load) begin
            output_full <= 1'b1;
            output_held <= source_rescale & ~rescale_clear;
            out_valid <= ~source_rescale | rescale_clear;
        end else if (out_accept) begin
            output_full <= 1'b0;
            out_valid <= 1'b0;
        end else if (release_held) begin
            output_held <= 1'b0;
            out_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (load)
            out_data <= source_data;
    end

    assign busy = output_full | ~buffer_empty;

endmodule
