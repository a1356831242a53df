module mbf_slice #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [15:0] fe_bits,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_mask,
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

    logic [63:0]  west_data;
    logic [63:0]  east_data;
    logic [14:0]  control_active;
    logic [15:0]  mask_active;
    logic         clear;
    logic [223:0] values;

    mbf_fe_capture u_fe_capture (
        .clk       (clk),
        .fe_bits   (fe_bits),
        .west_data (west_data),
        .east_data (east_data)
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

    // dead elements of the running line, bit 8 h + k for slot k of line h
    always_ff @(posedge clk) begin
        if (rst) begin
            mask_active <= '0;
        end else if (commit) begin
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
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (west_data),
        .write_mask    (write_mask),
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
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (east_data),
        .write_mask    (write_mask),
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
