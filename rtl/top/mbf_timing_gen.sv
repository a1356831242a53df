module mbf_timing_gen (
    input  logic clk,
    input  logic rst_n,
    output logic rst_n_q,
    output logic phase
);

    // reset register at the pin
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // The pin is sampled here as well as through rst_n_q, so that fe_phase is
    // already low in the cycle after rst_n is first sampled low.
    always_ff @(posedge clk) begin
        phase <= rst_n & rst_n_q & ~phase;
    end

endmodule
