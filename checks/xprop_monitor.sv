// Outputs are checked at each falling edge from the first rising edge that
// samples the level's own reset released, so a partition starts two cycles
// after the top.
module xprop_tile_monitor (
    input logic        clk,
    input logic        rst_n,
    input logic        fe_phase,
    input logic [19:0] ul_data
);

    bit in_reset;
    bit armed;
    bit sampling;
    int checked;
    int unknowns;

    always @(posedge clk) begin
        if (rst_n === 1'b0)
            in_reset <= 1'b1;
        else if (in_reset)
            armed <= 1'b1;
    end

    always @(negedge clk) begin
        if (armed) begin
            checked++;
            if (ul_data[19] === 1'b1)
                sampling = 1'b1;
            if ($isunknown({fe_phase, ul_data[19:16]}) || (sampling && $isunknown(ul_data))) begin
                unknowns++;
                if (unknowns <= 10)
                    $display("XPROP UNKNOWN %m cycle %0d: fe_phase %b ul_data %b", checked, fe_phase, ul_data);
            end
        end
    end

    final
        $display("XPROP SUMMARY %m checked %0d unknown %0d samples %0d", checked, unknowns, sampling);

endmodule

module xprop_part_monitor (
    input logic       clk,
    input logic       rst_n,
    input logic       sum_valid,
    input logic       sum_pair,
    input logic [3:0] scan_out
);

    bit in_reset;
    bit armed;
    int checked;
    int unknowns;

    always @(posedge clk) begin
        if (rst_n === 1'b0)
            in_reset <= 1'b1;
        else if (in_reset)
            armed <= 1'b1;
    end

    always @(negedge clk) begin
        if (armed) begin
            checked++;
            if ($isunknown({sum_valid, sum_pair, scan_out})) begin
                unknowns++;
                if (unknowns <= 10)
                    $display("XPROP UNKNOWN %m cycle %0d: sum_valid %b sum_pair %b scan_out %b",
                             checked, sum_valid, sum_pair, scan_out);
            end
        end
    end

    final
        $display("XPROP SUMMARY %m checked %0d unknown %0d", checked, unknowns);

endmodule

bind mbf_tile xprop_tile_monitor xprop_tile (.clk(clk), .rst_n(rst_n), .fe_phase(fe_phase), .ul_data(ul_data));
bind mbf_part xprop_part_monitor xprop_part (.clk(clk), .rst_n(rst_n), .sum_valid(sum_valid), .sum_pair(sum_pair),
                                            .scan_out(scan_out));
