// ---------------------------------------------------------------------------
// vpu_ahb_slave.sv    AHB-Lite slave front end, fabric domain
// ---------------------------------------------------------------------------

module vpu_ahb_slave (
    input  logic        fabric_clk,
    input  logic        ahb_hresetn,
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    output logic        host_valid,
    output logic        host_write,
    output logic [13:0] host_address,
    input  logic        host_done,
    input  logic        host_error,
    input  logic [31:0] host_read_data
);

    // HRESETn is synchronous to HCLK and is used directly, so the slave
    // takes a transfer in the first cycle in which HRESETn is high.
    logic fabric_rst;

    assign fabric_rst = ~ahb_hresetn;

    // -----------------------------------------------------------------------
    // Address phase
    // -----------------------------------------------------------------------

    logic accept;
    logic legal;

    assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

    // Held for the bridge until the next address phase
    always_ff @(posedge fabric_clk) begin
        if (ahb_hreadyout & accept) begin
            host_write <= ahb_hwrite;
            host_address <= ahb_haddr[15:2];
        end
    end

    // -----------------------------------------------------------------------
    // Data phase and response
    // -----------------------------------------------------------------------

    // HREADYOUT low with HRESP high and no transfer waiting is the first
    // cycle of an ERROR response.
    always_ff @(posedge fabric_clk) begin
        if (fabric_rst) begin
            host_valid <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end else if (host_valid) begin
            if (host_done) begin
                host_valid <= 1'b0;
                ahb_hreadyout <= ~host_error;
                ahb_hresp <= host_error;
            end
        end else if (~ahb_hreadyout) begin
            ahb_hreadyout <= 1'b1;
        end else if (accept) begin
            host_valid <= legal;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= ~legal;
        end else begin
            ahb_hresp <= 1'b0;
        end
    end

    assign ahb_hrdata = host_read_data;

endmodule
