module mbf_fe_capture (
    input  logic        clk,
    input  logic [15:0] fe_bits,
    output logic [63:0] west_data,
    output logic [63:0] east_data
);

    logic [15:0] fe_q;

    always_ff @(posedge clk) begin
        fe_q <= fe_bits;
    end

    // the write mask picks the bit of the current sample in each slot
    for (genvar k = 0; k < 8; k++) begin : g_slot
        assign west_data[8 * k +: 8] = {8{fe_q[k]}};
        assign east_data[8 * k +: 8] = {8{fe_q[8 + k]}};
    end

endmodule
