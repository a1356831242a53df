module mbf_tile (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [255:0] fe_data,
    output logic         fe_phase,
    input  logic [8:0]   dl_data,
    output logic [19:0]  ul_data,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0]  scan_out
);

    logic         rst_n_q;
    logic         line_start;
    logic [3:0]   line;
    logic         data_strobe;
    logic [5:0]   data_index;
    logic [7:0]   data_byte;
    logic         table_done;
    logic         config_done;
    logic         forward_done;
    logic [3:0]   argument;
    logic         read_enable;
    logic [7:0]   read_address;
    logic [383:0] read_data;
    logic [95:0]  packet_bytes;
    logic         burst_valid;
    logic [3:0]   burst_group;
    logic [3:0]   entry_send;
    logic         entry_forward;
    logic [3:0]   entry_address;
    logic [95:0]  entry_data;
    logic [3:0]   part_rst_n;
    logic [3:0]   part_phase;
    logic [3:0]   prm_valid;
    logic [1:0]   prm_type [4];
    logic [3:0]   prm_addr [4];
    logic [95:0]  prm_data [4];
    logic [35:0]  sum_data [4];
    logic [3:0]   sum_valid;
    logic [3:0]   sum_pair;
    logic [3:0]   frame_ready;
    logic [3:0]   frame_first;
    logic [255:0] samples;

    // reset and sample phase
    mbf_timing_gen u_timing_gen (
        .clk     (clk),
        .rst_n   (rst_n),
        .rst_n_q (rst_n_q),
        .phase   (fe_phase)
    );

    // downlink
    mbf_dl_rx u_dl_rx (
        .clk          (clk),
        .rst_n_q      (rst_n_q),
        .dl_data      (dl_data),
        .line_start   (line_start),
        .line         (line),
        .data_strobe  (data_strobe),
        .data_index   (data_index),
        .data_byte    (data_byte),
        .table_done   (table_done),
        .config_done  (config_done),
        .forward_done (forward_done),
        .argument     (argument)
    );

    // focus tables and line loads
    mbf_line_seq u_line_seq (
        .clk          (clk),
        .rst_n_q      (rst_n_q),
        .line_start   (line_start),
        .line         (line),
        .read_enable  (read_enable),
        .read_address (read_address),
        .burst_valid  (burst_valid),
        .burst_group  (burst_group)
    );

    mbf_focus_table u_focus_table (
        .clk          (clk),
        .scan_en      (scan_en),
        .data_strobe  (data_strobe),
        .data_index   (data_index),
        .data_byte    (data_byte),
        .table_done   (table_done),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data),
        .packet_bytes (packet_bytes)
    );

    mbf_config u_config (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst_n_q       (rst_n_q),
        .config_done   (config_done),
        .forward_done  (forward_done),
        .argument      (argument),
        .data_byte     (data_byte),
        .packet_bytes  (packet_bytes),
        .burst_valid   (burst_valid),
        .entry_send    (entry_send),
        .entry_forward (entry_forward),
        .entry_address (entry_address),
        .entry_data    (entry_data)
    );

    // one parameter bus per partition
    mbf_prm_fanout u_fanout0 (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst_n_q       (rst_n_q),
        .phase         (fe_phase),
        .burst_valid   (burst_valid),
        .burst_group   (burst_group),
        .table_field   (read_data[95:0]),
        .entry_send    (entry_send[0]),
        .entry_forward (entry_forward),
        .entry_address (entry_address),
        .entry_data    (entry_data),
        .prm_valid     (prm_valid[0]),
        .prm_type      (prm_type[0]),
        .prm_addr      (prm_addr[0]),
        .prm_data      (prm_data[0]),
        .part_rst_n    (part_rst_n[0]),
        .part_phase    (part_phase[0])
    );

    mbf_prm_fanout u_fanout1 (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst_n_q       (rst_n_q),
        .phase         (fe_phase),
        .burst_valid   (burst_valid),
        .burst_group   (burst_group),
        .table_field   (read_data[191:96]),
        .entry_send    (entry_send[1]),
        .entry_forward (entry_forward),
        .entry_address (entry_address),
        .entry_data    (entry_data),
        .prm_valid     (prm_valid[1]),
        .prm_type      (prm_type[1]),
        .prm_addr      (prm_addr[1]),
        .prm_data      (prm_data[1]),
        .part_rst_n    (part_rst_n[1]),
        .part_phase    (part_phase[1])
    );

    mbf_prm_fanout u_fanout2 (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst_n_q       (rst_n_q),
        .phase         (fe_phase),
        .burst_valid   (burst_valid),
        .burst_group   (burst_group),
        .table_field   (read_data[287:192]),
        .entry_send    (entry_send[2]),
        .entry_forward (entry_forward),
        .entry_address (entry_address),
        .entry_data    (entry_data),
        .prm_valid     (prm_valid[2]),
        .prm_type      (prm_type[2]),
        .prm_addr      (prm_addr[2]),
        .prm_data      (prm_data[2]),
        .part_rst_n    (part_rst_n[2]),
        .part_phase    (part_phase[2])
    );

    mbf_prm_fanout u_fanout3 (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst_n_q       (rst_n_q),
        .phase         (fe_phase),
        .burst_valid   (burst_valid),
        .burst_group   (burst_group),
        .table_field   (read_data[383:288]),
        .entry_send    (entry_send[3]),
        .entry_forward (entry_forward),
        .entry_address (entry_address),
        .entry_data    (entry_data),
        .prm_valid     (prm_valid[3]),
        .prm_type      (prm_type[3]),
        .prm_addr      (prm_addr[3]),
        .prm_data      (prm_data[3]),
        .part_rst_n    (part_rst_n[3]),
        .part_phase    (part_phase[3])
    );

    // partitions, west to east
    mbf_part u_part0 (
        .clk       (clk),
        .rst_n     (part_rst_n[0]),
        .fe_phase  (part_phase[0]),
        .fe_data   (fe_data[63:0]),
        .prm_valid (prm_valid[0]),
        .prm_type  (prm_type[0]),
        .prm_addr  (prm_addr[0]),
        .prm_data  (prm_data[0]),
        .sum_data  (sum_data[0]),
        .sum_valid (sum_valid[0]),
        .sum_pair  (sum_pair[0]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0])
    );

    mbf_part u_part1 (
        .clk       (clk),
        .rst_n     (part_rst_n[1]),
        .fe_phase  (part_phase[1]),
        .fe_data   (fe_data[127:64]),
        .prm_valid (prm_valid[1]),
        .prm_type  (prm_type[1]),
        .prm_addr  (prm_addr[1]),
        .prm_data  (prm_data[1]),
        .sum_data  (sum_data[1]),
        .sum_valid (sum_valid[1]),
        .sum_pair  (sum_pair[1]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4])
    );

    mbf_part u_part2 (
        .clk       (clk),
        .rst_n     (part_rst_n[2]),
        .fe_phase  (part_phase[2]),
        .fe_data   (fe_data[191:128]),
        .prm_valid (prm_valid[2]),
        .prm_type  (prm_type[2]),
        .prm_addr  (prm_addr[2]),
        .prm_data  (prm_data[2]),
        .sum_data  (sum_data[2]),
        .sum_valid (sum_valid[2]),
        .sum_pair  (sum_pair[2]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8])
    );

    mbf_part u_part3 (
        .clk       (clk),
        .rst_n     (part_rst_n[3]),
        .fe_phase  (part_phase[3]),
        .fe_data   (fe_data[255:192]),
        .prm_valid (prm_valid[3]),
        .prm_type  (prm_type[3]),
        .prm_addr  (prm_addr[3]),
        .prm_data  (prm_data[3]),
        .sum_data  (sum_data[3]),
        .sum_valid (sum_valid[3]),
        .sum_pair  (sum_pair[3]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12])
    );

    // decimation, one group per partition
    mbf_cic u_cic0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .rst_n_q     (rst_n_q),
        .part_rst_n  (part_rst_n[0]),
        .sum_data    (sum_data[0]),
        .sum_valid   (sum_valid[0]),
        .sum_pair    (sum_pair[0]),
        .frame_ready (frame_ready[0]),
        .frame_first (frame_first[0]),
        .samples     (samples[63:0])
    );

    mbf_cic u_cic1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .rst_n_q     (rst_n_q),
        .part_rst_n  (part_rst_n[1]),
        .sum_data    (sum_data[1]),
        .sum_valid   (sum_valid[1]),
        .sum_pair    (sum_pair[1]),
        .frame_ready (frame_ready[1]),
        .frame_first (frame_first[1]),
        .samples     (samples[127:64])
    );

    mbf_cic u_cic2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .rst_n_q     (rst_n_q),
        .part_rst_n  (part_rst_n[2]),
        .sum_data    (sum_data[2]),
        .sum_valid   (sum_valid[2]),
        .sum_pair    (sum_pair[2]),
        .frame_ready (frame_ready[2]),
        .frame_first (frame_first[2]),
        .samples     (samples[191:128])
    );

    mbf_cic u_cic3 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .rst_n_q     (rst_n_q),
        .part_rst_n  (part_rst_n[3]),
        .sum_data    (sum_data[3]),
        .sum_valid   (sum_valid[3]),
        .sum_pair    (sum_pair[3]),
        .frame_ready (frame_ready[3]),
        .frame_first (frame_first[3]),
        .samples     (samples[255:192])
    );

    // uplink
    mbf_framer u_framer (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .rst_n_q     (rst_n_q),
        .frame_ready (frame_ready),
        .frame_first (frame_first),
        .samples     (samples),
        .ul_data     (ul_data)
    );

    // the top's own chains are stitched after synthesis
    assign scan_out[19:16] = 4'd0;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_q !== 1'b1)
        !(read_enable && table_done));

endmodule
