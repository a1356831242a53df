// Drives sum_pair of partition 2 unknown for three cycles some time after
// reset, and bit 3 of the uplink word unknown for one cycle after its first
// sample word. The four-state check must report both.
module unknown_output;

    initial begin
        repeat (40) @(negedge mbf_tile_tb.clk);
        force mbf_tile_tb.dut.u_part2.sum_pair = 1'bx;
        repeat (3) @(negedge mbf_tile_tb.clk);
        release mbf_tile_tb.dut.u_part2.sum_pair;
    end

    initial begin
        wait (mbf_tile_tb.dut.ul_data[19] === 1'b1);
        @(posedge mbf_tile_tb.clk);
        force mbf_tile_tb.dut.ul_data[3] = 1'bx;
        @(posedge mbf_tile_tb.clk);
        release mbf_tile_tb.dut.ul_data[3];
    end

endmodule

bind mbf_tile_tb unknown_output fault ();
