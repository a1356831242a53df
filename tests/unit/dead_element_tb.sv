module dead_element_tb;

    parameter int LANES = 32;

    localparam int CYCLES = 5300;
    localparam logic [63:0] SUBARRAY0 = 64'h0000_0000_0F0F_0F0F;
    localparam logic [63:0] MASK_REPLACED = 64'hFFFF_0000_FFFF_0000;
    localparam logic [63:0] MASK_A = 64'h8001_2040_0F0F_0F0F;
    localparam logic [63:0] MASK_B = 64'h9E37_79B9_7F4A_7C15;
    localparam logic [63:0] MASK_C = ~MASK_B;
    localparam logic [63:0] MASK_LOST = 64'h0123_4567_89AB_CDEF;
    localparam logic [63:0] MASK_E = 64'hD1B5_4A32_D192_ED03;

    typedef struct packed {
        logic [1:0]  kind;
        logic [3:0]  address;
        logic [95:0] data;
    } bus_entry_t;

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

    logic        reset_low [CYCLES];
    logic        phase [CYCLES];
    bus_entry_t  entries [int];
    bit          commits [int];
    int          line_commit [$];
    int          line_end [$];
    logic [63:0] line_mask [$];
    string       line_name [$];
    logic [63:0] nonzero;
    int          checks = 0;
    int          errors = 0;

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

    // accumulator of element e = 8 row + col, by slice, line and slot
    for (genvar e = 0; e < 64; e++) begin : g_probe
        localparam int ROW = e / 8;
        localparam int COLUMN = e % 8;
        localparam int SLICE = 2 * (ROW / 4) + COLUMN / 4;
        localparam int SLOT = 2 * (ROW % 4) + COLUMN % 2;

        if ((COLUMN % 4) / 2 == 0) begin : g_west
            assign nonzero[e] = |dut.g_slice[SLICE].u_slice.u_line_west.g_element[SLOT].u_accumulator.value;
        end else begin : g_east
            assign nonzero[e] = |dut.g_slice[SLICE].u_slice.u_line_east.g_element[SLOT].u_accumulator.value;
        end
    end

    task automatic check(logic condition, string message);
        checks++;
        if (!condition) begin
            errors++;
            $error("%s", message);
        end
    endtask

    function automatic int commit_of(int load);
        int cycle = load + 20;
        while (phase[cycle]) begin
            cycle++;
        end
        return cycle;
    endfunction

    function automatic void add_reset(int first);
        for (int t = first; t < first + 4; t++) begin
            reset_low[t] = 1'b1;
        end
    endfunction

    function automatic void add_entry(int cycle, logic [1:0] kind, logic [3:0] address, logic [63:0] mask);
        logic [31:0] ignored;

        ignored = (kind == 2'd3) ? $urandom() : '0;
        entries[cycle] = '{kind: kind, address: address, data: {ignored, mask}};
    endfunction

    // sixteen groups of random delays and rates
    function automatic void add_load(int first);
        for (int group = 0; group < 16; group++) begin
            logic [95:0] data;

            for (int slot = 0; slot < 4; slot++) begin
                logic [8:0]  delay;
                logic [14:0] rate;

                delay = 9'($urandom_range(480, 32));
                rate = 15'($signed($urandom_range(4000, 0)) - 2000);
                data[24 * slot +: 24] = {rate, delay};
            end
            entries[first + group] = '{kind: (group == 15) ? 2'd1 : 2'd0, address: 4'(group), data: data};
        end
    endfunction

    function automatic void add_line(string name, int load, int stop, logic [63:0] mask);
        add_load(load);
        line_name.push_back(name);
        line_commit.push_back(commit_of(load));
        line_end.push_back(stop);
        line_mask.push_back(mask);
        commits[commit_of(load)] = 1'b1;
    endfunction

    // fe_phase restarts two cycles after each reset
    function automatic void make_phase();
        int last_low = 0;

        for (int t = 0; t < CYCLES; t++) begin
            if (reset_low[t]) begin
                last_low = t;
            end
            phase[t] = !reset_low[t] && (t >= last_low + 2) && ((t - last_low) % 2 == 0);
        end
    endfunction

    // Line A takes the later of two entries before its commit. Line B takes
    // the entry in the cycle before A's commit, despite an ignored address
    // and a control word after it. Line C takes the entry in B's commit
    // cycle. A reset in line C loses the pending mask and ignores an entry
    // in its last cycle, so line D runs unmasked. Line E takes an entry in
    // the first cycle out of a second reset.
    task automatic build();
        int commit_a;

        for (int t = 0; t < CYCLES; t++) begin
            reset_low[t] = 1'b0;
        end
        add_reset(0);
        add_reset(2200);
        add_reset(3700);
        make_phase();

        add_entry(200, 2'd3, 4'd0, MASK_REPLACED);
        add_line("A", 1100, 1500, MASK_A);
        commit_a = line_commit[0];
        add_entry(commit_a - 2, 2'd3, 4'd0, MASK_A);
        add_entry(commit_a - 1, 2'd3, 4'd0, MASK_B);
        add_entry(commit_a + 100, 2'd3, 4'd5, '1);
        add_entry(commit_a + 120, 2'd2, 4'd0, 64'h5004);
        add_line("B", 1500, 1900, MASK_B);
        add_entry(line_commit[1], 2'd3, 4'd0, MASK_C);
        add_line("C", 1900, 2200, MASK_C);
        add_entry(line_commit[2] + 150, 2'd3, 4'd0, MASK_LOST);
        add_entry(2204, 2'd3, 4'd0, '1);
        add_line("D", 3300, 3700, '0);
        add_entry(3705, 2'd3, 4'd0, MASK_E);
        add_line("E", 4800, CYCLES - 50, MASK_E);
    endtask

    // outputs of each cycle are read at the falling edge, before its inputs change
    initial begin
        int line = -1;
        logic [63:0] seen;
        int zero_sums;
        int nonzero_sums;
        int pairs [5];

        build();
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);

            if (cycle > 8) begin
                check(dut.commit === commits.exists(cycle), $sformatf("commit %b in cycle %0d", dut.commit, cycle));
            end

            if (cycle == 2205 || cycle == 3705) begin
                check(dut.u_param_rx.mask === '0, $sformatf("pending mask %h after reset", dut.u_param_rx.mask));
                check({dut.g_slice[3].u_slice.mask_active, dut.g_slice[2].u_slice.mask_active,
                       dut.g_slice[1].u_slice.mask_active, dut.g_slice[0].u_slice.mask_active} === '0,
                      "active mask not cleared by reset");
            end

            if (line + 1 < line_commit.size() && cycle == line_commit[line + 1] + 1) begin
                line++;
                seen = '0;
                zero_sums = 0;
                nonzero_sums = 0;
                pairs[line] = 0;
            end

            // masked elements stay zero, every live element moves
            if (line >= 0 && cycle <= line_end[line]) begin
                check((nonzero & line_mask[line]) === '0,
                      $sformatf("line %s cycle %0d: masked elements %h not zero", line_name[line], cycle,
                                nonzero & line_mask[line]));
                seen |= nonzero;
                if (sum_valid === 1'b1) begin
                    pairs[line]++;
                    if (sum_pair === 1'b0 && sum_data[17:0] === '0) begin
                        zero_sums++;
                    end else if (sum_pair === 1'b0) begin
                        nonzero_sums++;
                    end
                end
                if (cycle == line_end[line]) begin
                    check(seen === ~line_mask[line],
                          $sformatf("line %s: live elements %h, expected %h", line_name[line], seen, ~line_mask[line]));
                    if ((line_mask[line] & SUBARRAY0) == SUBARRAY0) begin
                        check(zero_sums > 0 && nonzero_sums == 0,
                              $sformatf("line %s: masked subarray 0 gave %0d nonzero sums", line_name[line], nonzero_sums));
                    end else begin
                        check(nonzero_sums > 0, $sformatf("line %s: subarray 0 gave no nonzero sum", line_name[line]));
                    end
                    $display("LINE %s commit %0d mask %h live %h pairs %0d subarray0 zero %0d nonzero %0d",
                             line_name[line], line_commit[line], line_mask[line], seen, pairs[line], zero_sums,
                             nonzero_sums);
                end
            end

            rst_n = !reset_low[cycle];
            fe_phase = phase[cycle];
            fe_data = {$urandom(), $urandom()};
            prm_valid = entries.exists(cycle);
            prm_type = prm_valid ? entries[cycle].kind : 2'd0;
            prm_addr = prm_valid ? entries[cycle].address : 4'd0;
            prm_data = prm_valid ? entries[cycle].data : '0;
        end

        // a mask leaves validity alone, so lines A and B of equal length give equal pairs
        check(pairs[0] == pairs[1], $sformatf("lines A and B gave %0d and %0d pairs", pairs[0], pairs[1]));
        $display("CHECKS %0d ERRORS %0d", checks, errors);
        $finish;
    end

endmodule
