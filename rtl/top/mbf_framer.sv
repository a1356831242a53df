module mbf_framer (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         rst_n,
    input  logic         rst_n_q,
    input  logic [3:0]   frame_ready,
    input  logic [3:0]   frame_first,
    input  logic [255:0] samples,
    output logic [19:0]  ul_data
);

    localparam int HELD_FIRST = 10;

    logic [4:0]  wait_q;
    logic [3:0]  word_q;
    logic        start;
    logic        first_q;
    logic        first;
    logic        gclk;
    logic [15:0] frame_sample [16];
    logic [15:0] sample;
    logic        seq_q;
    logic        seq_bit;

    // Word 0 leaves eleven cycles after the last pair of a frame reaches the
    // sum ports, and the filter outputs are ready five cycles after it.
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            wait_q <= 5'd0;
        end else begin
            wait_q <= {wait_q[3:0], &frame_ready};
        end
    end

    assign start = wait_q[4];

    // word counter
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            word_q <= 4'd0;
        end else if (start) begin
            word_q <= 4'd1;
        end else if (word_q != 4'd0) begin
            word_q <= word_q + 4'd1;
        end
    end

    // Streams 0 to 9 are read straight from the filters, which keep them
    // until the combs of the next frame. The later streams would be
    // overwritten before their words go out, so they are copied at the start.
    mbf_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
        first_q <= &frame_first;
    end

    for (genvar stream = 0; stream < 16; stream++) begin : word
        if (stream < HELD_FIRST) begin : direct
            assign frame_sample[stream] = samples[16*stream +: 16];
        end else begin : held
            logic [15:0] value_q;

            always_ff @(posedge gclk) begin
                value_q <= samples[16*stream +: 16];
            end

            assign frame_sample[stream] = value_q;
        end
    end

    assign sample = frame_sample[word_q];
    assign first = start ? &frame_first : first_q;

    // frame sequence bit
    // Every word of a frame carries seq_q as it was before the frame's
    // start: seq_q itself in the start cycle, its complement after it.
    always_ff @(posedge clk) begin
        if (!(rst_n & rst_n_q)) begin
            seq_q <= 1'b0;
        end else if (start) begin
            seq_q <= ~seq_q;
        end
    end

    assign seq_bit = start ? seq_q : ~seq_q;

    // uplink register at the pins, idle from the cycle after rst_n is sampled low
    always_ff @(posedge clk) begin
        if (!(rst_n & rst_n_q)) begin
            ul_data <= 20'd0;
        end else if (start | (word_q != 4'd0)) begin
            ul_data <= {1'b1, start, first, seq_bit, sample};
        end else begin
            ul_data <= 20'd0;
        end
    end

    // The pin as well as its register, so that the check sleeps until reset
    // has reached the registers, whatever state the simulation starts in.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_q !== 1'b1)
        start |-> word_q == 4'd0);

endmodule
