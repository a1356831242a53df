module mbf_delay_engine #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        load,
    input  logic [8:0]  delay_in,
    input  logic [14:0] rate_in,
    input  logic        update,
    output logic [1:0]  count,
    output logic [8:0]  delay
);

    localparam int NOMINAL = 32 / LANES;
    localparam logic [8:0] DELAY_MIN = 9'd32;
    localparam logic [8:0] DELAY_MAX = 9'd480;

    logic        param_clk;
    logic        state_clk;
    logic [14:0] rate;
    logic [15:0] phase;
    logic [15:0] increment;
    logic [16:0] sum;
    logic        skip;
    logic        repeat_sample;
    logic        skip_taken;
    logic        repeat_taken;
    logic [8:0]  start_delay;

    // rate, loaded once per line
    mbf_clock_gate u_param_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (param_clk)
    );

    always_ff @(posedge param_clk) begin
        rate <= rate_in;
    end

    // phase step
    if (NOMINAL == 2) begin : g_double
        assign increment = {rate, 1'b0};
    end else begin : g_single
        assign increment = {rate[14], rate};
    end

    // the increment is two's complement, so a carry out of the unsigned sum
    // means x >= 65536 for a positive rate and x >= 0 for a negative one
    assign sum = {1'b0, phase} + {1'b0, increment};
    assign skip = !increment[15] && sum[16];
    assign repeat_sample = increment[15] && !sum[16];

    // delay limits
    assign skip_taken = skip && (delay != DELAY_MIN);
    assign repeat_taken = repeat_sample && (delay != DELAY_MAX);
    assign count = 2'(NOMINAL) + {1'b0, skip_taken} - {1'b0, repeat_taken};

    always_comb begin
        if (delay_in < DELAY_MIN) begin
            start_delay = DELAY_MIN;
        end else if (delay_in > DELAY_MAX) begin
            start_delay = DELAY_MAX;
        end else begin
            start_delay = delay_in;
        end
    end

    // phase and delay
    mbf_clock_gate u_state_gate (
        .clk     (clk),
        .enable  (load || update),
        .scan_en (scan_en),
        .gclk    (state_clk)
    );

    always_ff @(posedge state_clk) begin
        if (load) begin
            phase <= '0;
            delay <= start_delay;
        end else begin
            phase <= sum[15:0];
            delay <= delay - {8'd0, skip_taken} + {8'd0, repeat_taken};
        end
    end

endmodule
