module mbf_part #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fe_phase,
    input  logic [63:0] fe_data,
    input  logic        prm_valid,
    input  logic [1:0]  prm_type,
    input  logic [3:0]  prm_addr,
    input  logic [95:0] prm_data,
    output logic [35:0] sum_data,
    output logic        sum_valid,
    output logic        sum_pair,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    int cycle = 0;

    assign sum_data = '0;
    assign sum_valid = 1'b0;
    assign sum_pair = 1'b0;
    assign scan_out = '0;

    // the bench counts rising edges the same way
    always @(posedge clk) begin
        if (prm_valid === 1'b1) begin
            $display("PRM %m %0d %0d %0d %024h", cycle, prm_type, prm_addr, prm_data);
        end else if (prm_valid !== 1'b0 && cycle > 8) begin
            $display("PRM %m %0d unknown", cycle);
        end
        cycle <= cycle + 1;
    end

endmodule
