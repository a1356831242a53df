module mbf_slice #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [15:0] fe_bits,
    input  logic [6:0]  column_load,
    input  logic        word_write,
    input  logic [5:0]  write_address,
    input  logic        entry_valid,
    input  logic [3:0]  entry_group,
    input  logic [23:0] entry,
    input  logic        commit,
    input  logic [14:0] control,
    input  logic [15:0] mask,
    input  logic        update,
    input  logic        live,
    input  logic        rotate,
    input  logic [2:0]  turn,
    input  logic [8:0]  position,
    input  logic        stage1_enable,
    input  logic        stage2_enable,
    output logic [17:0] sum
);

    localparam logic [14:0] CONTROL_RESET = 15'h5004;

    logic [15:0]  samples;
    logic [14:0]  control_active;
    logic         mask_clk;
    logic [15:0]  mask_active;
    logic         clear;
    logic [223:0] values;

    mbf_fe_capture u_fe_capture (
        .clk     (clk),
        .fe_bits (fe_bits),
        .samples (samples)
    );

    // control word of the running line
    always_ff @(posedge clk) begin
        if (rst) begin
            control_active <= CONTROL_RESET;
        end else if (commit) begin
            control_active <= control;
        end
    end

    assign clear = commit || !control_active[14];

    // Dead elements of the running line, bit 8 h + k for slot k of line h.
    // The gate opens on reset too, so that a reset clears a committed mask.
    mbf_clock_gate u_mask_gate (
        .clk     (clk),
        .enable  (rst || commit),
        .scan_en (scan_en),
        .gclk    (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
        if (rst) begin
            mask_active <= '0;
        end else begin
            mask_active <= mask;
        end
    end

    // even groups load the west line and odd groups the east line, slot g / 2
    mbf_delay_line #(
        .LANES (LANES)
    ) u_line_west (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .column_load   (column_load),
        .word_write    (word_write),
        .write_address (write_address),
        .write_sample  (samples[7:0]),
        .load          (entry_valid && !entry_group[0]),
        .load_slot     (entry_group[3:1]),
        .load_delay    (entry[8:0]),
        .load_rate     (entry[23:9]),
        .update        (update),
        .live          (live),
        .rotate        (rotate),
        .turn          (turn),
        .position      (position),
        .clear         (clear),
        .mask          (mask_active[7:0]),
        .leak          (control_active[3:0]),
        .step          (control_active[13:4]),
        .values        (values[111:0])
    );

    mbf_delay_line #(
        .LANES (LANES)
    ) u_line_east (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .column_load   (column_load),
        .word_write    (word_write),
        .write_address (write_address),
        .write_sample  (samples[15:8]),
        .load          (entry_valid && entry_group[0]),
        .load_slot     (entry_group[3:1]),
        .load_delay    (entry[8:0]),
        .load_rate     (entry[23:9]),
        .update        (update),
        .live          (live),
        .rotate        (rotate),
        .turn          (turn),
        .position      (position),
        .clear         (clear),
        .mask          (mask_active[15:8]),
        .leak          (control_active[3:0]),
        .step          (control_active[13:4]),
        .values        (values[223:112])
    );

    mbf_adder_tree u_tree (
        .clk           (clk),
        .scan_en       (scan_en),
        .stage1_enable (stage1_enable),
        .stage2_enable (stage2_enable),
        .values        (values),
        .sum           (sum)
    );

endmodule
