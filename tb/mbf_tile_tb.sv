module mbf_tile_tb;

  import mbf_tile_tb_pkg::*;

  logic clk;
  logic rst_n;
  logic [255:0] fe_data;
  logic fe_phase;
  logic [8:0] dl_data;
  logic [19:0] ul_data;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  mbf_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_data(fe_data),
    .fe_phase(fe_phase),
    .dl_data(dl_data),
    .ul_data(ul_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run control
  string test_name;
  int seed;
  bit trace;
  int cycle;
  int cycle_limit;
  int errors;
  int mismatches;
  int unknowns;
  longint unsigned random_state;

  // timeline
  bit reset_seen;
  bit t0_valid;
  int t0;
  int first_t0;
  bit phase_current;
  bit phase_previous;
  int sample_index;
  bit [255:0] history [HISTORY];

  // front-end data source
  bit fe_from_file;
  bit fe_file_everywhere;
  bit [255:0] fe_file [$];
  longint unsigned fe_seed;
  int fe_base_first;
  int fe_base_second;
  int fe_switch_sample;
  bit [255:0] fe_ones;
  bit [255:0] fe_zeros;

  // downlink traffic
  int filler_mode;
  bit [383:0] image [256];
  int line_map [16];
  bit table_from_file;

  // downlink receiver
  int open_type;
  int open_argument;
  int open_count;
  bit [7:0] payload [49];

  // focus tables
  bit [383:0] table_word [256];
  bit table_known [256];
  bit write_pending;
  int write_due;
  int write_address;
  bit [383:0] write_data;

  // line start and load
  bit start_active;
  int start_cycle;
  int start_line;
  bit load_pending;
  int load_commit;
  bit load_unknown;
  int load_delay [ELEMENTS];
  int load_rate [ELEMENTS];

  // pending entry buffer and partition control register
  bit entry_busy;
  int entry_port;
  int control_port [$];
  int control_value [$];
  int control_partition;

  // dead-element masks, pending and of the running line
  int mask_port [$];
  int mask_target [$];
  bit [63:0] mask_value [$];
  bit [63:0] mask_pending [4];
  bit [63:0] mask_active [4];

  // running line
  bit line_running;
  int line_number;
  int line_start;
  int line_commit;
  int line_stop;
  int line_origin;
  int line_first_valid;
  int line_next;
  int line_leak;
  int line_step;
  bit line_enable;
  int element_pointer [ELEMENTS];
  int element_fraction [ELEMENTS];
  int element_delay [ELEMENTS];
  int element_rate [ELEMENTS];
  int element_value [ELEMENTS];
  int integrator1 [STREAMS];
  int integrator2 [STREAMS];
  int comb_last [STREAMS];
  int comb_difference [STREAMS];

  // expected and observed uplink
  bit [19:0] uplink_expected [int];
  bit [19:0] uplink_observed [int];
  logic [19:0] uplink_now;
  int frame_starts [$];

  typedef struct {
    int start;
    int commit;
    int origin;
    int first_valid;
    int line;
  } line_record_t;

  line_record_t line_log [$];

  // stimulus coverage
  int count_skip;
  int count_repeat;
  int count_clamp;
  int count_slice_skip;
  int count_saturate;
  int count_frames;
  int count_masked;

  // frame sequence: frames scheduled since reset, and the cases that the sent words reached
  int frames_scheduled;
  int frames_sent;
  int frames_before_reset;
  int frame_words_left;
  int count_stop_odd;
  int count_stop_even;
  int count_stop_partial;
  int count_start_odd;
  int count_start_even;
  int count_reset_in_frame;
  int count_reset_first;
  int count_idle_odd;
  int count_idle_reset;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %s cycle %0d (t0 + %0d): %s", test_name, cycle, cycle - first_t0, message);
  endfunction

  function automatic int unsigned random32();
    random_state = random_state + 64'h9e3779b97f4a7c15;
    return mix64(random_state) >> 32;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // front-end vectors

  function automatic bit [255:0] fe_vector(int sample);
    bit [255:0] vector;
    int key;
    key = (sample >= fe_switch_sample) ? sample - fe_base_second : sample - fe_base_first;
    if (fe_from_file)
      return fe_file[((key % fe_file.size()) + fe_file.size()) % fe_file.size()];
    for (int i = 0; i < 4; i++)
      vector[64 * i +: 64] = mix64((fe_seed << 40) ^ (longint'(key) << 4) ^ longint'(i));
    return (vector | fe_ones) & ~fe_zeros;
  endfunction

  function automatic bit phase_at(int at);
    return t0_valid && (at - t0 >= 2) && ((at - t0) % 2 == 0);
  endfunction

  function automatic bit sample_bit(int sample, int element);
    if (sample < 0 || sample > sample_index || sample <= sample_index - HISTORY) begin
      fail($sformatf("bench: sample %0d outside the history (latest %0d)", sample, sample_index));
      return 1'b0;
    end
    return history[sample % HISTORY][element];
  endfunction

  // frame sequence cases, counted on the expected word of each cycle
  function automatic void count_sequence_cases(bit [19:0] expected);
    if (expected[18]) begin
      if (expected[17] && frames_sent > 0) begin
        if (frames_sent % 2 == 1)
          count_start_odd++;
        else
          count_start_even++;
      end
      if (frames_sent == 0 && frames_before_reset % 2 == 1)
        count_reset_first++;
      frames_sent++;
      frame_words_left = 15;
    end else if (expected[19]) begin
      frame_words_left--;
    end else if (frames_sent > 0 && frames_sent % 2 == 0) begin
      count_idle_odd++;
    end else if (frames_sent == 0 && frames_before_reset > 0 && frames_before_reset % 2 == 0) begin
      count_idle_reset++;
    end
  endfunction

  // output check, once per cycle

  function automatic void check_outputs();
    bit [19:0] expected;
    uplink_now = ul_data;
    if (!reset_seen)
      return;
    expected = 20'h0;
    if (uplink_expected.exists(cycle)) begin
      expected = uplink_expected[cycle];
      uplink_expected.delete(cycle);
    end
    count_sequence_cases(expected);
    if ($isunknown(ul_data) || $isunknown(fe_phase) || $isunknown(scan_out)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("ERROR %s cycle %0d (t0 + %0d): unknown output ul_data %05h fe_phase %b scan_out %05h",
                 test_name, cycle, cycle - first_t0, ul_data, fe_phase, scan_out);
      return;
    end
    if (ul_data !== expected) begin
      mismatches++;
      if (mismatches <= 30)
        $display("MISMATCH %s cycle %0d (t0 + %0d): ul_data expected %05h actual %05h",
                 test_name, cycle, cycle - first_t0, expected, ul_data);
    end
    if (fe_phase !== phase_current)
      fail($sformatf("fe_phase expected %b actual %b", phase_current, fe_phase));
    if (ul_data[19]) begin
      uplink_observed[cycle] = ul_data;
      if (ul_data[18] && ul_data[17])
        frame_starts.push_back(cycle);
    end
  endfunction

  // model: focus tables, line start, entries

  function automatic void load_group(int group);
    int address;
    int element;
    bit [23:0] entry;
    address = 16 * start_line + group;
    if (!table_known[address])
      load_unknown = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 4; j++) begin
        element = 64 * p + slot_element(group, j);
        entry = table_word[address][96 * p + 24 * j +: 24];
        load_delay[element] = int'(entry[8:0]);
        load_rate[element] = int'($signed(entry[23:9]));
      end
    end
  endfunction

  function automatic void commit_line();
    int delay;
    while (control_port.size() > 0 && control_port[0] <= cycle - 2) begin
      control_partition = control_value[0];
      void'(control_port.pop_front());
      void'(control_value.pop_front());
    end
    while (mask_port.size() > 0 && mask_port[0] <= cycle - 2) begin
      mask_pending[mask_target[0]] = mask_value[0];
      void'(mask_port.pop_front());
      void'(mask_target.pop_front());
      void'(mask_value.pop_front());
    end
    for (int p = 0; p < 4; p++) begin
      mask_active[p] = mask_pending[p];
      count_masked += $countones(mask_active[p]);
    end
    if (load_unknown)
      fail($sformatf("bench: line %0d was started before all its table words were written", start_line));
    if (!phase_current)
      fail("bench: commit outside a phase cycle");
    load_pending = 1'b0;
    line_running = 1'b1;
    line_number = start_line;
    line_start = start_cycle;
    line_commit = cycle;
    line_stop = 32'h7fffffff;
    line_origin = sample_index;
    line_first_valid = (line_origin >= FILL_SAMPLES) ? 0 : (FILL_SAMPLES - line_origin + NOMINAL - 1) / NOMINAL;
    line_next = 0;
    line_leak = control_partition & 15;
    line_step = (control_partition >> 4) & 1023;
    line_enable = control_partition[14];
    for (int e = 0; e < ELEMENTS; e++) begin
      delay = load_delay[e];
      if (delay < DELAY_MIN)
        delay = DELAY_MIN;
      if (delay > DELAY_MAX)
        delay = DELAY_MAX;
      element_delay[e] = delay;
      element_pointer[e] = line_origin - delay;
      element_fraction[e] = 0;
      element_rate[e] = load_rate[e];
      element_value[e] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      integrator1[s] = 0;
      integrator2[s] = 0;
      comb_last[s] = 0;
      comb_difference[s] = 0;
    end
    line_log.push_back('{start: line_start, commit: line_commit, origin: line_origin,
                         first_valid: line_first_valid, line: line_number});
  endfunction

  function automatic void decimate(int sums [STREAMS], int index);
    int frame;
    int base;
    int value;
    int difference;
    int output_value;
    bit [19:0] word;
    for (int s = 0; s < STREAMS; s++) begin
      integrator1[s] = (integrator1[s] + sums[s]) & 24'hffffff;
      integrator2[s] = (integrator2[s] + integrator1[s]) & 24'hffffff;
    end
    if (index % 8 != 7)
      return;
    frame = index / 8;
    count_frames++;
    base = line_commit + 2 * NOMINAL * (line_first_valid + 8 * frame + 8) + 16;
    for (int s = 0; s < STREAMS; s++) begin
      value = integrator2[s];
      difference = (value - comb_last[s]) & 24'hffffff;
      output_value = (difference - comb_difference[s]) & 24'hffffff;
      comb_last[s] = value;
      comb_difference[s] = difference;
      word = 20'h80000;
      word[18] = (s == 0);
      word[17] = (frame == 0);
      word[16] = FRAME_SEQUENCE && frames_scheduled % 2 == 1;
      word[15:0] = output_value[23:8];
      uplink_expected[base + s] = word;
    end
    frames_scheduled++;
  endfunction

  function automatic void update_line();
    int sums [STREAMS];
    int x;
    int consumed;
    int next_delay;
    bit running;
    running = (line_next >= line_first_valid);
    for (int s = 0; s < STREAMS; s++)
      sums[s] = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      x = element_fraction[e] + NOMINAL * element_rate[e];
      if (x >= 65536)
        consumed = NOMINAL + 1;
      else if (x < 0)
        consumed = NOMINAL - 1;
      else
        consumed = NOMINAL;
      next_delay = element_delay[e] + NOMINAL - consumed;
      if (next_delay < DELAY_MIN || next_delay > DELAY_MAX) begin
        consumed = NOMINAL;
        next_delay = element_delay[e];
        count_clamp++;
      end
      element_fraction[e] = x & 65535;
      if (running && line_enable && !mask_active[e / 64][e % 64]) begin
        if (consumed > NOMINAL)
          count_skip++;
        if (consumed < NOMINAL)
          count_repeat++;
        if (consumed > 1 && (element_pointer[e] + consumed - 1) % 8 < consumed - 1)
          count_slice_skip++;
        for (int i = 0; i < consumed; i++) begin
          element_value[e] = accumulate(element_value[e], sample_bit(element_pointer[e] + i, e),
                                        line_leak, line_step);
          if (element_value[e] == 8191 || element_value[e] == -8192)
            count_saturate++;
        end
      end else begin
        element_value[e] = 0;
      end
      element_pointer[e] += consumed;
      element_delay[e] = next_delay;
      sums[4 * (e / 64) + element_subarray(e % 64)] += element_value[e];
    end
    if (running)
      decimate(sums, line_next - line_first_valid);
    line_next++;
  endfunction

  // a stopped line sends its whole frames, and the partial window is dropped uncounted
  function automatic void count_stop();
    int updates;
    updates = line_next - line_first_valid;
    if (updates <= 0)
      return;
    if (updates / 8 % 2 == 1)
      count_stop_odd++;
    else if (updates >= 8)
      count_stop_even++;
    if (updates % 8 != 0)
      count_stop_partial++;
  endfunction

  // the buffer holds an entry from two cycles after its packet up to the cycle before the port
  function automatic bit entry_dropped(int packet_end);
    return entry_busy && packet_end + 1 <= entry_port - 1;
  endfunction

  // returns the cycle in which the entry reaches the ports, or -1 for a dropped packet
  function automatic int make_entry();
    int port;
    if (entry_dropped(cycle))
      return -1;
    port = cycle + 3;
    if (start_active && port >= start_cycle + 3 && port <= start_cycle + 18)
      port = start_cycle + 19;
    entry_busy = 1'b1;
    entry_port = port;
    return port;
  endfunction

  function automatic void accept_line_start(int line);
    if (start_active && cycle - start_cycle <= HOLD_OFF)
      return;
    start_active = 1'b1;
    start_cycle = cycle;
    start_line = line;
    load_pending = 1'b1;
    load_unknown = 1'b0;
    load_commit = phase_at(cycle + 23) ? cycle + 23 : cycle + 24;
    if (line_running)
      line_stop = cycle + 4;
  endfunction

  function automatic void complete_packet();
    int port;
    bit [63:0] mask;
    case (open_type)
      TYPE_CONFIG: begin
        port = (open_argument == 0) ? make_entry() : -1;
        if (port >= 0) begin
          control_port.push_back(port);
          control_value.push_back({payload[1], payload[0]});
        end
      end
      TYPE_TABLE: begin
        write_pending = 1'b1;
        write_address = payload[0];
        for (int i = 0; i < 48; i++)
          write_data[8 * i +: 8] = payload[i + 1];
        write_due = cycle + 1;
      end
      TYPE_FORWARD: begin
        port = make_entry();
        if (port >= 0 && payload[0][3:0] == 4'd0) begin
          for (int i = 0; i < 8; i++)
            mask[8 * i +: 8] = payload[i + 1];
          mask_port.push_back(port);
          mask_target.push_back(open_argument & 3);
          mask_value.push_back(mask);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void receive(logic [8:0] symbol);
    int packet_type;
    if (symbol[8]) begin
      open_type = -1;
      packet_type = symbol[7:4];
      case (packet_type)
        TYPE_IDLE: ;
        TYPE_LINE: accept_line_start(symbol[3:0]);
        TYPE_CONFIG, TYPE_TABLE, TYPE_FORWARD: begin
          open_type = packet_type;
          open_argument = symbol[3:0];
          open_count = 0;
        end
        default: open_type = TYPE_UNKNOWN;
      endcase
    end else if (open_type >= 0 && open_type != TYPE_UNKNOWN) begin
      payload[open_count] = symbol[7:0];
      open_count++;
      if (open_count == data_length(open_type)) begin
        complete_packet();
        open_type = -1;
      end
    end
  endfunction

  function automatic void model_reset();
    int pending [$];
    open_type = -1;
    write_pending = 1'b0;
    start_active = 1'b0;
    load_pending = 1'b0;
    entry_busy = 1'b0;
    control_port.delete();
    control_value.delete();
    control_partition = CONTROL_RESET;
    mask_port.delete();
    mask_target.delete();
    mask_value.delete();
    for (int p = 0; p < 4; p++) begin
      mask_pending[p] = '0;
      mask_active[p] = '0;
    end
    line_running = 1'b0;
    sample_index = -1;
    frames_scheduled = 0;
    if (frame_words_left > 0)
      count_reset_in_frame++;
    frame_words_left = 0;
    if (frames_sent > 0)
      frames_before_reset = frames_sent;
    frames_sent = 0;
    foreach (uplink_expected[at])
      if (at > cycle)
        pending.push_back(at);
    foreach (pending[i])
      uplink_expected.delete(pending[i]);
  endfunction

  function automatic void model_step(bit reset_value, logic [8:0] symbol);
    if (write_pending && cycle == write_due) begin
      table_word[write_address] = write_data;
      table_known[write_address] = 1'b1;
      write_pending = 1'b0;
    end
    if (load_pending && cycle > start_cycle && cycle <= start_cycle + 16)
      load_group(cycle - start_cycle - 1);
    if (load_pending && cycle == load_commit)
      commit_line();
    if (line_running && cycle == line_commit + 2 * NOMINAL * line_next + 2 * NOMINAL - 1) begin
      if (cycle < line_stop) begin
        update_line();
      end else begin
        line_running = 1'b0;
        count_stop();
      end
    end
    if (!reset_value) begin
      model_reset();
      return;
    end
    receive(symbol);
  endfunction

  // one clock cycle: check, drive, predict

  function automatic void clock_cycle(bit reset_value, logic [8:0] symbol);
    cycle++;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
    phase_current = phase_at(cycle);
    check_outputs();
    rst_n = reset_value;
    dl_data = symbol;
    scan_in = random32();
    if (phase_current) begin
      sample_index++;
      fe_data = fe_vector(sample_index);
      history[sample_index % HISTORY] = fe_data;
    end else if (!phase_previous) begin
      for (int i = 0; i < 8; i++)
        fe_data[32 * i +: 32] = random32();
    end
    phase_previous = phase_current;
    if (!reset_value) begin
      reset_seen = 1'b1;
      t0_valid = 1'b0;
    end else if (reset_seen && !t0_valid) begin
      t0_valid = 1'b1;
      t0 = cycle;
      if (first_t0 < 0)
        first_t0 = cycle;
    end
    model_step(reset_value, symbol);
    if (trace && first_t0 >= 0) begin
      $display("UL %0d %05h", cycle - first_t0, uplink_now);
      if (reset_value)
        $display("DL %0d %03h", cycle - first_t0, symbol);
      else
        $display("RST %0d", cycle - first_t0);
    end
  endfunction

  function automatic logic [8:0] filler();
    int unsigned r;
    if (filler_mode == 0)
      return 9'h100;
    r = random32();
    if (r[0])
      return {5'b10000, r[11:8]};
    return {1'b0, r[23:16]};
  endfunction

  // every cycle is driven from this one process and the runs only queue
  // symbols, so that the runs stay small after inlining. a reset cycle is
  // queued as -1, or as -2 - symbol where the run chooses the symbol that
  // the reset must ignore, and a table write of an image word as one item.
  localparam int TABLE_ITEM = 'h10000;

  int queued [$];
  int packet [$];
  event cycle_done;

  initial begin
    int item;
    bit [383:0] word;
    forever begin
      @(negedge clk);
      if (packet.size() == 0 && queued.size() > 0) begin
        item = queued.pop_front();
        if (item >= TABLE_ITEM) begin
          word = image[item & 255];
          packet.push_back({5'b10010, 4'(random32())});
          packet.push_back(item & 255);
          for (int i = 0; i < 48; i++)
            packet.push_back(int'(word[8 * i +: 8]));
        end else begin
          packet.push_back(item);
        end
      end
      if (packet.size() > 0) begin
        item = packet.pop_front();
        if (item == -1)
          clock_cycle(1'b0, 9'(random32()));
        else if (item < 0)
          clock_cycle(1'b0, 9'(-2 - item));
        else
          clock_cycle(1'b1, 9'(item));
      end else begin
        clock_cycle(1'b1, filler());
      end
      ->cycle_done;
    end
  end

  // downlink symbols

  function automatic void push(logic [8:0] symbol);
    queued.push_back(int'(symbol));
  endfunction

  // returns in the cycle of the last queued symbol
  task automatic flush();
    while (queued.size() > 0 || packet.size() > 0)
      @(cycle_done);
  endtask

  task automatic step(logic [8:0] symbol);
    push(symbol);
    flush();
  endtask

  task automatic hold_reset(int cycles);
    repeat (cycles)
      queued.push_back(-1);
    flush();
  endtask

  task automatic idle(int cycles);
    flush();
    repeat (cycles)
      @(cycle_done);
  endtask

  // the next symbol goes out in cycle target
  task automatic wait_until(int target);
    flush();
    if (cycle + 1 > target)
      fail($sformatf("bench: cycle %0d already passed", target));
    while (cycle + 1 < target)
      @(cycle_done);
  endtask

  task automatic send_config(int register, int value);
    push({5'b10001, register[3:0]});
    push({1'b0, value[7:0]});
    push({1'b0, value[15:8]});
    flush();
  endtask

  // sends the image word of the address
  task automatic send_table(int address);
    queued.push_back(TABLE_ITEM | (address & 255));
    flush();
  endtask

  // runs name their lines 0, 1, 2 and so on, and each run maps them onto
  // its own table lines. some runs use lines one address bit apart, so that
  // a stuck address bit of a single-port macro aliases two written lines.
  function automatic int word_address(int line, int group);
    return 16 * line_map[line] + group;
  endfunction

  function automatic logic [8:0] line_symbol(int line);
    return {5'b10011, 4'(line_map[line])};
  endfunction

  function automatic void choose_lines(int first, int second, int third, int fourth, int fifth);
    line_map[0] = first;
    line_map[1] = second;
    line_map[2] = third;
    line_map[3] = fourth;
    line_map[4] = fifth;
  endfunction

  task automatic send_line(int line);
    push(line_symbol(line));
    flush();
  endtask

  task automatic send_forward(int partition, int address, bit [95:0] data, bit in_reset = 1'b0);
    int unsigned r;
    logic [8:0] symbols [14];
    r = random32();
    symbols[0] = {5'b10100, r[1:0], partition[1:0]};
    symbols[1] = {1'b0, r[7:4], address[3:0]};
    for (int i = 0; i < 12; i++)
      symbols[i + 2] = {1'b0, data[8 * i +: 8]};
    foreach (symbols[i]) begin
      if (in_reset)
        queued.push_back(-2 - int'(symbols[i]));
      else
        push(symbols[i]);
    end
    flush();
  endtask

  // a mask for address 0, optionally timed so that its entry reaches the ports in cycle port
  task automatic send_mask(int partition, bit [63:0] mask, int port = -1);
    if (port >= 0)
      wait_until(port - 16);
    send_forward(partition, 0, {random32(), mask});
    if (port >= 0 && (mask_port.size() == 0 || mask_port[$] != port))
      fail($sformatf("bench: mask entry for partition %0d missed cycle %0d", partition, port));
  endtask

  task automatic write_line(int line);
    for (int g = 0; g < 16; g++)
      queued.push_back(TABLE_ITEM | word_address(line, g));
    flush();
  endtask

  // table images

  function automatic void image_entry(int line, int element, int delay, int rate);
    int p;
    int e;
    int group;
    int slot;
    p = element / 64;
    e = element % 64;
    group = element_group(e);
    slot = element_subarray(e);
    image[word_address(line, group)][96 * p + 24 * slot +: 24] = parameter_entry(delay, rate);
  endfunction

  function automatic int extreme_rate();
    case (random_range(0, 11))
      0: return 16383;
      1: return -16384;
      2: return -16383;
      3: return 16382;
      4: return 16381;
      5: return -16382;
      6: return 16000;
      7: return -16000;
      8: return 12288;
      9: return -12288;
      10: return random_range(-16384, 16383);
      default: return 0;
    endcase
  endfunction

  function automatic void random_line(int line, int delay_low, int delay_high, int rate_limit);
    for (int e = 0; e < ELEMENTS; e++)
      image_entry(line, e, random_range(delay_low, delay_high), random_range(-rate_limit, rate_limit));
  endfunction

  function automatic void wild_line(int line);
    int delay;
    for (int e = 0; e < ELEMENTS; e++) begin
      case (random_range(0, 3))
        0: delay = random_range(0, 40);
        1: delay = random_range(470, 511);
        default: delay = random_range(0, 511);
      endcase
      image_entry(line, e, delay, chance(50) ? extreme_rate() : random_range(-16384, 16383));
    end
  endfunction

  // timing functions

  function automatic int commit_for(int start);
    return phase_at(start + 23) ? start + 23 : start + 24;
  endfunction

  function automatic int origin_for(int commit);
    return (commit - t0 - 2) / 2;
  endfunction

  function automatic int first_valid_for(int origin);
    return (origin >= FILL_SAMPLES) ? 0 : (FILL_SAMPLES - origin + NOMINAL - 1) / NOMINAL;
  endfunction

  function automatic int frame_after(int from);
    foreach (frame_starts[i])
      if (frame_starts[i] >= from)
        return frame_starts[i];
    return -1;
  endfunction

  function automatic int record_for(int start);
    foreach (line_log[i])
      if (line_log[i].start == start)
        return i;
    return -1;
  endfunction

  // the first frame of the line started in cycle start pins its commit
  function automatic int measured_commit(int start);
    int index;
    int frame;
    index = record_for(start);
    if (index < 0) begin
      fail($sformatf("bench: no line was committed for the line start in cycle %0d", start));
      return -1;
    end
    frame = frame_after(start);
    if (frame < 0) begin
      fail($sformatf("no first frame for the line started in cycle %0d", start));
      return -1;
    end
    return frame - 2 * NOMINAL * (line_log[index].first_valid + 8) - 16;
  endfunction

  task automatic drain();
    int last;
    last = cycle;
    foreach (uplink_expected[at])
      if (at > last)
        last = at;
    wait_until(last + 8);
  endtask

  // a run fails when a change of its stimulus loses a case that it is meant to reach
  function automatic void require_case(int count, string name);
    if (count == 0)
      fail($sformatf("bench: the run reached no %s", name));
  endfunction

  task automatic finish_run();
    drain();
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d frames, %0d skips, %0d repeats, %0d across a slice, %0d clamped, %0d saturated, %0d masked",
             test_name, count_frames, count_skip, count_repeat, count_slice_skip, count_clamp, count_saturate,
             count_masked);
    $display("%s: frame sequence: lines stopped after %0d odd and %0d even frame counts, %0d partial windows dropped",
             test_name, count_stop_odd, count_stop_even, count_stop_partial);
    $display("%s: frame sequence: %0d first frames of a line after an odd count and %0d after an even one",
             test_name, count_start_odd, count_start_even);
    $display("%s: frame sequence: %0d resets in mid-frame, %0d first frames after a reset that followed an odd count",
             test_name, count_reset_in_frame, count_reset_first);
    $display("%s: frame sequence: %0d idle words after a frame with bit 16 set, %0d after a reset that followed one",
             test_name, count_idle_odd, count_idle_reset);
    $display("%s: %0d cycles, %0d lines, %0d uplink mismatches, %0d unknown outputs, %0d other errors",
             test_name, cycle, line_log.size(), mismatches, unknowns, errors);
    if (mismatches == 0 && unknowns == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", test_name);
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  task automatic start_run();
    hold_reset(4);
    step(9'h100);
  endtask

  // workload files

  task automatic load_workload_files(bit with_table);
    int fd;
    int count;
    string text;
    bit [383:0] word;
    bit [255:0] vector;
    fd = 0;
    if (with_table)
      fd = $fopen("tests/cases/workload/table.hex", "r");
    if (fd != 0) begin
      count = 0;
      while (!$feof(fd)) begin
        text = "";
        void'($fgets(text, fd));
        if (count < 256 && $sscanf(text, "%h", word) == 1) begin
          image[count] = word;
          count++;
        end
      end
      $fclose(fd);
      if (count != 256)
        fail($sformatf("tests/cases/workload/table.hex holds %0d words, 256 expected", count));
      table_from_file = 1'b1;
    end
    fd = $fopen("tests/cases/workload/fe.hex", "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        text = "";
        void'($fgets(text, fd));
        if ($sscanf(text, "%h", vector) == 1)
          fe_file.push_back(vector);
      end
      $fclose(fd);
      if (fe_file.size() == 0)
        fail("tests/cases/workload/fe.hex holds no samples");
      else
        fe_from_file = 1'b1;
    end
    $display("workload: focus table from %s, front-end bits from %s",
             table_from_file ? "tests/cases/workload/table.hex" : "the bench's own random data",
             fe_from_file ? "tests/cases/workload/fe.hex" : "the bench's own random data");
  endtask

  // runs

  // sustained traffic on four lines, with table writes behind the running lines
  task automatic test_workload();
    int starts [4];
    int commit;
    int frame;
    int count;
    choose_lines(0, 5, 10, 15, 1);
    if (!table_from_file)
      for (int l = 0; l < 4; l++)
        random_line(l, 60, 420, 3000);
    start_run();
    write_line(0);
    write_line(1);
    for (int l = 0; l < 4; l++) begin
      starts[l] = cycle + 1;
      send_line(l);
      if (l + 2 < 4)
        write_line(l + 2);
      if (l == 0)
        send_config(0, CONTROL_RESET);
      wait_until(starts[l] + 2600);
    end
    commit = measured_commit(starts[0]);
    frame = frame_after(starts[0]);
    if (commit >= 0 && frame >= 0) begin
      $display("FIGURE element_to_uplink_cycles %0d", frame - line_log[record_for(starts[0])].commit);
      if (frame - line_log[record_for(starts[0])].commit != 2 * line_log[record_for(starts[0])].first_valid + 32)
        fail("element_to_uplink_cycles differs from 2 n0 + 32");
    end
    frame = frame_after(starts[1]);
    if (frame < 0 || frame + 2000 >= starts[2]) begin
      fail("no measurement window inside line 1");
    end else begin
      count = 0;
      for (int at = frame + 1; at <= frame + 2000; at++)
        if (uplink_observed.exists(at))
          count++;
      $display("FIGURE uplink_samples_per_kcycle %0d", count * 1000 / 2000);
    end
    finish_run();
  endtask

  // skips and repeats at the rate limit
  task automatic test_rates();
    choose_lines(6, 9, 2, 3, 4);
    filler_mode = 1;
    for (int e = 0; e < ELEMENTS; e++) begin
      image_entry(0, e, random_range(40, 470), extreme_rate());
      image_entry(1, e, random_range(150, 350), e % 2 ? 16383 : -16384);
    end
    for (int e = 0; e < 16; e++)
      image_entry(1, e, random_range(200, 300), random_range(-16384, 16383));
    start_run();
    write_line(0);
    write_line(1);
    send_line(0);
    idle(1600);
    send_line(1);
    idle(1600);
    send_line(0);
    idle(500);
    finish_run();
  endtask

  // initial delays at and beyond the limits, driven into the clamps
  task automatic test_delays();
    int delays [8] = '{0, 31, 32, 33, 479, 480, 481, 511};
    int rates [8] = '{16383, -16384, 4000, -4000, 100, -100, 0, 12288};
    choose_lines(12, 3, 2, 4, 5);
    for (int e = 0; e < ELEMENTS; e++) begin
      image_entry(0, e, delays[e % 8], rates[(e / 8) % 8]);
      case (e % 4)
        0: image_entry(1, e, random_range(33, 60), random_range(8000, 16383));
        1: image_entry(1, e, random_range(452, 479), -random_range(8000, 16384));
        2: image_entry(1, e, random_range(0, 31), random_range(-16384, 16383));
        default: image_entry(1, e, random_range(481, 511), random_range(-16384, 16383));
      endcase
    end
    start_run();
    write_line(0);
    write_line(1);
    send_line(0);
    idle(1500);
    send_line(1);
    idle(1500);
    finish_run();
  endtask

  // hold-off after a line start, and lines stopped at the edge of a frame
  task automatic test_line_start();
    int first;
    int commit;
    int target;
    choose_lines(7, 6, 5, 3, 4);
    filler_mode = 1;
    for (int l = 0; l < 3; l++)
      random_line(l, 32, 480, 9000);
    start_run();
    for (int l = 0; l < 3; l++)
      write_line(l);

    first = cycle + 10;
    wait_until(first);
    send_line(0);
    wait_until(first + 1);
    send_line(1);
    wait_until(first + 10);
    send_line(1);
    wait_until(first + 17);
    for (int i = 17; i <= 24; i++)
      push(line_symbol(2));
    send_line(1);
    wait_until(first + 50);
    send_line(2);
    wait_until(first + 74);
    send_line(0);
    send_line(1);
    idle(300);

    // the last frame of a stopped line is sent when its eighth sum was made before the stop,
    // so these lines stop after 7, 5 and 4 frames
    send_line(0);
    commit = load_commit;
    target = commit + 2 * first_valid_for(origin_for(commit)) + 16 * 6 + 12;
    wait_until(target);
    send_line(1);
    commit = load_commit;
    target = commit + 2 * first_valid_for(origin_for(commit)) + 16 * 5 + 11;
    wait_until(target);
    send_line(2);
    commit = load_commit;
    target = commit + 2 * first_valid_for(origin_for(commit)) + 16 * 3 + 12 + 1;
    wait_until(target);
    send_line(0);
    idle(200);
    drain();
    require_case(count_stop_odd, "line stopped after an odd number of frames");
    require_case(count_stop_even, "line stopped after an even number of frames");
    require_case(count_stop_partial, "partial window of a stopped line");
    require_case(count_start_odd, "first frame of a line after an odd number of frames");
    require_case(count_start_even, "first frame of a line after an even number of frames");
    require_case(count_idle_odd, "idle word after a frame with bit 16 set");
    finish_run();
  endtask

  // line-start latency with every new pointer on bit 7, and identical lines on different phases
  task automatic test_latency();
    int starts [2];
    int origin;
    int commit;
    int measured;
    int worst;
    int first_start;
    int second_start;
    int first_frame;
    int second_frame;
    int compared;
    int delay;
    choose_lines(14, 10, 11, 3, 4);
    filler_mode = 1;
    start_run();
    starts[0] = t0 + 2500;
    starts[1] = starts[0] + 301;
    first_start = starts[1] + 300;
    second_start = first_start + 1301;
    fe_base_first = 0;
    fe_base_second = origin_for(commit_for(second_start)) - origin_for(commit_for(first_start));
    fe_switch_sample = origin_for(commit_for(second_start)) - FILL_SAMPLES;
    for (int l = 0; l < 2; l++) begin
      origin = origin_for(commit_for(starts[l]));
      for (int e = 0; e < ELEMENTS; e++) begin
        delay = 8 * random_range(5, 58) + (origin - 7) % 8;
        case (e % 4)
          0: image_entry(l, e, delay, 0);
          1: image_entry(l, e, delay, -16384);
          2: image_entry(l, e, delay, 16383);
          default: image_entry(l, e, delay, random_range(-16384, 16383));
        endcase
      end
    end
    random_line(2, 32, 480, 16383);
    for (int l = 0; l < 3; l++)
      write_line(l);
    worst = 0;
    for (int l = 0; l < 2; l++) begin
      wait_until(starts[l]);
      send_line(l);
    end
    wait_until(first_start);
    send_line(2);
    wait_until(second_start);
    send_line(2);
    idle(commit_for(second_start) + 32 + 160 - cycle + 4);

    for (int l = 0; l < 2; l++) begin
      commit = measured_commit(starts[l]);
      if (commit < 0)
        continue;
      measured = commit - starts[l];
      if (measured > worst)
        worst = measured;
      if (measured > 24)
        fail($sformatf("line start in cycle %0d commits after %0d cycles", starts[l], measured));
      if (commit != commit_for(starts[l]))
        fail($sformatf("line start in cycle %0d: commit %0d expected %0d", starts[l], commit, commit_for(starts[l])));
    end
    $display("FIGURE line_start_cycles %0d", worst);
    first_frame = frame_after(starts[0]);
    if (record_for(starts[0]) >= 0 && first_frame >= 0) begin
      commit = line_log[record_for(starts[0])].commit;
      $display("FIGURE element_to_uplink_cycles %0d", first_frame - commit);
      if (first_frame - commit != 2 * line_log[record_for(starts[0])].first_valid + 32)
        fail("element_to_uplink_cycles differs from 2 n0 + 32");
    end

    first_frame = frame_after(first_start);
    second_frame = frame_after(second_start);
    compared = 0;
    if (first_frame < 0 || second_frame < 0) begin
      fail("identical lines: a line sent no frame");
    end else begin
      // bit 16 counts the frames since reset, so it may differ between the two lines
      for (int k = 0; k < 160; k++) begin
        if (!uplink_observed.exists(first_frame + k) || !uplink_observed.exists(second_frame + k) ||
            (uplink_observed[first_frame + k] ^ uplink_observed[second_frame + k]) & ~20'h10000)
          fail($sformatf("identical lines differ in word %0d", k));
        compared++;
      end
      $display("identical lines started %0d cycles apart: %0d uplink words compared", second_start - first_start,
               compared);
    end
    finish_run();
  endtask

  // malformed packets, table writes against line starts, forwards and waiting entries
  task automatic test_downlink();
    int start;
    bit [95:0] data;
    choose_lines(2, 13, 5, 4, 6);
    filler_mode = 1;
    random_line(0, 32, 480, 6000);
    random_line(1, 32, 480, 6000);
    start_run();
    write_line(0);
    write_line(1);
    send_line(0);
    idle(150);

    // configuration cut by a line start, which starts its own packet
    push(9'h110);
    push(9'h0f3);
    send_line(1);
    idle(150);

    // idle symbol inside a configuration, stray data, unused registers
    push(9'h110);
    push(9'h0f0);
    push(9'h100);
    push(9'h07a);
    push(9'h015);
    send_config(5, 'h0ff0);
    send_config(15, 'h7ff0);
    send_config(1, 'h0001);

    // unknown types, followed by payloads shaped like real packets
    push(9'h150);
    push(9'h0f0);
    push(9'h07f);
    push(9'h1a3);
    push(9'h000);
    for (int i = 0; i < 48; i++)
      push(9'h000);
    push(9'h1f1);
    push(9'h001);
    push(9'h1c0);
    for (int i = 0; i < 13; i++)
      push({1'b0, 8'(random32())});
    send_line(0);
    idle(150);

    // table write cut one byte short by a line start, and one cut after its address
    push(9'h125);
    push({1'b0, 8'(word_address(1, 5))});
    for (int i = 0; i < 47; i++)
      push({1'b0, 8'hff});
    send_line(1);
    idle(100);
    push(9'h120);
    push({1'b0, 8'(word_address(1, 9))});
    push(9'h100);
    for (int i = 0; i < 48; i++)
      push(9'h000);
    send_line(1);
    idle(150);

    // table write that ends in the cycle before the line start
    random_line(3, 32, 480, 6000);
    image[word_address(1, 0)] = image[word_address(3, 0)];
    send_table(word_address(1, 0));
    send_line(1);
    idle(120);
    image[word_address(1, 15)] = image[word_address(3, 15)];
    send_table(word_address(1, 15));
    send_line(1);
    idle(120);

    // table write right after the line-start symbol, to a word that its burst reads
    send_line(0);
    image[word_address(0, 15)] = image[word_address(3, 14)];
    send_table(word_address(0, 15));
    idle(80);
    send_line(0);
    idle(120);

    // configuration waiting behind a burst, and a second one dropped while it waits
    start = cycle + 1;
    send_line(1);
    send_config(0, 'h6a35);
    send_config(0, 'h4017);
    idle(150);
    send_line(0);
    idle(120);

    // the buffer frees in the cycle before the waiting entry reaches the ports
    for (int late = 0; late < 2; late++) begin
      start = cycle + 1;
      send_line(late);
      send_config(0, 'h4c26);
      wait_until(start + 15 + late);
      send_config(0, late ? 'h4a18 : 'h7e05);
      idle(120);
    end
    for (int late = 0; late < 2; late++) begin
      start = cycle + 1;
      send_line(late);
      send_forward(3, 9, {3{32'h5a5a5a5a}});
      wait_until(start + 15 + late);
      send_config(0, late ? 'h4e2b : 'h6d31);
      idle(120);
    end

    // forwards to every partition, one waiting behind a burst, one cut short
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 3; i++)
        data[32 * i +: 32] = random32();
      send_forward(p, random_range(0, 15), data);
    end
    start = cycle + 1;
    send_line(1);
    push(9'h100);
    send_forward(2, 5, {3{32'hffffffff}});
    wait_until(start + 20);
    send_config(0, 'h5ff6);
    push(9'h142);
    push(9'h003);
    push(9'h0aa);
    push(9'h100);
    idle(150);
    send_line(0);
    idle(150);
    finish_run();
  endtask

  // resets in mid-traffic, packets at t0
  task automatic test_reset();
    int start;
    bit [383:0] fresh;
    choose_lines(3, 11, 6, 15, 4);
    filler_mode = 1;
    for (int l = 0; l < 4; l++)
      random_line(l, 32, 480, 8000);
    start_run();
    write_line(0);
    write_line(1);
    send_config(0, 'h6bc6);
    start = cycle + 1;
    send_line(0);
    wait_until(start + 24 + 32 + 40);

    // one-cycle reset during a running line, frame 3 and a table write
    push(9'h120);
    push({1'b0, 8'(word_address(1, 3))});
    for (int i = 0; i < 20; i++)
      push(9'h0ff);
    hold_reset(1);
    fresh = image[word_address(3, 7)];
    image[word_address(1, 7)] = fresh;
    send_table(word_address(1, 7));
    send_line(1);
    wait_until(t0 + 1032 + 120);

    // two-cycle reset during a burst and frame 6 of the stopped line, with a configuration
    // waiting, then a line start at t0
    start = cycle + 1;
    send_line(0);
    send_config(0, 'h7ff2);
    wait_until(start + 8);
    hold_reset(2);
    send_line(1);
    wait_until(t0 + 1032 + 150);

    // long reset in the middle of frame 7, then a configuration at t0
    hold_reset(10);
    send_config(0, 'h4a53);
    idle(40);
    send_line(0);
    wait_until(t0 + 1032 + 100);
    send_line(1);
    idle(150);
    drain();
    require_case(count_reset_in_frame, "reset in mid-frame");
    require_case(count_reset_first, "first frame after a reset that followed an odd number of frames");
    require_case(count_idle_reset, "idle word after a reset that followed a frame with bit 16 set");
    finish_run();
  endtask

  // line starts inside the fill after reset; run in four states as well
  task automatic test_fill();
    choose_lines(9, 1, 2, 3, 4);
    filler_mode = 0;
    random_line(0, 32, 480, 8000);
    start_run();
    write_line(0);
    hold_reset(3);
    send_line(0);
    wait_until(t0 + 500);
    send_line(0);
    wait_until(t0 + 1032 + 200);
    finish_run();
  endtask

  // control word changes at the commit, saturation
  task automatic test_config();
    int values [12] = '{'h5004, 'h5000, 'h500f, 'h4004, 'h7ff0, 'h7ff4, 'h4014, 'h1004, 'hd004, 'h7fff, 'h4ab3,
                        'h4001};
    int start;
    int commit;
    choose_lines(4, 12, 2, 3, 5);
    filler_mode = 1;
    fe_ones = 256'hff;
    fe_zeros = 256'hff00 << 64;
    random_line(0, 32, 480, 6000);
    random_line(1, 32, 480, 6000);
    start_run();
    write_line(0);
    write_line(1);
    foreach (values[i]) begin
      send_config(0, values[i]);
      send_line(i % 2);
      idle(140);
    end

    // an entry two cycles before the commit takes effect, one a cycle later waits for the next
    for (int round = 0; round < 2; round++) begin
      start = cycle + 1;
      if (commit_for(start) - start != 23 + round)
        start++;
      wait_until(start);
      send_line(0);
      commit = load_commit;
      wait_until(commit - 2 - 3 - 2);
      send_config(0, round ? 'h6ff3 : 'h47f1);
      idle(120);
      start = cycle + 1;
      if (commit_for(start) - start != 23 + round)
        start++;
      wait_until(start);
      send_line(1);
      commit = load_commit;
      wait_until(commit - 1 - 3 - 2);
      send_config(0, round ? 'h5a02 : 'h4b45);
      idle(120);
      send_line(0);
      idle(120);
    end
    finish_run();
  endtask

  // dead-element masks: commit timing, a silent subarray, reset, one mask per partition
  task automatic test_mask();
    bit [63:0] masks [8];
    bit [63:0] silent;
    int frame;
    int frames;
    choose_lines(8, 14, 1, 7, 3);
    filler_mode = 1;
    random_line(0, 32, 480, 6000);
    random_line(1, 32, 480, 6000);
    foreach (masks[i])
      masks[i] = {random32(), random32()};
    silent = '0;
    for (int e = 0; e < 64; e++)
      silent[e] = (element_subarray(e) == 2);
    start_run();
    write_line(0);
    write_line(1);

    // masks written in mid-line wait for the next commit, and the later of two replaces the earlier
    send_line(0);
    idle(60);
    send_mask(0, masks[0]);
    idle(60);
    send_line(1);
    idle(60);
    send_mask(0, '0);
    send_mask(1, masks[1]);
    send_mask(1, masks[2]);
    idle(40);
    send_line(0);
    idle(140);

    // entry held behind the burst until start + 19, which still makes the commit
    send_line(1);
    send_mask(2, masks[3]);
    if (mask_port[$] != start_cycle + 19)
      fail($sformatf("bench: burst mask entry reaches the ports in cycle %0d", mask_port[$]));
    idle(140);

    // entries two cycles before, one cycle before and in the cycle of the commit
    send_line(0);
    send_mask(3, masks[4], load_commit - 2);
    idle(140);
    send_line(1);
    send_mask(0, masks[5], load_commit - 1);
    idle(140);
    send_line(0);
    send_mask(1, silent, load_commit);
    idle(140);

    // subarray 2 of partition 1 masked, so stream 6 carries zero samples
    send_line(1);
    frame = load_commit + 2 * first_valid_for(origin_for(load_commit)) + 32;
    wait_until(frame + 16 * 4 + 9);
    frames = 0;
    for (int at = frame + 6; at < cycle; at += 16) begin
      if (!uplink_observed.exists(at) || uplink_observed[at][15:0] != 16'h0)
        fail($sformatf("stream 6 word in cycle %0d is not a zero sample", at));
      frames++;
    end
    $display("mask: stream 6 checked for zero samples in %0d frames", frames);

    // reset in mid-frame with a mask active and one still in the buffer, and a forward sent during reset
    send_mask(3, masks[6]);
    send_forward(0, 0, '1, 1'b1);
    send_mask(2, masks[7]);
    if (cycle - 13 != t0)
      fail($sformatf("bench: forward after reset started in cycle %0d, t0 is %0d", cycle - 13, t0));
    wait_until(t0 + 1010);
    send_line(0);
    idle(40);

    // one mask per partition, and type 3 entries at other addresses that must change nothing
    for (int p = 0; p < 4; p++)
      send_mask(p, {random32(), random32()});
    send_forward(1, 8, '1);
    send_forward(3, 1, '1);
    idle(30);
    send_line(1);
    idle(160);
    finish_run();
  endtask

  // random traffic of every kind
  task automatic test_random();
    int budget;
    int line;
    int address;
    int action;
    int resets;
    bit ready [4];
    bit [95:0] data;
    int swap;
    int other;
    for (int l = 15; l > 0; l--) begin
      other = random_range(0, l);
      swap = line_map[l];
      line_map[l] = line_map[other];
      line_map[other] = swap;
    end
    filler_mode = 1;
    for (int l = 0; l < 4; l++)
      wild_line(l);
    start_run();
    write_line(0);
    write_line(1);
    ready[0] = 1'b1;
    ready[1] = 1'b1;
    budget = cycle + 6000;
    resets = 0;
    while (cycle < budget) begin
      action = random_range(0, 99);
      if (action < 14) begin
        line = random_range(0, 3);
        if (ready[line])
          send_line(line);
      end else if (action < 22) begin
        send_config(chance(80) ? 0 : random_range(1, 15),
                      chance(85) ? ('h4000 | random_range(0, 'h3fff)) : random_range(0, 'hffff));
      end else if (action < 30) begin
        line = random_range(0, 3);
        if (ready[line]) begin
          address = word_address(line, random_range(0, 15));
          wild_line(4);
          image[address] = image[word_address(4, address % 16)];
          send_table(address);
        end else begin
          write_line(line);
          ready[line] = 1'b1;
        end
      end else if (action < 35) begin
        for (int i = 0; i < 3; i++)
          data[32 * i +: 32] = random32();
        send_forward(random_range(0, 3), random_range(0, 15), data);
      end else if (action < 42) begin
        // cut before its last data symbol
        action = random_range(0, 2);
        push({1'b1, action == 0 ? 4'(TYPE_CONFIG) : action == 1 ? 4'(TYPE_TABLE) : 4'(TYPE_FORWARD), 4'(random32())});
        repeat (random_range(0, action == 0 ? 1 : 12))
          push({1'b0, 8'(random32())});
        push({5'b10000, 4'(random32())});
      end else if (action < 46) begin
        push({1'b1, 4'(random_range(5, 15)), 4'(random32())});
        repeat (random_range(0, 60))
          push({1'b0, 8'(random32())});
        push(9'h100);
      end else if (action < 47 && resets == 0) begin
        hold_reset(random_range(1, 6));
        resets++;
        budget += 1100;
      end else begin
        idle(random_range(1, action < 80 ? 30 : 300));
      end
      flush();
    end
    finish_run();
  endtask

  initial begin
    rst_n = 1'b0;
    dl_data = 9'h000;
    fe_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    mismatches = 0;
    unknowns = 0;
    reset_seen = 1'b0;
    t0_valid = 1'b0;
    t0 = 0;
    first_t0 = -1;
    phase_current = 1'b0;
    phase_previous = 1'b0;
    sample_index = -1;
    fe_from_file = 1'b0;
    fe_base_first = 0;
    fe_file_everywhere = 1'b0;
    fe_base_second = 0;
    fe_switch_sample = 32'h7fffffff;
    fe_ones = '0;
    fe_zeros = '0;
    filler_mode = 0;
    table_from_file = 1'b0;
    open_type = -1;
    open_argument = 0;
    open_count = 0;
    write_pending = 1'b0;
    write_due = 0;
    write_address = 0;
    start_active = 1'b0;
    start_cycle = 0;
    start_line = 0;
    load_pending = 1'b0;
    load_commit = 0;
    load_unknown = 1'b0;
    entry_busy = 1'b0;
    entry_port = 0;
    control_partition = CONTROL_RESET;
    line_running = 1'b0;
    line_next = 0;
    count_skip = 0;
    count_repeat = 0;
    count_clamp = 0;
    count_slice_skip = 0;
    count_saturate = 0;
    count_frames = 0;
    count_masked = 0;
    frames_scheduled = 0;
    frames_sent = 0;
    frames_before_reset = 0;
    frame_words_left = 0;
    count_stop_odd = 0;
    count_stop_even = 0;
    count_stop_partial = 0;
    count_start_odd = 0;
    count_start_even = 0;
    count_reset_in_frame = 0;
    count_reset_first = 0;
    count_idle_odd = 0;
    count_idle_reset = 0;
    for (int p = 0; p < 4; p++) begin
      mask_pending[p] = '0;
      mask_active[p] = '0;
    end
    for (int l = 0; l < 16; l++)
      line_map[l] = l;
    for (int a = 0; a < 256; a++) begin
      image[a] = '0;
      table_word[a] = '0;
      table_known[a] = 1'b0;
    end
    for (int i = 0; i < HISTORY; i++)
      history[i] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    fe_file_everywhere = $test$plusargs("fe_file");
    random_state = 64'(seed) * 64'h2545f4914f6cdd1d;
    fe_seed = 64'(seed);
    cycle_limit = 40000;

    if (test_name == "workload" || fe_file_everywhere)
      load_workload_files(test_name == "workload");

    case (test_name)
      "workload": test_workload();
      "rates": test_rates();
      "delays": test_delays();
      "linestart": test_line_start();
      "latency": test_latency();
      "downlink": test_downlink();
      "reset": test_reset();
      "fill": test_fill();
      "config": test_config();
      "mask": test_mask();
      "random": test_random();
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        $error("unknown run");
        $finish;
      end
    endcase
  end

  initial begin
    #(60us);
    $display("BENCH FAIL watchdog: simulated time limit reached");
    $error("watchdog");
    $finish;
  end

endmodule
