module mbf_cic (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n_q,
    input  logic        rst_n,
    input  logic        part_rst_n,
    input  logic [35:0] sum_data,
    input  logic        sum_valid,
    input  logic        sum_pair,
    output logic        frame_ready,
    output logic        frame_first,
    output logic [63:0] samples
);

    logic [35:0] sum_data_q;
    logic        sum_valid_q;
    logic        sum_pair_q;
    logic [3:0]  history_q;
    logic [3:0]  index_q;
    logic        fresh_q;
    logic        first_q;
    logic        restart;
    logic        fresh;
    logic        window_end;
    logic        stage1_valid_q;
    logic        stage1_end_q;
    logic        stage1_last_q;
    logic        stage1_fresh_q;
    logic        stage1_first_q;
    logic        stage2_end_q;
    logic        stage2_last_q;
    logic        stage2_first_q;
    logic        stage3_end_q;
    logic        stage3_last_q;
    logic        stage3_first_q;
    logic        integrator1_clk;
    logic        integrator2_clk;
    logic        comb1_clk;
    logic        comb2_clk;

    // sum port register
    // The partition enters reset two cycles after the top and may send sums
    // of the old line until then, so its reset register masks them as well.
    always_ff @(posedge clk) begin
        sum_valid_q <= sum_valid & rst_n_q & part_rst_n;
    end

    always_ff @(posedge clk) begin
        sum_data_q <= sum_data;
        sum_pair_q <= sum_pair;
    end

    // restart after four cycles without a valid pair
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            history_q <= 4'd0;
        end else begin
            history_q <= {history_q[2:0], sum_valid_q};
        end
    end

    assign restart = sum_valid_q & ~sum_pair_q & (history_q == 4'd0);

    // Pairs 0 and 1 alternate, so every state register comes as an a/b pair
    // that rotates on each update: a always holds the state of the pair that
    // is processed next. The first update of each pair after a restart adds
    // to zero in place of its a register, and the first frame subtracts zero.
    assign fresh = restart | fresh_q;
    assign window_end = ~restart & (index_q[3:1] == 3'b111);

    mbf_clock_gate u_integrator1_gate (
        .clk     (clk),
        .enable  (sum_valid_q),
        .scan_en (scan_en),
        .gclk    (integrator1_clk)
    );

    always_ff @(posedge integrator1_clk) begin
        fresh_q <= restart;
        if (restart) begin
            index_q <= 4'd1;
        end else begin
            index_q <= index_q + 4'd1;
        end
        if (restart) begin
            first_q <= 1'b1;
        end else if (window_end & index_q[0]) begin
            first_q <= 1'b0;
        end
    end

    // stage tags
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            stage1_valid_q <= 1'b0;
            stage1_end_q <= 1'b0;
            stage2_end_q <= 1'b0;
            stage3_end_q <= 1'b0;
            frame_ready <= 1'b0;
        end else begin
            stage1_valid_q <= sum_valid_q;
            stage1_end_q <= sum_valid_q & window_end;
            stage2_end_q <= stage1_end_q;
            stage3_end_q <= stage2_end_q;
            frame_ready <= stage3_end_q & stage3_last_q;
        end
    end

    always_ff @(posedge clk) begin
        stage1_last_q <= index_q[0];
        stage1_fresh_q <= fresh;
        stage1_first_q <= first_q;
        stage2_last_q <= stage1_last_q;
        stage2_first_q <= stage1_first_q;
        stage3_last_q <= stage2_last_q;
        stage3_first_q <= stage2_first_q;
    end

    mbf_clock_gate u_integrator2_gate (
        .clk     (clk),
        .enable  (stage1_valid_q),
        .scan_en (scan_en),
        .gclk    (integrator2_clk)
    );

    mbf_clock_gate u_comb1_gate (
        .clk     (clk),
        .enable  (stage2_end_q),
        .scan_en (scan_en),
        .gclk    (comb1_clk)
    );

    mbf_clock_gate u_comb2_gate (
        .clk     (clk),
        .enable  (stage3_end_q),
        .scan_en (scan_en),
        .gclk    (comb2_clk)
    );

    always_ff @(posedge comb2_clk) begin
        frame_first <= stage3_first_q;
    end

    // subarrays 2q and 2q + 1 of pair q
    for (genvar column = 0; column < 2; column++) begin : lane
        logic [23:0] sample_in;
        logic [23:0] integrator1;
        logic [23:0] integrator2;
        logic [23:0] comb1;
        logic [23:0] comb1_q;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [23:0] comb2;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [23:0] integrator1_a_q;
        logic [23:0] integrator1_b_q;
        logic [23:0] integrator2_a_q;
        logic [23:0] integrator2_b_q;
        logic [23:0] delay1_a_q;
        logic [23:0] delay1_b_q;
        logic [23:0] delay2_a_q;
        logic [23:0] delay2_b_q;
        logic [15:0] sample_a_q;
        logic [15:0] sample_b_q;

        assign sample_in = {{6{sum_data_q[18*column+17]}}, sum_data_q[18*column +: 18]};

        // integrators
        assign integrator1 = (fresh ? 24'd0 : integrator1_a_q) + sample_in;

        always_ff @(posedge integrator1_clk) begin
            integrator1_a_q <= integrator1_b_q;
            integrator1_b_q <= integrator1;
        end

        assign integrator2 = (stage1_fresh_q ? 24'd0 : integrator2_a_q) + integrator1_b_q;

        always_ff @(posedge integrator2_clk) begin
            integrator2_a_q <= integrator2_b_q;
            integrator2_b_q <= integrator2;
        end

        // combs at the decimated rate
        assign comb1 = integrator2_b_q - (stage2_first_q ? 24'd0 : delay1_a_q);

        always_ff @(posedge comb1_clk) begin
            delay1_a_q <= delay1_b_q;
            delay1_b_q <= integrator2_b_q;
            comb1_q <= comb1;
        end

        assign comb2 = comb1_q - (stage3_first_q ? 24'd0 : delay2_a_q);

        always_ff @(posedge comb2_clk) begin
            delay2_a_q <= delay2_b_q;
            delay2_b_q <= comb1_q;
            sample_a_q <= sample_b_q;
            sample_b_q <= comb2[23:8];
        end

        assign samples[16*column +: 16] = sample_a_q;
        assign samples[16*(column+2) +: 16] = sample_b_q;
    end

    // the rotation needs pair 1 right after pair 0
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_q !== 1'b1)
        sum_valid_q && sum_pair_q |-> $past(sum_valid_q && !sum_pair_q));

endmodule
