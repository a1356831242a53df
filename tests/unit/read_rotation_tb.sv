module read_rotation_tb;

    parameter int LANES = 32;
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

    logic [7:0] next_valid;

    for (genvar k = 0; k < 8; k++) begin : g_probe
        assign next_valid[k] = dut.g_element[k].u_prefetch.next_valid;
    end

    always #5 clk = ~clk;

    int since_reset = -1;
    int due [8];
    int load_refill [8];
    logic [7:0] valid_before = '0;
    int errors = 0;
    int refills = 0;
    int refills_by_slot [8];
    int full_turns = 0;
    int loads = 0;
    int resets = 0;

    task automatic error(string message);
        errors++;
        if (errors <= REPORTED) begin
            $error("%s", message);
        end
    endtask

    // Slot k's turn comes in the cycles in which since_reset mod 8 is k. An
    // empty next slice at its turn in a running line is read then, and is
    // valid two cycles later. The start words of a load arrive four cycles
    // after its entry.
    task automatic check_slices(int cycle);
        for (int k = 0; k < 8; k++) begin
            if ($isunknown(next_valid[k])) begin
                if (load_refill[k] >= 0 || due[k] >= 0) begin
                    error($sformatf("cycle %0d slot %0d: next_valid unknown", cycle, k));
                end
            end else if (due[k] == cycle) begin
                if (next_valid[k] !== 1'b1) begin
                    error($sformatf("cycle %0d slot %0d: next slice empty at the turn in cycle %0d (%0d cycles from reset) and not refilled",
                                    cycle, k, cycle - 2, since_reset - 2));
                end else begin
                    refills++;
                    refills_by_slot[k]++;
                end
            end else if (next_valid[k] === 1'b1 && valid_before[k] === 1'b0 && load_refill[k] != cycle) begin
                error($sformatf("cycle %0d slot %0d: next slice refilled by a read in cycle %0d (%0d cycles from reset), outside the slot's turn",
                                cycle, k, cycle - 2, since_reset - 2));
            end
            if (due[k] <= cycle) begin
                due[k] = -1;
            end
            if (load_refill[k] <= cycle) begin
                load_refill[k] = -1;
            end
        end
    endtask

    task automatic step_model(int cycle);
        int k;

        k = since_reset % 8;
        if (rotate && since_reset >= 0) begin
            if (next_valid[k] === 1'b0) begin
                due[k] = cycle + 2;
            end else begin
                full_turns++;
            end
        end

        if (load) begin
            due[load_slot] = -1;
            load_refill[load_slot] = cycle + 4;
            loads++;
        end

        valid_before = next_valid;
    endtask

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
            due[k] = -1;
            load_refill[k] = -1;
            refills_by_slot[k] = 0;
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

            // no refill is owed across a reset
            if (rst) begin
                if (since_reset >= 0) begin
                    resets++;
                end
                since_reset = -1;
                for (int k = 0; k < 8; k++) begin
                    due[k] = -1;
                    load_refill[k] = -1;
                end
            end else begin
                since_reset++;
                check_slices(cycle);
            end

            step_model(cycle);
            cycle++;
        end
        $fclose(file);

        $display("SLOTS %0d %0d %0d %0d %0d %0d %0d %0d", refills_by_slot[0], refills_by_slot[1], refills_by_slot[2],
                 refills_by_slot[3], refills_by_slot[4], refills_by_slot[5], refills_by_slot[6], refills_by_slot[7]);
        $display("CHECKS refills %0d full %0d loads %0d resets %0d ERRORS %0d", refills, full_turns, loads, resets, errors);
        if (errors != 0) begin
            $fatal(1, "read rotation test failed");
        end
        $display("DONE %0d", cycle);
        $finish;
    end

endmodule
