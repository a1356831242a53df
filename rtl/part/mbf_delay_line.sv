module mbf_delay_line #(
    parameter int LANES = 32
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [6:0]   column_load,
    input  logic         word_write,
    input  logic [5:0]   write_address,
    input  logic [7:0]   write_sample,
    input  logic         load,
    input  logic [2:0]   load_slot,
    input  logic [8:0]   load_delay,
    input  logic [14:0]  load_rate,
    input  logic         update,
    input  logic         live,
    input  logic         rotate,
    input  logic [2:0]   turn,
    input  logic [8:0]   position,
    input  logic         clear,
    input  logic [7:0]   mask,
    input  logic [3:0]   leak,
    input  logic [9:0]   step,
    output logic [111:0] values
);

    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] read_data;
    logic [7:0]  capture_current;
    logic [7:0]  capture_next;
    logic [7:0]  next_valid;
    logic [71:0] delays;
    logic [63:0] write_word;

    mbf_write_buffer u_write_buffer (
        .clk         (clk),
        .scan_en     (scan_en),
        .column_load (column_load),
        .sample      (write_sample),
        .word        (write_word)
    );

    mbf_rf64x64 u_macro (
        .clk     (clk),
        .scan_en (scan_en),
        .ren     (read_enable),
        .raddr   (read_address),
        .rdata   (read_data),
        .wen     (word_write),
        .waddr   (write_address),
        .wdata   (write_word)
    );

    mbf_read_sched u_read_sched (
        .clk             (clk),
        .rst             (rst),
        .load            (load),
        .load_slot       (load_slot),
        .rotate          (rotate),
        .turn            (turn),
        .next_valid      (next_valid),
        .position        (position),
        .delays          (delays),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .capture_current (capture_current),
        .capture_next    (capture_next)
    );

    // elements by slot
    for (genvar k = 0; k < 8; k++) begin : g_element
        logic       element_load;
        logic [1:0] count;
        logic       step_apply;
        logic       step_sample;
        logic       element_clear;

        assign element_load = load && (load_slot == 3'(k));

        // a dead element's accumulator is cleared in every cycle of the line
        assign element_clear = clear || mask[k];

        mbf_delay_engine #(
            .LANES (LANES)
        ) u_engine (
            .clk      (clk),
            .scan_en  (scan_en),
            .load     (element_load),
            .delay_in (load_delay),
            .rate_in  (load_rate),
            .update   (update),
            .count    (count),
            .delay    (delays[9 * k +: 9])
        );

        mbf_prefetch #(
            .LANES (LANES)
        ) u_prefetch (
            .clk             (clk),
            .scan_en         (scan_en),
            .load            (element_load),
            .update          (update),
            .live            (live),
            .count           (count),
            .position        (position[2:0]),
            .delay           (delays[9 * k +: 3]),
            .capture_current (capture_current[k]),
            .capture_next    (capture_next[k]),
            .word            (read_data[8 * k +: 8]),
            .next_valid      (next_valid[k]),
            .step_apply      (step_apply),
            .step_sample     (step_sample)
        );

        mbf_accumulator u_accumulator (
            .clk     (clk),
            .scan_en (scan_en),
            .clear   (element_clear),
            .apply   (step_apply),
            .sample  (step_sample),
            .leak    (leak),
            .step    (step),
            .value   (values[14 * k +: 14])
        );
    end

endmodule
