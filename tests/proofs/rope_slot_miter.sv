// ---------------------------------------------------------------------------
// rope_slot_miter.sv    Slot registers against their mutated copy
// ---------------------------------------------------------------------------

// Each formal step is half a core_clk cycle. The inputs come from flops on
// the rising edge of core_clk, so they change only in a step in which clk
// rises.
module rope_slot_miter (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_enable,
    input  logic [3:0]   lookup_slot,
    input  logic [3:0]   lookup_word,
    input  logic         fill,
    input  logic         invalidate_all,
    input  logic         invalidate_slot,
    input  logic [3:0]   invalidate_slot_number,
    input  logic         write,
    input  logic [3:0]   word,
    input  logic         from_table,
    input  logic [127:0] table_data
);

    localparam INPUT_BITS = 1 + 1 + 4 + 4 + 1 + 1 + 1 + 4 + 1 + 4 + 1 + 128;

    wire [INPUT_BITS-1:0] inputs = {rst, scan_enable, lookup_slot, lookup_word, fill, invalidate_all,
                                    invalidate_slot, invalidate_slot_number, write, word, from_table,
                                    table_data};

    wire         gold_hit;
    wire [127:0] gold_cos_sin;
    wire         gate_hit;
    wire [127:0] gate_cos_sin;

    vpu_rope_slot u_gold (
        .clk                    (clk),
        .rst                    (rst),
        .scan_enable            (scan_enable),
        .lookup_slot            (lookup_slot),
        .lookup_word            (lookup_word),
        .lookup_hit             (gold_hit),
        .fill                   (fill),
        .invalidate_all         (invalidate_all),
        .invalidate_slot        (invalidate_slot),
        .invalidate_slot_number (invalidate_slot_number),
        .write                  (write),
        .word                   (word),
        .from_table             (from_table),
        .table_data             (table_data),
        .cos_sin                (gold_cos_sin)
    );

    vpu_rope_slot_mutant u_gate (
        .clk                    (clk),
        .rst                    (rst),
        .scan_enable            (scan_enable),
        .lookup_slot            (lookup_slot),
        .lookup_word            (lookup_word),
        .lookup_hit             (gate_hit),
        .fill                   (fill),
        .invalidate_all         (invalidate_all),
        .invalidate_slot        (invalidate_slot),
        .invalidate_slot_number (invalidate_slot_number),
        .write                  (write),
        .word                   (word),
        .from_table             (from_table),
        .table_data             (table_data),
        .cos_sin                (gate_cos_sin)
    );

    // -----------------------------------------------------------------------
    // Clock and input protocol
    // -----------------------------------------------------------------------

    reg                  clk_past    = 1'b0;
    reg [INPUT_BITS-1:0] inputs_past = 0;

    always @($global_clock) begin
        clk_past <= clk;
        inputs_past <= inputs;
    end

    wire rising = clk & ~clk_past;

    // The sequencer drives write and from_table from one stage flop, so a
    // word is written only while the lanes take the table data. Scan shift
    // is left out, as in sign-off.
    always @* begin
        assume (clk != clk_past);
        if (~rising)
            assume (inputs == inputs_past);
        assume (~write | from_table);
        assume (~scan_enable);
    end

    // -----------------------------------------------------------------------
    // Outputs in every half cycle
    // -----------------------------------------------------------------------

    always @*
        assert ((gate_hit == gold_hit) && (gate_cos_sin == gold_cos_sin));

endmodule
