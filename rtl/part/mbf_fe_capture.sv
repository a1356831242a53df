module mbf_fe_capture (
    input  logic        clk,
    input  logic [15:0] fe_bits,
    output logic [15:0] samples
);

    always_ff @(posedge clk) begin
        samples <= fe_bits;
    end

endmodule
