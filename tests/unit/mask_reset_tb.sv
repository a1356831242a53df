module mask_reset_tb;

    parameter int LANES = 32;

    localparam int CYCLES = 4000;
    localparam int REPORTED = 10;
    localparam logic [63:0] MASK = 64'h8001_2040_0F0F_0F0F;
    localparam int MASK_ENTRY = 300;
    localparam int LOAD_MASKED = 1100;
    localparam int RESET_FIRST = 1700;
    localparam int RESET_LAST = 1703;
    localparam int LOADS [2] = '{2800, 3300};

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        fe_phase = 1'b0;
    logic [63:0] fe_data = '0;
    logic        prm_valid = 1'b0;
    logic        mask_valid = 1'b0;
    logic [1:0]  prm_type = '0;
    logic [3:0]  prm_addr = '0;
    logic [95:0] prm_data = '0;
    logic [35:0] sum_data [2];
    logic        sum_valid [2];
    logic        sum_pair [2];
    logic [3:0]  scan_out [2];

    // A takes the mask entry on top of the common bus, B never sees it
    mbf_part #(.LANES(LANES)) dut_a (
        .clk       (clk),
        .rst_n     (rst_n),
        .fe_phase  (fe_phase),
        .fe_data   (fe_data),
        .prm_valid (prm_valid || mask_valid),
        .prm_type  (prm_type),
        .prm_addr  (prm_addr),
        .prm_data  (prm_data),
        .sum_data  (sum_data[0]),
        .sum_valid (sum_valid[0]),
        .sum_pair  (sum_pair[0]),
        .scan_en   (1'b0),
        .scan_in   ('0),
        .scan_out  (scan_out[0])
    );

    mbf_part #(.LANES(LANES)) dut_b (
        .clk       (clk),
        .rst_n     (rst_n),
        .fe_phase  (fe_phase),
        .fe_data   (fe_data),
        .prm_valid (prm_valid),
        .prm_type  (prm_type),
        .prm_addr  (prm_addr),
        .prm_data  (prm_data),
        .sum_data  (sum_data[1]),
        .sum_valid (sum_valid[1]),
        .sum_pair  (sum_pair[1]),
        .scan_en   (1'b0),
        .scan_in   ('0),
        .scan_out  (scan_out[1])
    );

    always #5 clk = ~clk;

    // accumulators of A that are not zero, by element e = 8 row + col
    logic [63:0] nonzero;

    for (genvar e = 0; e < 64; e++) begin : g_probe
        localparam int ROW = e / 8;
        localparam int COLUMN = e % 8;
        localparam int SLICE = 2 * (ROW / 4) + COLUMN / 4;
        localparam int SLOT = 2 * (ROW % 4) + COLUMN % 2;

        if ((COLUMN % 4) / 2 == 0) begin : g_west
            assign nonzero[e] = |dut_a.g_slice[SLICE].u_slice.u_line_west.g_element[SLOT].u_accumulator.value;
        end else begin : g_east
            assign nonzero[e] = |dut_a.g_slice[SLICE].u_slice.u_line_east.g_element[SLOT].u_accumulator.value;
        end
    end

    // active masks of A's slices, in slice order
    logic [63:0] slice_masks;

    assign slice_masks = {dut_a.g_slice[3].u_slice.mask_active, dut_a.g_slice[2].u_slice.mask_active,
                          dut_a.g_slice[1].u_slice.mask_active, dut_a.g_slice[0].u_slice.mask_active};

    int errors = 0;
    int checks = 0;

    task automatic check(int cycle, logic condition, string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= REPORTED) begin
                $error("LANES %0d cycle %0d: %s", LANES, cycle, message);
            end
        end
    endtask

    // fe_phase restarts two cycles after each reset
    function automatic bit phase_of(int cycle);
        int last_low = (cycle > RESET_LAST) ? RESET_LAST : 3;

        return (cycle >= last_low + 2) && ((cycle - last_low) % 2 == 0) && (cycle < RESET_FIRST || cycle > RESET_LAST);
    endfunction

    function automatic int commit_of(int load);
        int cycle = load + 20;

        while (phase_of(cycle)) begin
            cycle++;
        end
        return cycle;
    endfunction

    // Outputs of each cycle are read at the falling edge, before its inputs
    // change. The partitions are in reset in the cycles after rst_n is low.
    initial begin
        int          group;
        int          load;
        int          commit_masked;
        int          commit_after;
        int          valid_before;
        int          different_before;
        int          valid_after;
        int          compared_after;
        int          undefined_different;
        int          last_different;
        logic [63:0] moved;
        logic [63:0] moved_before;

        group = 16;
        valid_before = 0;
        different_before = 0;
        valid_after = 0;
        compared_after = 0;
        undefined_different = 0;
        last_different = 0;
        moved = '0;
        moved_before = '0;
        commit_masked = commit_of(LOAD_MASKED);
        commit_after = commit_of(LOADS[0]);

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);

            if (cycle == commit_masked || cycle == commit_after) begin
                check(cycle, dut_a.commit === 1'b1 && dut_b.commit === 1'b1, "no commit");
            end

            // with the mask: same validity, different sums, masked elements held at zero
            if (cycle > commit_masked && cycle <= RESET_FIRST + 1) begin
                check(cycle, dut_a.commit === 1'b0, "A commits again before the reset");
                check(cycle, {sum_valid[0], sum_pair[0]} === {sum_valid[1], sum_pair[1]},
                      $sformatf("sum_valid/sum_pair of A %b %b, of B %b %b before the reset", sum_valid[0],
                                sum_pair[0], sum_valid[1], sum_pair[1]));
                if (sum_valid[0] === 1'b1) begin
                    valid_before++;
                    different_before += int'(sum_data[0] !== sum_data[1]);
                end
                moved_before |= nonzero & MASK;
            end

            // reset with a committed mask, both masks cleared
            if (cycle == RESET_LAST + 2) begin
                check(cycle, dut_a.rst === 1'b0, "A still in reset");
                check(cycle, dut_a.u_param_rx.mask === '0,
                      $sformatf("pending mask of A is %h after the reset", dut_a.u_param_rx.mask));
                check(cycle, slice_masks === '0, $sformatf("active masks of A's slices are %h after the reset",
                                                          slice_masks));
            end

            // From the first cycle in reset on, A's sum port equals B's. The
            // sum registers are not reset and hold A's masked sums until the
            // next line, so sum_data is compared only where it is defined.
            if (cycle > RESET_FIRST) begin
                compared_after++;
                check(cycle, {sum_valid[0], sum_pair[0]} === {sum_valid[1], sum_pair[1]},
                      $sformatf("A gives valid %b pair %b, B gives valid %b pair %b", sum_valid[0], sum_pair[0],
                                sum_valid[1], sum_pair[1]));
                if (sum_valid[0] === 1'b1 || sum_valid[1] === 1'b1) begin
                    valid_after++;
                    check(cycle, sum_data[0] === sum_data[1],
                          $sformatf("pair %b: A gives sums %h, B gives %h", sum_pair[0], sum_data[0], sum_data[1]));
                end else if (sum_data[0] !== sum_data[1]) begin
                    undefined_different++;
                    last_different = cycle;
                end
            end
            if (cycle > commit_after) begin
                moved |= nonzero;
            end

            rst_n = !((cycle < 4) || (cycle >= RESET_FIRST && cycle <= RESET_LAST));
            fe_phase = phase_of(cycle);
            fe_data = {$urandom(), $urandom()};

            load = (cycle == LOAD_MASKED) || (cycle == LOADS[0]) || (cycle == LOADS[1]);
            if (load) begin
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

            mask_valid = cycle == MASK_ENTRY;
            if (mask_valid) begin
                prm_type = 2'd3;
                prm_addr = 4'd0;
                prm_data = {32'd0, MASK};
            end
        end

        check(CYCLES, valid_before > 0 && different_before > 0,
              $sformatf("before the reset A and B differ in %0d of %0d valid cycles", different_before, valid_before));
        check(CYCLES, moved_before === '0, $sformatf("masked elements %h of A moved before the reset", moved_before));
        check(CYCLES, moved === '1, $sformatf("elements %h of A never moved after the reset", ~moved));
        check(CYCLES, valid_after > 0, "no valid sum after the reset");
        $display("BEFORE commit %0d valid %0d different %0d", commit_masked, valid_before, different_before);
        $display("AFTER commit %0d cycles %0d valid %0d moved %h", commit_after, compared_after, valid_after, moved);
        $display("UNDEFINED sum_data differs in %0d cycles without sum_valid, the last %0d", undefined_different,
                 last_different);
        $display("CHECKS compared %0d ERRORS %0d", checks, errors);
        $finish;
    end

endmodule
