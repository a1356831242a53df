module delay_line_tb;

    parameter int LANES = 32;
    localparam int NOMINAL = 32 / LANES;
    localparam int DELAY_MIN = 32;
    localparam int DELAY_MAX = 480;
    localparam int REPORTED = 10;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         fe_phase = 1'b0;
    logic [7:0]   fe_bits = '0;
    logic         prm_valid = 1'b0;
    logic [1:0]   prm_type = '0;
    logic [3:0]   prm_addr = '0;
    logic [95:0]  prm_data = '0;

    logic         start_next;
    logic         start;
    logic         entry_valid;
    logic         entry_last;
    logic [3:0]   entry_group;
    logic [95:0]  entry;
    logic [14:0]  control;
    logic [6:0]   column_load;
    logic         word_write;
    logic         write_enable;
    logic [5:0]   write_address;
    logic [8:0]   write_pointer;
    logic         full;
    logic         commit;
    logic         update;
    logic         rotate;
    logic [2:0]   turn;
    logic [8:0]   position;
    logic         stage1_enable;
    logic         stage2_enable;
    logic         pair0;
    logic         pair1;
    logic         load;
    logic [2:0]   load_slot;
    logic [111:0] values;

    // partition control in front of one delay line, as in slice 0's west macro
    mbf_param_rx u_param_rx (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .prm_valid   (prm_valid),
        .prm_type    (prm_type),
        .prm_addr    (prm_addr),
        .prm_data    (prm_data),
        .start_next  (start_next),
        .start       (start),
        .entry_valid (entry_valid),
        .entry_last  (entry_last),
        .entry_group (entry_group),
        .entry       (entry),
        .control     (control)
    );

    mbf_write_pointer u_write_pointer (
        .clk           (clk),
        .rst           (rst),
        .fe_phase      (fe_phase),
        .column_load   (column_load),
        .word_write    (word_write),
        .write_address (write_address),
        .pointer       (write_pointer),
        .full          (full)
    );

    mbf_line_control #(
        .LANES (LANES)
    ) u_line_control (
        .clk           (clk),
        .rst           (rst),
        .fe_phase      (fe_phase),
        .start_next    (start_next),
        .start         (start),
        .last          (entry_last),
        .write_pointer (write_pointer),
        .full          (full),
        .commit        (commit),
        .update        (update),
        .rotate        (rotate),
        .turn          (turn),
        .position      (position),
        .stage1_enable (stage1_enable),
        .stage2_enable (stage2_enable),
        .pair0         (pair0),
        .pair1         (pair1)
    );

    assign write_enable = (|column_load) || word_write;

    assign load = entry_valid && !entry_group[0];
    assign load_slot = entry_group[3:1];

    mbf_delay_line #(
        .LANES (LANES)
    ) dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .column_load   (column_load),
        .word_write    (word_write),
        .write_address (write_address),
        .write_sample  (fe_bits),
        .load          (load),
        .load_slot     (load_slot),
        .load_delay    (entry[8:0]),
        .load_rate     (entry[23:9]),
        .update        (update),
        .live          (full),
        .rotate        (rotate),
        .turn          (turn),
        .position      (position),
        .clear         (1'b1),
        .mask          ('0),
        .leak          (4'd4),
        .step          (10'd64),
        .values        (values)
    );

    // prefetch slices of each element
    logic [7:0] current_word [8];
    logic [7:0] next_word [8];
    logic [7:0] next_valid;

    for (genvar k = 0; k < 8; k++) begin : g_probe
        assign current_word[k] = dut.g_element[k].u_prefetch.current_word;
        assign next_word[k] = dut.g_element[k].u_prefetch.next_word;
        assign next_valid[k] = dut.g_element[k].u_prefetch.next_valid;
    end

    always #5 clk = ~clk;

    // samples as written, by slot, and each element's delay engine
    logic [511:0] samples [8];
    int           delay [8];
    int           phase [8];
    int           rate [8];
    int           loaded [8];
    bit           tracked [8];
    int           errors = 0;
    int           current_checks = 0;
    int           next_checks = 0;
    int           loads = 0;
    int           updates = 0;

    function automatic logic [7:0] stored_word(int slot, int word);
        return samples[slot][8 * (word % 64) +: 8];
    endfunction

    task automatic report(int cycle, int slot, string slice, logic [7:0] seen, int word, int pointer);
        errors++;
        if (errors <= REPORTED) begin
            $error("cycle %0d slot %0d: %s slice %h, stored word %0d holds %h (read pointer %0d, loaded in cycle %0d)",
                   cycle, slot, slice, seen, word % 64, stored_word(slot, word), pointer, loaded[slot]);
        end
    endtask

    task automatic check_slices(int cycle);
        int pointer;
        int word;

        for (int k = 0; k < 8; k++) begin
            if (tracked[k]) begin
                pointer = (int'(position) - delay[k] + 512) % 512;
                word = pointer / 8;

                // every line starts after the fill, so both words must be written
                if ($isunknown({stored_word(k, word + 1), stored_word(k, word)})) begin
                    errors++;
                    $error("cycle %0d slot %0d: read pointer %0d lies in an unwritten word", cycle, k, pointer);
                end

                // current word from the cycle after the first start word's capture
                if (cycle >= loaded[k] + 3) begin
                    current_checks++;
                    if (current_word[k] !== stored_word(k, word)) begin
                        report(cycle, k, "current", current_word[k], word, pointer);
                    end
                end

                if (next_valid[k] === 1'b1) begin
                    next_checks++;
                    if (next_word[k] !== stored_word(k, word + 1)) begin
                        report(cycle, k, "next", next_word[k], word + 1, pointer);
                    end
                end else if (next_valid[k] !== 1'b0) begin
                    errors++;
                    $error("cycle %0d slot %0d: next_valid unknown", cycle, k);
                end
            end
        end
    endtask

    task automatic step_model(int cycle);
        int increment;
        int sum;
        int count;
        int moved;

        if (write_enable) begin
            for (int k = 0; k < 8; k++) begin
                samples[k][write_pointer] = fe_bits[k];
            end
        end

        if (start) begin
            for (int k = 0; k < 8; k++) begin
                tracked[k] = 1'b0;
            end
        end

        if (update) begin
            updates++;
        end

        for (int k = 0; k < 8; k++) begin
            if (load && load_slot == 3'(k)) begin
                delay[k] = int'(entry[8:0]);
                if (delay[k] < DELAY_MIN) begin
                    delay[k] = DELAY_MIN;
                end else if (delay[k] > DELAY_MAX) begin
                    delay[k] = DELAY_MAX;
                end
                rate[k] = int'($signed(entry[23:9]));
                phase[k] = 0;
                loaded[k] = cycle;
                tracked[k] = 1'b1;
                loads++;
            end else if (update) begin
                increment = NOMINAL * rate[k];
                sum = phase[k] + increment;
                count = NOMINAL;
                if (sum >= 65536) begin
                    count = NOMINAL + 1;
                end else if (sum < 0) begin
                    count = NOMINAL - 1;
                end
                phase[k] = (sum + 65536) % 65536;
                moved = delay[k] + NOMINAL - count;
                if (moved >= DELAY_MIN && moved <= DELAY_MAX) begin
                    delay[k] = moved;
                end
            end
        end
    endtask

    // Each stimulus line holds the inputs of one cycle. The slices are
    // checked at the falling edge, once the inputs of that cycle are applied.
    initial begin
        string path;
        int file;
        int cycle;
        int reset_in;
        int phase_in;
        int bits_in;
        int valid_in;
        int type_in;
        int addr_in;
        int entry_in;

        if (!$value$plusargs("stimulus=%s", path)) begin
            $fatal(1, "no +stimulus=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        for (int k = 0; k < 8; k++) begin
            tracked[k] = 1'b0;
            loaded[k] = 0;
        end

        cycle = 0;
        while ($fscanf(file, "%d %d %h %d %d %d %h",
                       reset_in, phase_in, bits_in, valid_in, type_in, addr_in, entry_in) == 7) begin
            @(negedge clk);
            rst = 1'(reset_in);
            fe_phase = 1'(phase_in);
            fe_bits = 8'(bits_in);
            prm_valid = 1'(valid_in);
            prm_type = 2'(type_in);
            prm_addr = 4'(addr_in);
            prm_data = {72'd0, 24'(entry_in)};
            #1;
            check_slices(cycle);
            step_model(cycle);
            cycle++;
        end
        $fclose(file);

        $display("CHECKS current %0d next %0d loads %0d updates %0d ERRORS %0d",
                 current_checks, next_checks, loads, updates, errors);
        if (errors != 0) begin
            $fatal(1, "delay line prefetch test failed");
        end
        $display("DONE %0d", cycle);
        $finish;
    end

endmodule
