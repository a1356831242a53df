module write_buffer_tb;

    parameter int LANES = 32;

    localparam int REPORTED = 10;
    localparam int SEGMENTS = 8;
    localparam int LOAD_AFTER = 600;

    // samples written between resets, the last segment ending the run
    localparam int SEGMENT_SAMPLES [SEGMENTS] = '{1031, 203, 86, 9, 42, 300, 13, 1100};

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

    // expected macro contents and the words being collected
    logic [63:0] expected [8][64];
    logic [63:0] collected [8];
    int          written = 0;
    bit          word_done = 1'b0;
    int          cycle = 0;
    bit          checking = 1'b0;
    event        check;

    int          word_checks = 0;
    int          words_written = 0;
    int          write_clocks [8];
    int          write_clocks_counted [8];
    int          read_clocks [8];
    int          errors = 0;

    // element of slot k in macro m = 2 s + h
    function automatic int element_of(int m, int k);
        int s = m / 2;
        int h = m % 2;
        int row = 4 * (s / 2) + k / 2;
        int column = 4 * (s % 2) + 2 * h + k % 2;

        return 8 * row + column;
    endfunction

    task automatic error(string message);
        errors++;
        if (errors <= REPORTED) begin
            $error("LANES %0d after cycle %0d: %s", LANES, cycle - 1, message);
        end
    endtask

    task automatic compare(int m, logic [63:0] stored [64]);
        for (int w = 0; w < 64; w++) begin
            word_checks++;
            if (stored[w] !== expected[m][w]) begin
                error($sformatf("macro %0d word %0d holds %h, expected %h (differs in %h), %0d samples since reset",
                                m, w, stored[w], expected[m][w], stored[w] ^ expected[m][w], written));
            end
        end
    endtask

    // write and read clocks of each macro's model
    for (genvar m = 0; m < 8; m++) begin : g_macro
        localparam int SLICE = m / 2;

        logic wclk;
        logic wen;
        logic rclk;
        logic ren;

        if (m % 2 == 0) begin : g_west
            assign wclk = dut.g_slice[SLICE].u_slice.u_line_west.u_macro.u_regfile.wclk;
            assign wen = dut.g_slice[SLICE].u_slice.u_line_west.u_macro.u_regfile.wen_in;
            assign rclk = dut.g_slice[SLICE].u_slice.u_line_west.u_macro.u_regfile.rclk;
            assign ren = dut.g_slice[SLICE].u_slice.u_line_west.u_macro.u_regfile.ren_in;

            always @(check) begin
                compare(m, dut.g_slice[SLICE].u_slice.u_line_west.u_macro.u_regfile.memory);
            end
        end else begin : g_east
            assign wclk = dut.g_slice[SLICE].u_slice.u_line_east.u_macro.u_regfile.wclk;
            assign wen = dut.g_slice[SLICE].u_slice.u_line_east.u_macro.u_regfile.wen_in;
            assign rclk = dut.g_slice[SLICE].u_slice.u_line_east.u_macro.u_regfile.rclk;
            assign ren = dut.g_slice[SLICE].u_slice.u_line_east.u_macro.u_regfile.ren_in;

            always @(check) begin
                compare(m, dut.g_slice[SLICE].u_slice.u_line_east.u_macro.u_regfile.memory);
            end
        end

        // The constraints drop hold from the columns to the macro's data
        // pins, because no column is clocked in a cycle that writes the word.
        logic [6:0] column_clocks;
        realtime last_write_edge = -1;
        realtime last_column_edge = -1;

        for (genvar j = 0; j < 7; j++) begin : g_column
            if (m % 2 == 0) begin : g_west
                assign column_clocks[j] = dut.g_slice[SLICE].u_slice.u_line_west.u_write_buffer.g_column[j].column_clk;
            end else begin : g_east
                assign column_clocks[j] = dut.g_slice[SLICE].u_slice.u_line_east.u_write_buffer.g_column[j].column_clk;
            end

            always @(posedge column_clocks[j]) begin
                last_column_edge = $realtime;
                if (checking && last_write_edge == $realtime) begin
                    error($sformatf("macro %0d column %0d clocked with the write port", m, j));
                end
            end
        end

        always @(posedge wclk) begin
            last_write_edge = $realtime;
            if (checking && last_column_edge == $realtime) begin
                error($sformatf("macro %0d write port clocked with a column", m));
            end
        end

        always @(posedge wclk) begin
            write_clocks[m]++;
            if (checking && wen !== 1'b1) begin
                error($sformatf("macro %0d write clock with write enable %b", m, wen));
            end
        end

        always @(posedge rclk) begin
            read_clocks[m]++;
            if (checking && ren !== 1'b1) begin
                error($sformatf("macro %0d read clock with read enable %b", m, ren));
            end
        end
    end

    // Sample n since reset goes to word (n mod 512) / 8, bit 8 k + n mod 8,
    // and the word reaches the macro with its last sample.
    task automatic advance(bit in_reset, bit phase, logic [63:0] data);
        int column;
        int address;

        word_done = 1'b0;
        if (in_reset) begin
            written = 0;
            for (int m = 0; m < 8; m++) begin
                collected[m] = 'x;
            end
        end else if (phase) begin
            column = written % 8;
            address = (written % 512) / 8;
            for (int m = 0; m < 8; m++) begin
                for (int k = 0; k < 8; k++) begin
                    collected[m][8 * k + column] = data[element_of(m, k)];
                end
                if (column == 7) begin
                    expected[m][address] = collected[m];
                end
            end
            if (column == 7) begin
                word_done = 1'b1;
                words_written++;
            end
            written++;
        end
    endtask

    // Outputs and macro contents are checked at the falling edge, before the
    // inputs of the cycle change. fe_data changes in every cycle, so that
    // the partition must take the vector of the cycle before a marked one.
    initial begin
        int          segment;
        int          reset_left;
        int          last_low;
        int          group;
        bit          in_reset;
        logic [63:0] data_before;
        int          resets;
        int          columns;
        int          longest;

        segment = 0;
        reset_left = 4;
        last_low = 0;
        group = 16;
        in_reset = 1'b1;
        data_before = '0;
        resets = 0;
        columns = 0;
        longest = 0;
        for (int m = 0; m < 8; m++) begin
            collected[m] = 'x;
            write_clocks[m] = 0;
            write_clocks_counted[m] = 0;
            read_clocks[m] = 0;
            for (int w = 0; w < 64; w++) begin
                expected[m][w] = 'x;
            end
        end

        forever begin
            @(negedge clk);

            // state after the edge that ended the cycle before
            advance(in_reset, fe_phase, data_before);
            longest = (written > longest) ? written : longest;
            checking = cycle > 4;
            if (checking) begin
                -> check;
                #1;
                for (int m = 0; m < 8; m++) begin
                    if (write_clocks[m] - write_clocks_counted[m] != int'(word_done)) begin
                        error($sformatf("macro %0d: %0d write clocks at the edge, expected %0d", m,
                                        write_clocks[m] - write_clocks_counted[m], int'(word_done)));
                    end
                end
            end
            for (int m = 0; m < 8; m++) begin
                write_clocks_counted[m] = write_clocks[m];
            end

            // reset after the segment's last sample, which is mid-word unless a multiple of 8
            if (reset_left == 0 && written == SEGMENT_SAMPLES[segment]) begin
                segment++;
                if (segment == SEGMENTS) begin
                    break;
                end
                $display("RESET cycle %0d after %0d samples, pointer %0d, column %0d", cycle, written,
                         written % 512, written % 8);
                resets++;
                columns |= 1 << (written % 8);
                reset_left = 4;
            end

            data_before = fe_data;
            in_reset = !rst_n;

            rst_n = reset_left == 0;
            if (reset_left > 0) begin
                reset_left--;
                last_low = cycle;
            end
            fe_phase = rst_n && (cycle >= last_low + 2) && ((cycle - last_low) % 2 == 0);
            fe_data = {$urandom(), $urandom()};

            // a line load in each long segment, so that reads run beside the writes
            if (rst_n && written == LOAD_AFTER && !fe_phase && SEGMENT_SAMPLES[segment] > 1000) begin
                group = 0;
            end
            prm_valid = group < 16;
            prm_type = (group == 15) ? 2'd1 : 2'd0;
            prm_addr = 4'(group);
            for (int slot = 0; slot < 4; slot++) begin
                prm_data[24 * slot +: 24] = {15'($signed($urandom_range(6000, 0)) - 3000), 9'($urandom_range(480, 32))};
            end
            if (group < 16) begin
                group++;
            end
            cycle++;
        end

        $display("WCLK %0d %0d %0d %0d %0d %0d %0d %0d", write_clocks[0], write_clocks[1], write_clocks[2],
                 write_clocks[3], write_clocks[4], write_clocks[5], write_clocks[6], write_clocks[7]);
        $display("RCLK %0d %0d %0d %0d %0d %0d %0d %0d", read_clocks[0], read_clocks[1], read_clocks[2],
                 read_clocks[3], read_clocks[4], read_clocks[5], read_clocks[6], read_clocks[7]);
        $display("CHECKS words %0d writes %0d resets %0d columns %02h longest %0d ERRORS %0d", word_checks,
                 words_written, resets, columns, longest, errors);
        $finish;
    end

endmodule
