module write_pointer_tb;

    parameter int SEED = 1;

    localparam int REPORTED = 10;
    localparam int SEGMENTS = 16;

    // write cycles between resets, the last segment ending the run
    localparam int SEGMENT_WRITES [SEGMENTS] = '{1100, 3, 8, 9, 1, 12, 6, 530, 2, 15, 7, 16, 44, 5, 4, 620};

    localparam int FRONT_END = 0;
    localparam int STEADY = 1;
    localparam int SPARSE = 2;
    localparam int DENSE = 3;

    logic       clk = 1'b0;
    logic       rst = 1'b1;
    logic       fe_phase = 1'b0;
    logic [6:0] column_load;
    logic       word_write;
    logic [5:0] write_address;
    logic [8:0] pointer;
    logic       full;

    mbf_write_pointer dut (
        .clk           (clk),
        .rst           (rst),
        .fe_phase      (fe_phase),
        .column_load   (column_load),
        .word_write    (word_write),
        .write_address (write_address),
        .pointer       (pointer),
        .full          (full)
    );

    always #5 clk = ~clk;

    // reference: write cycles since the last reset
    int written = 0;
    bit started = 1'b0;
    int cycle = 0;
    int errors = 0;

    int writes = 0;
    int idle = 0;
    int blocked = 0;
    int resets = 0;
    int first = 0;
    int wraps = 0;
    int longest = 0;
    int columns = 0;
    int opens [8];

    task automatic error(string message);
        errors++;
        if (errors <= REPORTED) begin
            $error("seed %0d cycle %0d: %s", SEED, cycle, message);
        end
    endtask

    // Sample n since reset belongs to column n mod 8 of word (n mod 512) / 8,
    // and column 7 stands for the word write.
    task automatic check();
        bit         write_cycle;
        logic [7:0] expected;
        logic [7:0] gates;
        int         sample;

        write_cycle = fe_phase && !rst;
        sample = written % 512;
        expected = '0;
        if (write_cycle) begin
            expected[written % 8] = 1'b1;
        end
        gates = {word_write, column_load};

        if (gates !== expected) begin
            error($sformatf("word_write and column_load %b, expected %b, with rst %b fe_phase %b after %0d samples",
                            gates, expected, rst, fe_phase, written));
        end
        for (int j = 0; j < 8; j++) begin
            if (gates[j] === 1'b1) begin
                opens[j]++;
            end
        end

        if (started) begin
            if (pointer !== 9'(sample)) begin
                error($sformatf("pointer %0d, expected %0d", pointer, sample));
            end
            if (write_address !== 6'(sample / 8)) begin
                error($sformatf("write_address %0d, expected %0d", write_address, sample / 8));
            end
            if (full !== (written >= 512)) begin
                error($sformatf("full %b after %0d samples since reset", full, written));
            end
        end
    endtask

    task automatic advance();
        if (rst) begin
            written = 0;
            started = 1'b1;
        end else if (fe_phase) begin
            written++;
            if (written % 512 == 0) begin
                wraps++;
            end
        end
        longest = (written > longest) ? written : longest;
    endtask

    // Inputs change at the falling edge and the outputs are checked before
    // the rising one. fe_phase is random during a reset, so that the gates
    // must also stay closed in a reset cycle that has it high.
    initial begin
        int segment;
        int reset_left;
        int mode;
        int density;
        bit after_reset;
        bit first_high;
        process thread;

        thread = process::self();
        thread.srandom(SEED);
        for (int j = 0; j < 8; j++) begin
            opens[j] = 0;
        end
        segment = 0;
        reset_left = 3;
        mode = FRONT_END;
        density = 50;
        after_reset = 1'b0;
        first_high = 1'b0;

        forever begin
            @(negedge clk);

            // reset at the end of each segment, mostly in mid-word
            if (reset_left == 0 && !rst && written == SEGMENT_WRITES[segment]) begin
                segment++;
                if (segment == SEGMENTS) begin
                    break;
                end
                resets++;
                columns |= 1 << (written % 8);
                reset_left = $urandom_range(4, 1);
            end

            // this cycle's inputs
            after_reset = rst && reset_left == 0;
            rst = reset_left > 0;
            if (rst) begin
                reset_left--;
                fe_phase = 1'($urandom_range(1));
                mode = $urandom_range(3);
                density = $urandom_range(80, 20);
                first_high = 1'($urandom_range(1));
            end else if (after_reset) begin
                fe_phase = first_high;
            end else begin
                case (mode)
                    FRONT_END: fe_phase = !fe_phase;
                    STEADY:    fe_phase = 1'b1;
                    SPARSE:    fe_phase = $urandom_range(99) < density / 4;
                    DENSE:     fe_phase = $urandom_range(99) < density;
                endcase
            end

            // cycle counts by kind
            if (rst && fe_phase) begin
                blocked++;
            end else if (!rst && fe_phase) begin
                writes++;
                if (after_reset) begin
                    first++;
                end
            end else if (!rst) begin
                idle++;
            end

            #1;
            check();
            advance();
            cycle++;
        end

        $display("OPENS %0d %0d %0d %0d %0d %0d %0d %0d", opens[0], opens[1], opens[2], opens[3], opens[4],
                 opens[5], opens[6], opens[7]);
        $display("CHECKS cycles %0d writes %0d idle %0d blocked %0d resets %0d columns %02h first %0d wraps %0d longest %0d ERRORS %0d",
                 cycle, writes, idle, blocked, resets, columns, first, wraps, longest, errors);
        $finish;
    end

endmodule
