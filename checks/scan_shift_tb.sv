`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TILE
    localparam int WIDTH = 20;
`else
    localparam int WIDTH = 4;
`endif
    localparam int CYCLES = `SHIFT_CYCLES;

    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic [WIDTH-1:0] scan_in = '0;
    wire  [WIDTH-1:0] scan_out;
    logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

    always #5 clk = ~clk;

`ifdef SCAN_TILE
    wire        fe_phase;
    wire [19:0] ul_data;

    mbf_tile dut (
        .clk      (clk),
        .rst_n    (1'b0),
        .fe_data  (256'd0),
        .fe_phase (fe_phase),
        .dl_data  (9'd0),
        .ul_data  (ul_data),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`else
    wire [35:0] sum_data;
    wire        sum_valid;
    wire        sum_pair;

    mbf_part dut (
        .clk       (clk),
        .rst_n     (1'b0),
        .fe_phase  (1'b0),
        .fe_data   (64'd0),
        .prm_valid (1'b0),
        .prm_type  (2'd0),
        .prm_addr  (4'd0),
        .prm_data  (96'd0),
        .sum_data  (sum_data),
        .sum_valid (sum_valid),
        .sum_pair  (sum_pair),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // Each line gives the chain outputs after the previous rising edge and
    // the inputs that the next rising edge shifts in.
    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            scan_in = state[WIDTH-1:0];
            $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
        end
        $display("SHIFT DONE");
        $finish;
    end

endmodule
