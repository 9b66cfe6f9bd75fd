// ---------------------------------------------------------------------------
// vpu_sram_128x64.sv    128 x 64 SRAM with registered read data
// ---------------------------------------------------------------------------

module vpu_sram_128x64 (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [6:0]   address,
    input  logic [63:0]  write_data,
    output logic [63:0]  read_data
);

    logic [63:0]  macro_read_data;
    logic         read_issued;

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_read_data)
    );

    // Flop bank beside the macro
    always_ff @(posedge clk)
        read_issued <= enable & ~write;

    // The macro output also changes in a write cycle, so the bank loads
    // only after a read and holds its word otherwise.
    always_ff @(posedge clk)
        if (read_issued)
            read_data <= macro_read_data;

endmodule
