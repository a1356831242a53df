module partition_tb;

    parameter int LANES = 32;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        fe_phase = 1'b0;
    logic [63:0] fe_data = '0;
    logic        prm_valid = 1'b0;
    logic [1:0]  prm_type = '0;
    logic [3:0]  prm_addr = '0;
    logic [95:0] prm_data = '0;
    logic [35:0] sum_data;
    logic        sum_valid;
    logic        sum_pair;
    logic [3:0]  scan_out;

    mbf_part #(.LANES(LANES)) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .fe_phase  (fe_phase),
        .fe_data   (fe_data),
        .prm_valid (prm_valid),
        .prm_type  (prm_type),
        .prm_addr  (prm_addr),
        .prm_data  (prm_data),
        .sum_data  (sum_data),
        .sum_valid (sum_valid),
        .sum_pair  (sum_pair),
        .scan_en   (1'b0),
        .scan_in   ('0),
        .scan_out  (scan_out)
    );

    always #5 clk = ~clk;

    // Each stimulus line holds the inputs of one cycle. The outputs of that
    // cycle are read at the falling edge, before the inputs change.
    initial begin
        string path;
        int file;
        int cycle;
        int fields;
        logic reset_in;
        logic phase_in;
        logic [63:0] data_in;
        logic valid_in;
        logic [1:0] type_in;
        logic [3:0] addr_in;
        logic [95:0] entry_in;

        if (!$value$plusargs("stimulus=%s", path)) begin
            $fatal(1, "no +stimulus=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        cycle = 0;
        forever begin
            fields = $fscanf(file, "%b %b %h %b %d %d %h", reset_in, phase_in, data_in, valid_in,
                             type_in, addr_in, entry_in);
            if (fields != 7) begin
                break;
            end
            @(negedge clk);
            if (sum_valid === 1'b1) begin
                $display("SUM %0d %0d %09h", cycle, sum_pair, sum_data);
            end else if (sum_valid !== 1'b0 && cycle > 4) begin
                $display("UNKNOWN %0d", cycle);
            end
            rst_n = reset_in;
            fe_phase = phase_in;
            fe_data = data_in;
            prm_valid = valid_in;
            prm_type = type_in;
            prm_addr = addr_in;
            prm_data = entry_in;
            cycle++;
        end
        $fclose(file);
        $display("DONE %0d", cycle);
        $finish;
    end

endmodule
