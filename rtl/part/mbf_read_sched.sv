module mbf_read_sched (
    input  logic        clk,
    input  logic        rst,
    input  logic        load,
    input  logic [2:0]  load_slot,
    input  logic        rotate,
    input  logic [2:0]  turn,
    input  logic [7:0]  next_valid,
    input  logic [8:0]  position,
    input  logic [71:0] delays,
    output logic        read_enable,
    output logic [5:0]  read_address,
    output logic [7:0]  capture_current,
    output logic [7:0]  capture_next
);

    logic       first_read;
    logic       second_read;
    logic [2:0] fill_slot;
    logic       refill;
    logic [2:0] slot;
    logic [8:0] delay;
    logic       borrow;
    logic       capture;
    logic       capture_first;
    logic [2:0] capture_slot;

    // a loaded element gets its current word in the cycle after its load and
    // its next word in the cycle after that, and loads of one line come every
    // second cycle, so these reads never collide
    always_ff @(posedge clk) begin
        if (rst) begin
            first_read <= 1'b0;
            second_read <= 1'b0;
        end else begin
            first_read <= load;
            second_read <= first_read;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            fill_slot <= load_slot;
        end
    end

    // read port, refills ahead of the rotation
    assign refill = first_read || second_read;
    assign slot = refill ? fill_slot : turn;
    assign read_enable = refill || (rotate && !next_valid[turn]);

    // word of the read pointer, plus one for a next slice
    assign delay = delays[9 * slot +: 9];
    assign borrow = position[2:0] < delay[2:0];
    assign read_address = position[8:3] - delay[8:3] - {5'd0, borrow} + {5'd0, !first_read};

    // read data arrive in the next cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            capture <= 1'b0;
        end else begin
            capture <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        capture_first <= first_read;
        capture_slot <= slot;
    end

    for (genvar k = 0; k < 8; k++) begin : g_capture
        assign capture_current[k] = capture && capture_first && (capture_slot == 3'(k));
        assign capture_next[k] = capture && !capture_first && (capture_slot == 3'(k));
    end

endmodule
