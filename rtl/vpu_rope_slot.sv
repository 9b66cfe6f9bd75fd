// ---------------------------------------------------------------------------
// vpu_rope_slot.sv    Slot registers in front of the cos/sin table
// ---------------------------------------------------------------------------

module vpu_rope_slot (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_enable,

    input  logic [3:0]   lookup_slot,
    input  logic [3:0]   lookup_word,
    output logic         lookup_hit,

    input  logic         fill,
    input  logic         invalidate_all,
    input  logic         invalidate_slot,
    input  logic [3:0]   invalidate_slot_number,

    input  logic         write,
    input  logic [3:0]   word,
    input  logic         from_table,
    input  logic [127:0] table_data,
    output logic [127:0] cos_sin
);

    localparam int WORDS = 16;

    // -----------------------------------------------------------------------
    // Tag and word valid bits
    // -----------------------------------------------------------------------

    logic [3:0]       tag;
    logic [WORDS-1:0] word_valid;
    logic             tag_match;
    logic             drop;

    assign tag_match = (tag == lookup_slot);
    assign lookup_hit = tag_match & word_valid[lookup_word];

    // A word is marked when its table read is issued. Its data lands two
    // cycles later, before any later head can read the register.
    assign drop = invalidate_all | (invalidate_slot & (invalidate_slot_number == tag));

    always_ff @(posedge clk) begin
        if (rst | drop) begin
            word_valid <= '0;
        end else if (fill) begin
            if (tag_match)
                word_valid[lookup_word] <= 1'b1;
            else
                word_valid <= WORDS'(1) << lookup_word;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            tag <= 4'd0;
        else if (fill & ~drop)
            tag <= lookup_slot;
    end

    // -----------------------------------------------------------------------
    // Slot registers
    // -----------------------------------------------------------------------

    // Each word has its own clock gate in place of a hold multiplexer on
    // every bit, because a word is written only by the first head on a slot.
    wire  [127:0]     slot_word [WORDS];
    logic [WORDS-1:0] word_write;
    logic [WORDS-1:0] word_clk;

    always_comb begin
        for (int index = 0; index < WORDS; index++)
            word_write[index] = write & (word == 4'(index));
    end

    vpu_clock_gate u_word_clock_gate [WORDS-1:0] (
        .clk         (clk),
        .enable      (word_write),
        .scan_enable (scan_enable),
        .gated_clk   (word_clk)
    );

    for (genvar index = 0; index < WORDS; index++) begin : g_word
        logic [127:0] value;

        always_ff @(posedge word_clk[index])
            value <= table_data;

        assign slot_word[index] = value;
    end

    assign cos_sin = from_table ? table_data : slot_word[word];

endmodule
