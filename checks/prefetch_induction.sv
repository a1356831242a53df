module prefetch_induction #(
    parameter bit EAST = 1'b0
) (
    input  logic         clk,
    input  logic         tile_rst_n,
    input  logic         line_start,
    input  logic         entry_send,
    input  logic         entry_forward,
    input  logic [3:0]   entry_address,
    input  logic [95:0]  entry_data,
    input  logic [95:0]  table_field,
    input  logic [7:0]   write_sample,
    input  logic         clear,
    input  logic [3:0]   leak,
    input  logic [9:0]   step
);

    logic         power_up = 1'b1;
    logic         rst;
    logic         rotate;
    logic [2:0]   turn;
    logic         refill;
    logic         capture;
    logic         capture_first;
    logic [2:0]   capture_slot;
    logic [5:0]   read_address;
    logic [63:0]  read_data;
    logic         mutant_read_enable;
    logic         mutant_capture;
    logic [63:0]  mutant_read_data;
    logic [7:0]   mutant_capture_current;
    logic [7:0]   mutant_capture_next;
    logic [7:0]   mutant_valid;
    logic [7:0]   mutant_apply;
    logic [7:0]   mutant_sample;
    logic         running;
    logic         loading;
    logic         active;
    logic         quiet;
    logic [8:0]   lead;
    logic [4:0]   count;
    logic [4:0]   after_start;
    logic [4:0]   slot_time;
    logic         entry_valid;
    logic [7:0]   element_equal;

    prefetch_check #(
        .EAST (EAST)
    ) u_check (
        .clk           (clk),
        .tile_rst_n    (tile_rst_n),
        .line_start    (line_start),
        .entry_send    (entry_send),
        .entry_forward (entry_forward),
        .entry_address (entry_address),
        .entry_data    (entry_data),
        .table_field   (table_field),
        .write_sample  (write_sample),
        .clear         (clear),
        .leak          (leak),
        .step          (step),
        .values        ()
    );

    always_ff @(posedge clk) begin
        power_up <= 1'b0;
    end

    // design read side
    assign rst = u_check.rst;
    assign rotate = u_check.rotate;
    assign turn = u_check.turn;
    assign refill = u_check.u_line.u_read_sched.refill;
    assign capture = u_check.u_line.u_read_sched.capture;
    assign capture_first = u_check.u_line.u_read_sched.capture_first;
    assign capture_slot = u_check.u_line.u_read_sched.capture_slot;
    assign read_address = u_check.u_line.read_address;
    assign read_data = u_check.u_line.read_data;

    // Mutant read side. Only the read strobe depends on the prefetch, so the
    // mutant has its own strobe, capture flag and read data register, and
    // takes the refills, slot, address and macro contents from the design.
    assign mutant_read_enable = refill || (rotate && !mutant_valid[turn]);

    always_ff @(posedge clk) begin
        if (rst) begin
            mutant_capture <= 1'b0;
        end else begin
            mutant_capture <= mutant_read_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (mutant_read_enable) begin
            mutant_read_data <= u_check.u_line.u_macro.u_regfile.memory[read_address];
        end
    end

    // line state
    assign running = u_check.u_line_control.running;
    assign active = running && !rst;
    assign quiet = u_check.rst_n_q && u_check.part_rst_n && !rst;
    assign loading = u_check.u_line_control.loading;
    assign lead = u_check.position - u_check.write_pointer;

    // The burst counter of the top counts the cycles from the accepted line
    // start, so it also times the load, the refills and the commit.
    assign count = u_check.count;
    assign after_start = count - 5'd2;
    assign slot_time = count - 5'(EAST);
    assign entry_valid = u_check.u_param_rx.valid_q && !u_check.u_param_rx.type_q[1];

    // Power-up inside a held reset. Registers without a reset start from one
    // unknown state in both copies.
    always_comb begin
        if (power_up) begin
            assume (!tile_rst_n);
            assume (!u_check.rst_n_q);
            assume (!u_check.part_rst_n);
            assume (rst);
            assume (mutant_capture == capture);
            assume (mutant_read_data == read_data);
            assume (&element_equal);
        end
    end

    // line position and update phase
    always_comb begin
        if (running && quiet) begin
            position_lead: assert (lead == {8'd0, u_check.fe_phase});
            update_phase: assert (u_check.u_line_control.cycle == u_check.fe_phase);
        end
    end

    // burst entries in order of their groups
    always_comb begin
        if (quiet) begin
            if (u_check.burst_valid) begin
                burst_order: assert (count == {1'b0, u_check.burst_group} + 5'd1);
            end
            if (u_check.prm_valid && !u_check.prm_type[1]) begin
                port_order: assert (count == {1'b0, u_check.prm_addr} + 5'd2);
            end
            if (entry_valid) begin
                entry_order: assert (count == {1'b0, u_check.entry_group} + 5'd3);
            end
        end
    end

    // line load from the start to the commit
    always_comb begin
        if (loading && quiet) begin
            load_time: assert ((count >= 5'd4) && (count <= 5'd23));
            load_age: assert (u_check.u_line_control.age == ((count <= 5'd21) ? after_start : 5'd19));
            load_armed: assert (u_check.u_line_control.armed == (count >= 5'd19));
            load_lead: assert (lead == 9'd10 - 9'((after_start - {4'd0, u_check.fe_phase}) >> 1));
            first_refill: assert (u_check.u_line.u_read_sched.first_read
                == (!slot_time[0] && (slot_time >= 5'd4) && (slot_time <= 5'd18)));
            second_refill: assert (u_check.u_line.u_read_sched.second_read
                == (slot_time[0] && (slot_time >= 5'd5) && (slot_time <= 5'd19)));
            if (refill) begin
                refill_slot: assert ({2'd0, u_check.u_line.u_read_sched.fill_slot} == 5'((slot_time - 5'd4) >> 1));
            end
            refill_capture: assert (capture == ((slot_time >= 5'd5) && (slot_time <= 5'd20)));
            if (capture) begin
                capture_order: assert (capture_first == slot_time[0]);
                capture_order_slot: assert ({2'd0, capture_slot} == 5'((slot_time - 5'd5) >> 1));
            end
        end
    end

    // no load or refill while a line runs
    always_comb begin
        if (running && quiet) begin
            run_time: assert ((count <= 5'd3) || (count >= 5'd23));
            run_refill: assert (!refill);
        end
        if (active) begin
            run_load: assert (!loading);
            write_margin: assert (lead <= 9'd10);
            if (!u_check.start) begin
                update_time: assert (u_check.update == (u_check.u_line_control.cycle == 1'b0));
            end
        end
    end

    // every read of the design is also made by the mutant
    always_comb begin
        if (capture) begin
            read_strobe: assert (mutant_capture);
            read_data_equal: assert (mutant_read_data == read_data);
        end
    end

    always_comb begin
        first_rotation: cover (rotate && !rst);
        extra_read: cover (mutant_read_enable && !u_check.u_line.read_enable);
    end

    for (genvar k = 0; k < 8; k++) begin : g_element
        logic       valid;
        logic [7:0] current_word;
        logic [7:0] next_word;
        logic [1:0] apply_queue;
        logic [1:0] sample_queue;
        logic [8:0] delay;
        logic [8:0] pointer;
        logic [5:0] address;
        logic [7:0] stored;
        logic       crossing;
        logic       apply;
        logic       sample;
        logic       pending;
        logic [2:0] distance;
        logic [3:0] window;
        logic [2:0] updates;
        logic [18:0] phase_sum;
        logic [1:0] skips;
        logic [4:0] reach;

        assign mutant_capture_current[k] = mutant_capture && capture_first && (capture_slot == 3'(k));
        assign mutant_capture_next[k] = mutant_capture && !capture_first && (capture_slot == 3'(k));

        mbf_prefetch_mutant #(
            .LANES (32)
        ) u_prefetch (
            .clk             (clk),
            .scan_en         (1'b0),
            .load            (u_check.u_line.g_element[k].element_load),
            .update          (u_check.u_line.update),
            .live            (u_check.u_line.live),
            .count           (u_check.u_line.g_element[k].count),
            .position        (u_check.u_line.position[2:0]),
            .delay           (u_check.u_line.delays[9 * k +: 3]),
            .capture_current (mutant_capture_current[k]),
            .capture_next    (mutant_capture_next[k]),
            .word            (mutant_read_data[8 * k +: 8]),
            .next_valid      (mutant_valid[k]),
            .step_apply      (mutant_apply[k]),
            .step_sample     (mutant_sample[k])
        );

        assign valid = u_check.u_line.g_element[k].u_prefetch.next_valid;
        assign current_word = u_check.u_line.g_element[k].u_prefetch.current_word;
        assign next_word = u_check.u_line.g_element[k].u_prefetch.next_word;
        assign apply_queue = u_check.u_line.g_element[k].u_prefetch.apply_queue;
        assign sample_queue = u_check.u_line.g_element[k].u_prefetch.sample_queue;
        assign crossing = u_check.u_line.g_element[k].u_prefetch.crossing;
        assign delay = u_check.u_line.g_element[k].u_engine.delay;
        assign pointer = u_check.position - delay;
        assign address = pointer[8:3] + 6'd1;
        assign stored = u_check.u_line.u_macro.u_regfile.memory[address][8 * k +: 8];
        assign apply = u_check.u_line.g_element[k].step_apply;
        assign sample = u_check.u_line.g_element[k].step_sample;

        // Reach of the read pointer before a missing next word arrives. The
        // word read in the element's turn is held two cycles later, or one
        // cycle later when its read was made in the last cycle. The phase
        // accumulator bounds the skips, because a rate below a quarter sample
        // per update allows at most one skip in four updates.
        assign pending = capture && !capture_first && (capture_slot == 3'(k));
        assign distance = 3'(k) - turn;
        assign window = pending ? 4'd1 : {1'b0, distance} + 4'd2;
        assign updates = 3'(u_check.u_line_control.cycle ? (window >> 1) : ((window + 4'd1) >> 1));
        assign phase_sum = {3'd0, u_check.u_line.g_element[k].u_engine.phase}
            + 19'(updates) * {3'd0, u_check.u_line.g_element[k].u_engine.increment};
        assign skips = u_check.u_line.g_element[k].u_engine.increment[15] ? 2'd0 : phase_sum[17:16];
        assign reach = {2'd0, u_check.u_line.g_element[k].u_prefetch.offset} + {2'd0, updates} + {3'd0, skips};

        assign element_equal[k] = (current_word == u_prefetch.current_word)
            && (next_word == u_prefetch.next_word)
            && (valid == u_prefetch.next_valid)
            && (apply_queue == u_prefetch.apply_queue)
            && (sample_queue == u_prefetch.sample_queue);

        always_comb begin
            // accumulator inputs
            apply_equal: assert (apply == mutant_apply[k]);
            if (apply) begin
                sample_equal: assert (sample == mutant_sample[k]);
            end

            // slice state
            words: assert ((current_word == u_prefetch.current_word) && (next_word == u_prefetch.next_word));
            queue: assert ((apply_queue == u_prefetch.apply_queue) && (sample_queue == u_prefetch.sample_queue));

            // a read that only the mutant makes returns the held next word
            if (mutant_capture && !capture && (capture_slot == 3'(k))) begin
                extra_word: assert (!capture_first && (mutant_read_data[8 * k +: 8] == next_word));
            end

            // refilled slot during the load
            if (loading && quiet && (slot_time >= 5'(2 * k + 7))) begin
                load_valid: assert (valid);
                load_clamp: assert ((delay >= 9'd32) && (delay <= 9'd480));
                load_word: assert (next_word == stored);
            end

            // While a line runs, the mutant holds a next word only where the
            // design does, the delay stays in its clamp, a held next word is
            // the stored word after the read pointer's, and no word boundary
            // is crossed before the next word is held.
            if (active) begin
                flags: assert (!u_prefetch.next_valid || valid);
                clamp: assert ((delay >= 9'd32) && (delay <= 9'd480));
                held_word: assert (!valid || (next_word == stored));
                fetched: assert (valid || !(u_check.update && crossing));
                refetch: assert (valid || (reach <= 5'd7));
            end
        end
    end

endmodule
