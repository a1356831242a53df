module mbf_sum_port (
    input  logic        clk,
    input  logic        rst,
    input  logic        pair0,
    input  logic        pair1,
    input  logic [71:0] sums,
    output logic [35:0] sum_data,
    output logic        sum_valid,
    output logic        sum_pair
);

    logic valid_q;

    always_ff @(posedge clk) begin
        if (pair1) begin
            sum_data <= sums[71:36];
        end else begin
            sum_data <= sums[35:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
            sum_pair <= 1'b0;
        end else begin
            valid_q <= pair0 || pair1;
            sum_pair <= pair1;
        end
    end

    // sum_valid must also be low in the reset cycle itself
    assign sum_valid = valid_q && !rst;

endmodule
