module mbf_config (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n_q,
    input  logic        config_done,
    input  logic        forward_done,
    input  logic [3:0]  argument,
    input  logic [7:0]  data_byte,
    input  logic [95:0] packet_bytes,
    input  logic        burst_valid,
    output logic [3:0]  entry_send,
    output logic        entry_forward,
    output logic [3:0]  entry_address,
    output logic [95:0] entry_data
);

    logic       pending_q;
    logic [3:0] target_q;
    logic       take;
    logic       gclk;

    // Only register 0 makes an entry. Registers 1 to 15 are accepted and
    // ignored, and the control word itself is kept by the partitions.
    assign take = ((config_done & (argument == 4'd0)) | forward_done) & ~pending_q;

    // pending entry, sent in the first cycle without a burst entry
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            pending_q <= 1'b0;
        end else begin
            pending_q <= take | (pending_q & burst_valid);
        end
    end

    mbf_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
        entry_forward <= forward_done;
        if (forward_done) begin
            target_q <= 4'b0001 << argument[1:0];
            entry_address <= packet_bytes[3:0];
            entry_data <= {data_byte, packet_bytes[95:8]};
        end else begin
            target_q <= 4'b1111;
            entry_address <= 4'd0;
            entry_data <= {80'd0, data_byte, packet_bytes[7:0]};
        end
    end

    assign entry_send = target_q & {4{pending_q & ~burst_valid}};

endmodule
