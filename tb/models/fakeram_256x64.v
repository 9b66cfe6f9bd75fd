// ---------------------------------------------------------------------------
// fakeram_256x64.v    Simulation model of the 256 x 64 SRAM macro
// ---------------------------------------------------------------------------

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [63:0]   rd_out;
    input  wire [7:0]    addr_in;
    input  wire          we_in;
    input  wire [63:0]   wd_in;
    input  wire          clk;
    input  wire          ce_in;

    reg [63:0] memory [0:255];

    // A write cycle returns the word it replaces
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule
