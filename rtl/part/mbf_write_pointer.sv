module mbf_write_pointer (
    input  logic        clk,
    input  logic        rst,
    input  logic        fe_phase,
    output logic        write_enable,
    output logic [5:0]  write_address,
    output logic [63:0] write_mask,
    output logic [8:0]  pointer,
    output logic        full
);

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

    assign write_address = pointer[8:3];
    assign write_mask = {8{8'b1 << pointer[2:0]}};

endmodule
