module tile_forward_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [255:0] fe_data = '0;
    logic         fe_phase;
    logic [8:0]   dl_data = '0;
    logic [19:0]  ul_data;
    logic [19:0]  scan_out;
    int           cycle = 0;

    mbf_tile dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .fe_data  (fe_data),
        .fe_phase (fe_phase),
        .dl_data  (dl_data),
        .ul_data  (ul_data),
        .scan_en  (1'b0),
        .scan_in  ('0),
        .scan_out (scan_out)
    );

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // symbols change at the falling edge, so the value seen in a cycle is
    // the one printed with that cycle's number
    task automatic symbol(logic [8:0] value);
        @(negedge clk);
        dl_data = value;
        $display("DL %0d %03h", cycle, value);
    endtask

    task automatic forward(logic [3:0] argument, logic [7:0] address, logic [95:0] data);
        symbol({1'b1, 4'd4, argument});
        symbol({1'b0, address});
        for (int i = 0; i < 12; i++) begin
            symbol({1'b0, data[8 * i +: 8]});
        end
        $display("FORWARD %0d %0d %0d %024h", cycle, argument[1:0], address[3:0], data);
        symbol(9'h000);
    endtask

    task automatic configure(logic [3:0] register, logic [15:0] value);
        symbol({1'b1, 4'd1, register});
        symbol({1'b0, value[7:0]});
        symbol({1'b0, value[15:8]});
        $display("CONFIG %0d %0d %04h", cycle, register, value);
        symbol(9'h000);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        $display("T0 %0d", cycle);
        repeat (6) symbol(9'h000);

        forward(4'd2, 8'hab, 96'h0123_4567_89ab_cdef_fedc_ba98);
        repeat (10) symbol(9'h000);
        for (int p = 0; p < 4; p++) begin
            forward(4'(4 * p + p), 8'(p + 3), {$urandom, $urandom, $urandom});
            repeat (4) symbol(9'h000);
        end
        configure(4'd0, 16'h3c45);
        repeat (4) symbol(9'h000);
        configure(4'd7, 16'h1111);
        repeat (20) symbol(9'h000);
        $display("DONE %0d", cycle);
        $finish;
    end

endmodule
