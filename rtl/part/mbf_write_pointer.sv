module mbf_write_pointer (
    input  logic       clk,
    input  logic       rst,
    input  logic       fe_phase,
    output logic [6:0] column_load,
    output logic       word_write,
    output logic [5:0] write_address,
    output logic [8:0] pointer,
    output logic       full
);

    logic write_enable;

    assign write_enable = fe_phase && !rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            pointer <= '0;
        end else if (write_enable) begin
            pointer <= pointer + 9'd1;
        end
    end

    // set once sample 511 is in every delay line
    always_ff @(posedge clk) begin
        if (rst) begin
            full <= 1'b0;
        end else if (write_enable && (pointer == 9'd511)) begin
            full <= 1'b1;
        end
    end

    // samples 0 to 6 of a word go to the write buffers, sample 7 completes it
    for (genvar j = 0; j < 7; j++) begin : g_column
        assign column_load[j] = write_enable && (pointer[2:0] == 3'(j));
    end

    assign word_write = write_enable && (pointer[2:0] == 3'd7);
    assign write_address = pointer[8:3];

endmodule
