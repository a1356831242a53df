module mbf_line_seq (
    input  logic       clk,
    input  logic       rst_n_q,
    input  logic       line_start,
    input  logic [3:0] line,
    output logic       read_enable,
    output logic [7:0] read_address,
    output logic       burst_valid,
    output logic [3:0] burst_group
);

    localparam logic [4:0] HOLD_OFF = 5'd24;

    logic [4:0] count_q;
    logic [3:0] line_q;
    logic       accept;

    // count_q is k in cycle k + 1 after an accepted line-start symbol, up to
    // the end of the hold-off, and 0 when idle
    assign accept = line_start & (count_q == 5'd0);

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            count_q <= 5'd0;
        end else if (accept) begin
            count_q <= 5'd1;
        end else if (count_q == HOLD_OFF) begin
            count_q <= 5'd0;
        end else if (count_q != 5'd0) begin
            count_q <= count_q + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            line_q <= line;
        end
    end

    // Group 0 is addressed straight from the decoded symbol, because the
    // macro registers the address itself. Groups 1 to 15 follow from count_q.
    assign read_enable = accept | ((count_q != 5'd0) & ~count_q[4]);
    assign read_address = {accept ? line : line_q, count_q[3:0]};

    // group at the macro outputs
    always_ff @(posedge clk) begin
        burst_valid <= rst_n_q & read_enable;
    end

    always_ff @(posedge clk) begin
        burst_group <= count_q[3:0];
    end

endmodule
