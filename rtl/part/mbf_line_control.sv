module mbf_line_control #(
    parameter int LANES = 32
) (
    input  logic       clk,
    input  logic       rst,
    input  logic       fe_phase,
    input  logic       start_next,
    input  logic       start,
    input  logic       last,
    input  logic [8:0] write_pointer,
    input  logic       full,
    output logic       commit,
    output logic       update,
    output logic       rotate,
    output logic [2:0] turn,
    output logic [8:0] position,
    output logic       stage1_enable,
    output logic       stage2_enable,
    output logic       pair0,
    output logic       pair1
);

    localparam int NOMINAL = 32 / LANES;
    localparam int PERIOD = 2 * NOMINAL;
    localparam int CYCLE_BITS = $clog2(PERIOD);
    localparam int DEPTH = PERIOD + 4;
    localparam logic [4:0] COMMIT_AGE = 5'd19;

    // ten samples are written from the cycle after the group 0 entry to the commit
    localparam logic [8:0] ORIGIN_LEAD = 9'd10;

    logic                  loading;
    logic                  armed;
    logic [4:0]            age;
    logic                  commit_next;
    logic                  running;
    logic                  running_next;
    logic [CYCLE_BITS-1:0] cycle;
    logic [CYCLE_BITS-1:0] cycle_next;
    logic                  update_next;
    logic [DEPTH-1:0]      tokens;

    // line load
    always_ff @(posedge clk) begin
        if (rst) begin
            loading <= 1'b0;
        end else if (start) begin
            loading <= 1'b1;
        end else if (commit) begin
            loading <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start || commit) begin
            armed <= 1'b0;
        end else if (last) begin
            armed <= 1'b1;
        end
    end

    // age counts cycles from the group 0 entry at the port
    always_ff @(posedge clk) begin
        if (start) begin
            age <= 5'd2;
        end else if (age < COMMIT_AGE) begin
            age <= age + 5'd1;
        end
    end

    // fe_phase toggles in every cycle out of reset, so the commit (the first
    // cycle from entry + 20 on with fe_phase low) follows a cycle from
    // entry + 19 on with fe_phase high, and the strobe can come from a register
    assign commit_next = !rst && loading && armed && !commit && (age == COMMIT_AGE) && fe_phase;

    always_ff @(posedge clk) begin
        commit <= commit_next;
    end

    // running line and update cycles
    assign running_next = !rst && (commit || (running && !start));
    assign cycle_next = commit ? CYCLE_BITS'(1) : cycle + CYCLE_BITS'(1);
    assign update_next = commit_next || (running_next && (cycle_next == '0) && !start_next);

    always_ff @(posedge clk) begin
        running <= running_next;
        cycle <= cycle_next;
        update <= update_next;
    end

    assign rotate = running && !start;

    always_ff @(posedge clk) begin
        if (rst) begin
            turn <= '0;
        end else begin
            turn <= turn + 3'd1;
        end
    end

    // line position W0 + N n, from which every read pointer lies its delay back
    always_ff @(posedge clk) begin
        if (start) begin
            position <= write_pointer + ORIGIN_LEAD;
        end else if (update) begin
            position <= position + 9'(NOMINAL);
        end
    end

    // one token per update made with full delay lines, removed by a stop
    // before the last cycle of its update period
    always_ff @(posedge clk) begin
        if (rst) begin
            tokens <= '0;
        end else begin
            tokens[0] <= update && full;
            for (int i = 1; i < DEPTH; i++) begin
                tokens[i] <= tokens[i - 1] && !(start && (i <= PERIOD - 1));
            end
        end
    end

    assign stage1_enable = tokens[PERIOD];
    assign stage2_enable = tokens[PERIOD + 1];
    assign pair0 = tokens[PERIOD + 2];
    assign pair1 = tokens[PERIOD + 3];

endmodule
