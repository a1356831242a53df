module mbf_part #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fe_phase,
    input  logic [63:0] fe_data,
    input  logic        prm_valid,
    input  logic [1:0]  prm_type,
    input  logic [3:0]  prm_addr,
    input  logic [95:0] prm_data,
    output logic [35:0] sum_data,
    output logic        sum_valid,
    output logic        sum_pair,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    logic        rst;
    logic        start_next;
    logic        start;
    logic        entry_valid;
    logic        entry_last;
    logic [3:0]  entry_group;
    logic [95:0] entry;
    logic [14:0] control;
    logic [63:0] mask;
    logic [6:0]  column_load;
    logic        word_write;
    logic [5:0]  write_address;
    logic [8:0]  write_pointer;
    logic        full;
    logic        commit;
    logic        update;
    logic        rotate;
    logic [2:0]  turn;
    logic [8:0]  position;
    logic        stage1_enable;
    logic        stage2_enable;
    logic        pair0;
    logic        pair1;
    logic [71:0] sums;

    // scan chains are stitched after placement
    assign scan_out = '0;

    always_ff @(posedge clk) begin
        rst <= !rst_n;
    end

    mbf_param_rx u_param_rx (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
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
        .mask        (mask)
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

    // element bits by slice, bit 8 h + k of a slice being slot k of macro h
    for (genvar s = 0; s < 4; s++) begin : g_slice
        logic [15:0] fe_bits;
        logic [15:0] mask_bits;

        for (genvar h = 0; h < 2; h++) begin : g_line
            for (genvar k = 0; k < 8; k++) begin : g_slot
                localparam int ROW = 4 * (s / 2) + k / 2;
                localparam int COLUMN = 4 * (s % 2) + 2 * h + k % 2;

                assign fe_bits[8 * h + k] = fe_data[8 * ROW + COLUMN];
                assign mask_bits[8 * h + k] = mask[8 * ROW + COLUMN];
            end
        end

        mbf_slice #(
            .LANES (LANES)
        ) u_slice (
            .clk           (clk),
            .rst           (rst),
            .scan_en       (scan_en),
            .fe_bits       (fe_bits),
            .column_load   (column_load),
            .word_write    (word_write),
            .write_address (write_address),
            .entry_valid   (entry_valid),
            .entry_group   (entry_group),
            .entry         (entry[24 * s +: 24]),
            .commit        (commit),
            .control       (control),
            .mask          (mask_bits),
            .update        (update),
            .live          (full),
            .rotate        (rotate),
            .turn          (turn),
            .position      (position),
            .stage1_enable (stage1_enable),
            .stage2_enable (stage2_enable),
            .sum           (sums[18 * s +: 18])
        );
    end

    mbf_sum_port u_sum_port (
        .clk       (clk),
        .rst       (rst),
        .pair0     (pair0),
        .pair1     (pair1),
        .sums      (sums),
        .sum_data  (sum_data),
        .sum_valid (sum_valid),
        .sum_pair  (sum_pair)
    );

endmodule
