module mbf_prefetch #(
    parameter int LANES = 32
) (
    input  logic       clk,
    input  logic       scan_en,
    input  logic       load,
    input  logic       update,
    input  logic       live,
    input  logic [1:0] count,
    input  logic [2:0] position,
    input  logic [2:0] delay,
    input  logic       capture_current,
    input  logic       capture_next,
    input  logic [7:0] word,
    output logic       next_valid,
    output logic       step_apply,
    output logic       step_sample
);

    localparam int NOMINAL = 32 / LANES;

    logic             current_clk;
    logic             next_clk;
    logic [7:0]       current_word;
    logic [7:0]       next_word;
    logic [15:0]      window;
    logic [2:0]       offset;
    logic             crossing;
    logic [NOMINAL:0] selected;
    logic [NOMINAL:0] taken;
    logic [NOMINAL:0] apply_queue;
    logic [NOMINAL:0] sample_queue;

    // the read pointer is the line position minus the delay, so only its
    // offset in the current word is formed here
    assign offset = position - delay;
    assign crossing = {1'b0, offset} + {2'b00, count} >= 4'd8;

    // bit selection
    assign window = {next_word, current_word};

    for (genvar i = 0; i <= NOMINAL; i++) begin : g_select
        assign selected[i] = window[{1'b0, offset} + 4'(i)];
        assign taken[i] = live && (count > 2'(i));
    end

    // slices
    mbf_clock_gate u_current_gate (
        .clk     (clk),
        .enable  (capture_current || (update && crossing)),
        .scan_en (scan_en),
        .gclk    (current_clk)
    );

    always_ff @(posedge current_clk) begin
        if (capture_current) begin
            current_word <= word;
        end else begin
            current_word <= next_word;
        end
    end

    mbf_clock_gate u_next_gate (
        .clk     (clk),
        .enable  (capture_next),
        .scan_en (scan_en),
        .gclk    (next_clk)
    );

    always_ff @(posedge next_clk) begin
        next_word <= word;
    end

    always_ff @(posedge clk) begin
        if (load) begin
            next_valid <= 1'b0;
        end else if (capture_next) begin
            next_valid <= 1'b1;
        end else if (update && crossing) begin
            next_valid <= 1'b0;
        end
    end

    // one consumed sample to the accumulator per cycle
    always_ff @(posedge clk) begin
        if (update) begin
            apply_queue <= taken;
            sample_queue <= selected;
        end else begin
            apply_queue <= apply_queue >> 1;
            sample_queue <= sample_queue >> 1;
        end
    end

    assign step_apply = apply_queue[0];
    assign step_sample = sample_queue[0];

endmodule
