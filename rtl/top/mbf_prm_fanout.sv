module mbf_prm_fanout (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n_q,
    input  logic        phase,
    input  logic        burst_valid,
    input  logic [3:0]  burst_group,
    input  logic [95:0] table_field,
    input  logic        entry_send,
    input  logic        entry_forward,
    input  logic [3:0]  entry_address,
    input  logic [95:0] entry_data,
    output logic        prm_valid,
    output logic [1:0]  prm_type,
    output logic [3:0]  prm_addr,
    output logic [95:0] prm_data,
    output logic        part_rst_n,
    output logic        part_phase
);

    logic load;
    logic gclk;

    // partition reset and sample phase
    always_ff @(posedge clk) begin
        part_rst_n <= rst_n_q;
        part_phase <= phase;
    end

    // parameter bus
    assign load = burst_valid | entry_send;

    always_ff @(posedge clk) begin
        prm_valid <= rst_n_q & load;
    end

    // The 96 data registers lie along the partition's south edge, so each
    // slice's 24-bit field has a gate of its own and a short clock branch.
    mbf_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
        if (burst_valid) begin
            prm_type <= {1'b0, burst_group == 4'd15};
            prm_addr <= burst_group;
        end else begin
            prm_type <= {1'b1, entry_forward};
            prm_addr <= entry_address;
        end
    end

    for (genvar field = 0; field < 4; field++) begin : g_field
        logic field_clk;

        mbf_clock_gate u_clock_gate (
            .clk     (clk),
            .enable  (load),
            .scan_en (scan_en),
            .gclk    (field_clk)
        );

        always_ff @(posedge field_clk) begin
            if (burst_valid) begin
                prm_data[24 * field +: 24] <= table_field[24 * field +: 24];
            end else begin
                prm_data[24 * field +: 24] <= entry_data[24 * field +: 24];
            end
        end
    end

endmodule
