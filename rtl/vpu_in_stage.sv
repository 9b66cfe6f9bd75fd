// ---------------------------------------------------------------------------
// vpu_in_stage.sv    Data in skid buffer and beat budget
// ---------------------------------------------------------------------------

module vpu_in_stage (
    input  logic         clk,
    input  logic         rst,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [127:0] in_data,

    input  logic         admit,
    input  logic [9:0]   admit_beats,

    output logic         beat_valid,
    output logic [127:0] beat_data,
    input  logic         beat_take,

    output logic         busy
);

    logic         accept;
    logic         skid_valid;
    logic [127:0] skid_data;
    logic         main_valid_next;
    logic         skid_valid_next;
    logic [10:0]  open_beats;
    logic [10:0]  open_added;
    logic [10:0]  open_base;
    logic [10:0]  open_base_less;
    logic [10:0]  open_next;
    logic         open_after_accept;
    logic         open_without_accept;

    assign accept = in_valid & in_ready;
    assign busy = beat_valid | skid_valid | (open_beats != 11'd0);

    // -----------------------------------------------------------------------
    // Main and skid registers
    // -----------------------------------------------------------------------

    always_comb begin
        main_valid_next = beat_valid;
        skid_valid_next = skid_valid;
        if (beat_take) begin
            main_valid_next = skid_valid | accept;
            skid_valid_next = skid_valid & accept;
        end else if (accept) begin
            main_valid_next = 1'b1;
            skid_valid_next = beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            beat_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
        end
    end

    // The data registers load whenever in_ready is high, without waiting for
    // the late in_valid, and the valid bits decide what is kept. The skid
    // register is always empty while in_ready is high.
    always_ff @(posedge clk) begin
        if (beat_take & skid_valid)
            beat_data <= skid_data;
        else if (in_ready & (beat_take | ~beat_valid))
            beat_data <= in_data;
    end

    always_ff @(posedge clk) begin
        if (in_ready & beat_valid & ~beat_take)
            skid_data <= in_data;
    end

    // -----------------------------------------------------------------------
    // Beat budget
    // -----------------------------------------------------------------------

    // Only beats of admitted descriptors are accepted, so in_ready stays low
    // while nothing is admitted. Both sums are formed ahead of admit, and the
    // late in_valid makes only the final choice.
    assign open_added = open_beats + {1'b0, admit_beats};
    assign open_base = admit ? open_added : open_beats;
    assign open_base_less = open_base - 11'd1;
    assign open_next = accept ? open_base_less : open_base;
    assign open_without_accept = admit | (open_beats != 11'd0);
    assign open_after_accept = admit ? (open_added > 11'd1) : (open_beats > 11'd1);

    always_ff @(posedge clk) begin
        if (rst)
            open_beats <= 11'd0;
        else
            open_beats <= open_next;
    end

    always_ff @(posedge clk) begin
        if (rst)
            in_ready <= 1'b0;
        else if (accept)
            in_ready <= ~(main_valid_next & skid_valid_next) & open_after_accept;
        else
            in_ready <= ~(main_valid_next & skid_valid_next) & open_without_accept;
    end

endmodule
