// ---------------------------------------------------------------------------
// vpu_host.sv    AHB-Lite host port, crossing and registers
// ---------------------------------------------------------------------------

module vpu_host (
    input  logic         fabric_clk,
    input  logic         ahb_hresetn,
    input  logic         ahb_hsel,
    input  logic [15:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,

    input  logic         clk,
    input  logic         rst,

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

    logic        host_valid;
    logic        host_write;
    logic [13:0] host_address;
    logic        host_done;
    logic        host_error;
    logic [31:0] host_read_data;

    logic        access_valid;
    logic        access_write;
    logic [13:0] access_address;
    logic [31:0] access_write_data;
    logic        access_ready;
    logic        access_done;
    logic        access_error;
    logic [31:0] access_read_data;

    // -----------------------------------------------------------------------
    // Fabric domain
    // -----------------------------------------------------------------------

    vpu_ahb_slave u_slave (
        .fabric_clk     (fabric_clk),
        .ahb_hresetn    (ahb_hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .host_valid     (host_valid),
        .host_write     (host_write),
        .host_address   (host_address),
        .host_done      (host_done),
        .host_error     (host_error),
        .host_read_data (host_read_data)
    );

    // -----------------------------------------------------------------------
    // Crossing
    // -----------------------------------------------------------------------

    vpu_cdc_bridge u_bridge (
        .fabric_clk        (fabric_clk),
        .ahb_hresetn       (ahb_hresetn),
        .host_valid        (host_valid),
        .host_write        (host_write),
        .host_address      (host_address),
        .host_write_data   (ahb_hwdata),
        .host_done         (host_done),
        .host_error        (host_error),
        .host_read_data    (host_read_data),
        .clk               (clk),
        .rst               (rst),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_ready      (access_ready),
        .access_done       (access_done),
        .access_error      (access_error),
        .access_read_data  (access_read_data)
    );

    // -----------------------------------------------------------------------
    // Core domain
    // -----------------------------------------------------------------------

    vpu_csr u_csr (
        .clk                   (clk),
        .rst                   (rst),
        .access_valid          (access_valid),
        .access_write          (access_write),
        .access_address        (access_address),
        .access_write_data     (access_write_data),
        .access_ready          (access_ready),
        .access_done           (access_done),
        .access_error          (access_error),
        .access_read_data      (access_read_data),
        .status_busy           (status_busy),
        .bad_descriptor        (bad_descriptor),
        .denominator_saturated (denominator_saturated),
        .gain_write_blocked    (gain_write_blocked),
        .epsilon               (epsilon),
        .mem_req               (mem_req),
        .mem_req_store         (mem_req_store),
        .mem_select            (mem_select),
        .mem_write             (mem_write),
        .mem_addr              (mem_addr),
        .mem_write_data        (mem_write_data),
        .mem_lock              (mem_lock),
        .mem_grant             (mem_grant),
        .mem_read_data         (mem_read_data)
    );

endmodule
