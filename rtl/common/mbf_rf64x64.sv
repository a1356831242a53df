module mbf_rf64x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ren,
    input  logic [5:0]  raddr,
    output logic [63:0] rdata,
    input  logic        wen,
    input  logic [5:0]  waddr,
    input  logic [63:0] wdata
);

    logic rclk;
    logic wclk;

    // The macro's clock pins draw power on every edge whatever the enables
    // say, so each port is clocked only in a cycle that uses it.
    mbf_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (ren),
        .scan_en (scan_en),
        .gclk    (rclk)
    );

    mbf_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (wen),
        .scan_en (scan_en),
        .gclk    (wclk)
    );

    // whole words only
    fakeregfile_64x64 u_regfile (
        .rclk      (rclk),
        .wclk      (wclk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ('1)
    );

endmodule
