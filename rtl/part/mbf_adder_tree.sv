module mbf_adder_tree (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         stage1_enable,
    input  logic         stage2_enable,
    input  logic [223:0] values,
    output logic [17:0]  sum
);

    logic               stage1_clk;
    logic               stage2_clk;
    logic signed [14:0] pairs [8];
    logic signed [15:0] quads [4];
    logic signed [15:0] quads_q [4];
    logic signed [16:0] halves [2];
    logic signed [17:0] total;

    // stage 1, two adder levels
    for (genvar i = 0; i < 8; i++) begin : g_pair
        assign pairs[i] = 15'($signed(values[28 * i +: 14])) + 15'($signed(values[28 * i + 14 +: 14]));
    end

    for (genvar i = 0; i < 4; i++) begin : g_quad
        assign quads[i] = 16'(pairs[2 * i]) + 16'(pairs[2 * i + 1]);
    end

    mbf_clock_gate u_stage1_gate (
        .clk     (clk),
        .enable  (stage1_enable),
        .scan_en (scan_en),
        .gclk    (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        quads_q <= quads;
    end

    // stage 2, two adder levels
    for (genvar i = 0; i < 2; i++) begin : g_half
        assign halves[i] = 17'(quads_q[2 * i]) + 17'(quads_q[2 * i + 1]);
    end

    assign total = 18'(halves[0]) + 18'(halves[1]);

    mbf_clock_gate u_stage2_gate (
        .clk     (clk),
        .enable  (stage2_enable),
        .scan_en (scan_en),
        .gclk    (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        sum <= total;
    end

endmodule
