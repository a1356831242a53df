module prefetch_check #(
    parameter bit EAST = 1'b0
) (
    input  logic         clk,
    input  logic         tile_rst_n,
    input  logic         line_start,
    input  logic         entry_send,
    input  logic         entry_forward,
    input  logic [3:0]   entry_address,
    input  logic [95:0]  entry_data,
    input  logic [95:0]  table_field,
    input  logic [7:0]   write_sample,
    input  logic         clear,
    input  logic [3:0]   leak,
    input  logic [9:0]   step,
    output logic [111:0] values
);

    localparam logic [4:0] HOLD_OFF = 5'd24;

    logic        rst_n_q;
    logic        phase;
    logic [4:0]  count;
    logic        accept;
    logic        burst_valid;
    logic [3:0]  burst_group;
    logic        send;
    logic        part_rst_n;
    logic        fe_phase;
    logic        prm_valid;
    logic [1:0]  prm_type;
    logic [3:0]  prm_addr;
    logic [95:0] prm_data;
    logic        rst;
    logic        start_next;
    logic        start;
    logic        entry_valid;
    logic        entry_last;
    logic [3:0]  entry_group;
    logic [95:0] entry;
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

    // tile reset and sample phase at the tile's pins
    always_ff @(posedge clk) begin
        rst_n_q <= tile_rst_n;
        phase <= tile_rst_n && rst_n_q && !phase;
    end

    // line-start bursts, 16 groups in consecutive cycles, at most one start in 25 cycles
    assign accept = line_start && (count == 5'd0);

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            count <= 5'd0;
        end else if (accept) begin
            count <= 5'd1;
        end else if (count == HOLD_OFF) begin
            count <= 5'd0;
        end else if (count != 5'd0) begin
            count <= count + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        burst_valid <= rst_n_q && (accept || ((count != 5'd0) && !count[4]));
        burst_group <= count[3:0];
    end

    // configuration and forward entries wait for a cycle without a burst entry
    assign send = entry_send && !burst_valid;

    // partition port, one register late
    always_ff @(posedge clk) begin
        part_rst_n <= rst_n_q;
        fe_phase <= phase;
        prm_valid <= rst_n_q && (burst_valid || send);
        if (burst_valid) begin
            prm_type <= {1'b0, burst_group == 4'd15};
            prm_addr <= burst_group;
            prm_data <= table_field;
        end else begin
            prm_type <= {1'b1, entry_forward};
            prm_addr <= entry_address;
            prm_data <= entry_data;
        end
    end

    // partition logic that drives one delay line
    always_ff @(posedge clk) begin
        rst <= !part_rst_n;
    end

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
        .control     ()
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

    mbf_line_control u_line_control (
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
        .stage1_enable (),
        .stage2_enable (),
        .pair0         (),
        .pair1         ()
    );

    // The written samples, the control word and the slice's clear are free,
    // which allows every sequence that the partition can give them.
    mbf_delay_line u_line (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .column_load   (column_load),
        .word_write    (word_write),
        .write_address (write_address),
        .write_sample  (write_sample),
        .load          (entry_valid && (entry_group[0] == EAST)),
        .load_slot     (entry_group[3:1]),
        .load_delay    (entry[8:0]),
        .load_rate     (entry[23:9]),
        .update        (update),
        .live          (full),
        .rotate        (rotate),
        .turn          (turn),
        .position      (position),
        .clear         (clear),
        .leak          (leak),
        .step          (step),
        .values        (values)
    );

endmodule
