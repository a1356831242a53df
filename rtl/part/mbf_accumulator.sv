module mbf_accumulator (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               clear,
    input  logic               apply,
    input  logic               sample,
    input  logic [3:0]         leak,
    input  logic [9:0]         step,
    output logic signed [13:0] value
);

    localparam logic signed [13:0] VALUE_MAX = 14'sd8191;
    localparam logic signed [13:0] VALUE_MIN = -14'sd8192;

    logic               value_clk;
    logic signed [13:0] leak_term;
    logic signed [14:0] delta;
    logic signed [14:0] total;
    logic signed [13:0] limited;

    // leak shift 0 turns the leak off
    always_comb begin
        if (leak == 4'd0) begin
            leak_term = '0;
        end else begin
            leak_term = value >>> leak;
        end
    end

    assign delta = sample ? $signed({5'd0, step}) : -$signed({5'd0, step});
    assign total = 15'(value) - 15'(leak_term) + delta;

    // the total stays within 9215 of zero, so it leaves the 14-bit range
    // exactly when its two top bits differ
    always_comb begin
        if (total[14] == total[13]) begin
            limited = total[13:0];
        end else if (total[14]) begin
            limited = VALUE_MIN;
        end else begin
            limited = VALUE_MAX;
        end
    end

    mbf_clock_gate u_value_gate (
        .clk     (clk),
        .enable  (clear || apply),
        .scan_en (scan_en),
        .gclk    (value_clk)
    );

    always_ff @(posedge value_clk) begin
        if (clear) begin
            value <= '0;
        end else begin
            value <= limited;
        end
    end

endmodule
