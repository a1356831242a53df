module mbf_param_rx (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        prm_valid,
    input  logic [1:0]  prm_type,
    input  logic [3:0]  prm_addr,
    input  logic [95:0] prm_data,
    output logic        start_next,
    output logic        start,
    output logic        entry_valid,
    output logic        entry_last,
    output logic [3:0]  entry_group,
    output logic [95:0] entry,
    output logic [14:0] control,
    output logic [63:0] mask
);

    localparam logic [14:0] CONTROL_RESET = 15'h5004;

    logic       entry_clk;
    logic       valid_q;
    logic [1:0] type_q;
    logic       mask_write;
    logic       mask_clk;

    // entry registers, clocked only for a bus entry
    mbf_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (prm_valid),
        .scan_en (scan_en),
        .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        type_q <= prm_type;
        entry_group <= prm_addr;
        entry <= prm_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= prm_valid;
        end
    end

    // a group 0 entry stops the running line in the next cycle
    assign start_next = !rst && prm_valid && (prm_type == 2'd0) && (prm_addr == 4'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            start <= 1'b0;
        end else begin
            start <= start_next;
        end
    end

    assign entry_valid = valid_q && !type_q[1];
    assign entry_last = valid_q && (type_q == 2'd1);

    // pending control word
    always_ff @(posedge clk) begin
        if (rst) begin
            control <= CONTROL_RESET;
        end else if (valid_q && (type_q == 2'd2)) begin
            control <= entry[14:0];
        end
    end

    // pending dead-element mask, from a type 3 entry at address 0
    assign mask_write = valid_q && (type_q == 2'd3) && (entry_group == 4'd0);

    mbf_clock_gate u_mask_gate (
        .clk     (clk),
        .enable  (rst || mask_write),
        .scan_en (scan_en),
        .gclk    (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
        if (rst) begin
            mask <= '0;
        end else begin
            mask <= entry[63:0];
        end
    end

endmodule
