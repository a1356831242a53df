module delay_engine_tb;

    parameter int LANES = 32;
    localparam int PERIOD = 64 / LANES;

    logic        clk = 1'b0;
    logic        load = 1'b0;
    logic [8:0]  delay_in = '0;
    logic [14:0] rate_in = '0;
    logic        update = 1'b0;
    logic [1:0]  count;
    logic [8:0]  delay;

    mbf_delay_engine #(.LANES(LANES)) dut (
        .clk      (clk),
        .scan_en  (1'b0),
        .load     (load),
        .delay_in (delay_in),
        .rate_in  (rate_in),
        .update   (update),
        .count    (count),
        .delay    (delay)
    );

    always #5 clk = ~clk;

    initial begin
        string path;
        int file;
        int number;
        int start;
        int rate;
        int updates;

        if (!$value$plusargs("cases=%s", path)) begin
            $fatal(1, "no +cases=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        number = 0;
        while ($fscanf(file, "%d %d %d", start, rate, updates) == 3) begin
            @(negedge clk);
            load = 1'b1;
            delay_in = 9'(start);
            rate_in = 15'(rate);
            @(negedge clk);
            load = 1'b0;
            $display("LOAD %0d %0d", number, delay);

            // one update per period, as the lanes issue them
            for (int n = 0; n < updates; n++) begin
                update = 1'b1;
                #1;
                $display("STEP %0d %0d %0d", number, n, count);
                @(negedge clk);
                update = 1'b0;
                $display("DELAY %0d %0d %0d", number, n + 1, delay);
                repeat (PERIOD - 1) @(negedge clk);
            end
            number++;
        end
        $fclose(file);
        $display("DONE %0d", number);
        $finish;
    end

endmodule
