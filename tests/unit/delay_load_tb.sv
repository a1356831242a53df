module delay_load_tb;

    parameter int LANES = 32;
    localparam int NOMINAL = 32 / LANES;
    localparam int DELAY_MIN = 32;
    localparam int DELAY_MAX = 480;
    localparam int REPORTED = 10;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         fe_phase = 1'b0;
    logic [15:0]  fe_bits = '0;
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
    logic [63:0]  pending_mask;
    logic [6:0]   column_load;
    logic         word_write;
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
    logic [111:0] west_values;
    logic [111:0] east_values;

    // partition control in front of both delay lines of one slice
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
        .control     (control),
        .mask        (pending_mask)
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

    mbf_delay_line #(
        .LANES (LANES)
    ) u_west (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .column_load   (column_load),
        .word_write    (word_write),
        .write_address (write_address),
        .write_sample  (fe_bits[7:0]),
        .load          (entry_valid && !entry_group[0]),
        .load_slot     (entry_group[3:1]),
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
        .values        (west_values)
    );

    mbf_delay_line #(
        .LANES (LANES)
    ) u_east (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .column_load   (column_load),
        .word_write    (word_write),
        .write_address (write_address),
        .write_sample  (fe_bits[15:8]),
        .load          (entry_valid && entry_group[0]),
        .load_slot     (entry_group[3:1]),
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
        .values        (east_values)
    );

    // engines by the group that loads them, west slot k for group 2k
    logic [8:0] engine_delay [16];
    logic [1:0] engine_count [16];

    for (genvar k = 0; k < 8; k++) begin : g_probe
        assign engine_delay[2 * k] = u_west.g_element[k].u_engine.delay;
        assign engine_count[2 * k] = u_west.g_element[k].u_engine.count;
        assign engine_delay[2 * k + 1] = u_east.g_element[k].u_engine.delay;
        assign engine_count[2 * k + 1] = u_east.g_element[k].u_engine.count;
    end

    always #5 clk = ~clk;

    // expected engine state
    int delay [16];
    int phase [16];
    int rate [16];
    int loaded [16];
    bit tracked [16];
    bit waiting [16];
    int errors = 0;
    int engine_checks = 0;
    int waiting_checks = 0;
    int loads = 0;
    int updates = 0;

    function automatic int expected_count(int g);
        int sum;

        sum = phase[g] + NOMINAL * rate[g];
        if (sum >= 65536 && delay[g] != DELAY_MIN) begin
            return NOMINAL + 1;
        end else if (sum < 0 && delay[g] != DELAY_MAX) begin
            return NOMINAL - 1;
        end
        return NOMINAL;
    endfunction

    task automatic check_engines(int cycle);
        for (int g = 0; g < 16; g++) begin
            if (tracked[g]) begin
                engine_checks++;
                if (waiting[g]) begin
                    waiting_checks++;
                end
                if (engine_delay[g] !== 9'(delay[g]) || engine_count[g] !== 2'(expected_count(g))) begin
                    errors++;
                    if (errors <= REPORTED) begin
                        $error("cycle %0d group %0d: engine delay %0d count %0d, expected %0d and %0d from its entry in cycle %0d%s",
                               cycle, g, engine_delay[g], engine_count[g], delay[g], expected_count(g), loaded[g],
                               waiting[g] ? ", its entry of this load still to come" : "");
                    end
                end
            end
        end
    endtask

    task automatic step_model(int cycle);
        int sum;
        int moved;

        if (start) begin
            for (int g = 0; g < 16; g++) begin
                waiting[g] = tracked[g];
            end
        end

        if (update) begin
            updates++;
        end

        for (int g = 0; g < 16; g++) begin
            if (entry_valid && entry_group == 4'(g)) begin
                delay[g] = int'(entry[8:0]);
                if (delay[g] < DELAY_MIN) begin
                    delay[g] = DELAY_MIN;
                end else if (delay[g] > DELAY_MAX) begin
                    delay[g] = DELAY_MAX;
                end
                rate[g] = int'($signed(entry[23:9]));
                phase[g] = 0;
                loaded[g] = cycle;
                tracked[g] = 1'b1;
                waiting[g] = 1'b0;
                loads++;
            end else if (update && tracked[g]) begin
                sum = phase[g] + NOMINAL * rate[g];
                moved = delay[g] + NOMINAL - expected_count(g);
                phase[g] = (sum + 65536) % 65536;
                delay[g] = moved;
            end
        end
    endtask

    // Each stimulus line holds the inputs of one cycle. The engines are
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

        for (int g = 0; g < 16; g++) begin
            tracked[g] = 1'b0;
            waiting[g] = 1'b0;
            loaded[g] = 0;
        end

        cycle = 0;
        while ($fscanf(file, "%d %d %h %d %d %d %h",
                       reset_in, phase_in, bits_in, valid_in, type_in, addr_in, entry_in) == 7) begin
            @(negedge clk);
            rst = 1'(reset_in);
            fe_phase = 1'(phase_in);
            fe_bits = 16'(bits_in);
            prm_valid = 1'(valid_in);
            prm_type = 2'(type_in);
            prm_addr = 4'(addr_in);
            prm_data = {72'd0, 24'(entry_in)};
            #1;
            check_engines(cycle);
            step_model(cycle);
            cycle++;
        end
        $fclose(file);

        $display("CHECKS engines %0d waiting %0d loads %0d updates %0d ERRORS %0d",
                 engine_checks, waiting_checks, loads, updates, errors);
        if (errors != 0) begin
            $fatal(1, "delay engine load test failed");
        end
        $display("DONE %0d", cycle);
        $finish;
    end

endmodule
