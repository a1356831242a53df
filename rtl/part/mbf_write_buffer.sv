module mbf_write_buffer (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [6:0]  column_load,
    input  logic [7:0]  sample,
    output logic [63:0] word
);

    // Columns 0 to 6 hold samples 0 to 6 of the word under the write
    // pointer. Sample 7 goes to the macro straight from the capture
    // register, in the cycle of the whole-word write.
    for (genvar j = 0; j < 7; j++) begin : g_column
        logic       column_clk;
        logic [7:0] column;

        mbf_clock_gate u_gate (
            .clk     (clk),
            .enable  (column_load[j]),
            .scan_en (scan_en),
            .gclk    (column_clk)
        );

        always_ff @(posedge column_clk) begin
            column <= sample;
        end

        for (genvar k = 0; k < 8; k++) begin : g_element
            assign word[8 * k + j] = column[k];
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_last
        assign word[8 * k + 7] = sample[k];
    end

endmodule
