--- a/tb/mbf_tile_tb.sv
+++ b/tb/mbf_tile_tb.sv
@@ -103,6 +103,13 @@
   int control_value [$];
   int control_partition;
 
+  // dead-element masks, pending and of the running line
+  int mask_port [$];
+  int mask_target [$];
+  bit [63:0] mask_value [$];
+  bit [63:0] mask_pending [4];
+  bit [63:0] mask_active [4];
+
   // running line
   bit line_running;
   int line_number;
@@ -148,6 +155,7 @@
   int count_slice_skip;
   int count_saturate;
   int count_frames;
+  int count_masked;
 
   // reporting
 
@@ -255,6 +263,16 @@
       void'(control_port.pop_front());
       void'(control_value.pop_front());
     end
+    while (mask_port.size() > 0 && mask_port[0] <= cycle - 2) begin
+      mask_pending[mask_target[0]] = mask_value[0];
+      void'(mask_port.pop_front());
+      void'(mask_target.pop_front());
+      void'(mask_value.pop_front());
+    end
+    for (int p = 0; p < 4; p++) begin
+      mask_active[p] = mask_pending[p];
+      count_masked += $countones(mask_active[p]);
+    end
     if (load_unknown)
       fail($sformatf("bench: line %0d was started before all its table words were written", start_line));
     if (!phase_current)
@@ -347,7 +365,7 @@
         count_clamp++;
       end
       element_fraction[e] = x & 65535;
-      if (running && line_enable) begin
+      if (running && line_enable && !mask_active[e / 64][e % 64]) begin
         if (consumed > NOMINAL)
           count_skip++;
         if (consumed < NOMINAL)
@@ -377,19 +395,17 @@
     return entry_busy && packet_end + 1 <= entry_port - 1;
   endfunction
 
-  function automatic void make_entry(bit is_control, int value);
+  // returns the cycle in which the entry reaches the ports, or -1 for a dropped packet
+  function automatic int make_entry();
     int port;
     if (entry_dropped(cycle))
-      return;
+      return -1;
     port = cycle + 3;
     if (start_active && port >= start_cycle + 3 && port <= start_cycle + 18)
       port = start_cycle + 19;
     entry_busy = 1'b1;
     entry_port = port;
-    if (is_control) begin
-      control_port.push_back(port);
-      control_value.push_back(value);
-    end
+    return port;
   endfunction
 
   function automatic void accept_line_start(int line);
@@ -406,10 +422,15 @@
   endfunction
 
   function automatic void complete_packet();
+    int port;
+    bit [63:0] mask;
     case (open_type)
       TYPE_CONFIG: begin
-        if (open_argument == 0)
-          make_entry(1'b1, {payload[1], payload[0]});
+        port = (open_argument == 0) ? make_entry() : -1;
+        if (port >= 0) begin
+          control_port.push_back(port);
+          control_value.push_back({payload[1], payload[0]});
+        end
       end
       TYPE_TABLE: begin
         write_pending = 1'b1;
@@ -418,7 +439,16 @@
           write_data[8 * i +: 8] = payload[i + 1];
         write_due = cycle + 1;
       end
-      TYPE_FORWARD: make_entry(1'b0, 0);
+      TYPE_FORWARD: begin
+        port = make_entry();
+        if (port >= 0 && payload[0][3:0] == 4'd0) begin
+          for (int i = 0; i < 8; i++)
+            mask[8 * i +: 8] = payload[i + 1];
+          mask_port.push_back(port);
+          mask_target.push_back(open_argument & 3);
+          mask_value.push_back(mask);
+        end
+      end
       default: ;
     endcase
   endfunction
@@ -458,6 +488,13 @@
     control_port.delete();
     control_value.delete();
     control_partition = CONTROL_RESET;
+    mask_port.delete();
+    mask_target.delete();
+    mask_value.delete();
+    for (int p = 0; p < 4; p++) begin
+      mask_pending[p] = '0;
+      mask_active[p] = '0;
+    end
     line_running = 1'b0;
     sample_index = -1;
     foreach (uplink_expected[at])
@@ -543,7 +580,8 @@
 
   // every cycle is driven from this one process and the runs only queue
   // symbols, so that the runs stay small after inlining. a reset cycle is
-  // queued as -1 and a table write of an image word as one item.
+  // queued as -1, or as -2 - symbol where the run chooses the symbol that
+  // the reset must ignore, and a table write of an image word as one item.
   localparam int TABLE_ITEM = 'h10000;
 
   int queued [$];
@@ -569,8 +607,10 @@
       end
       if (packet.size() > 0) begin
         item = packet.pop_front();
-        if (item < 0)
+        if (item == -1)
           clock_cycle(1'b0, 9'(random32()));
+        else if (item < 0)
+          clock_cycle(1'b0, 9'(-2 - item));
         else
           clock_cycle(1'b1, 9'(item));
       end else begin
@@ -655,16 +695,32 @@
     flush();
   endtask
 
-  task automatic send_forward(int partition, int address, bit [95:0] data);
+  task automatic send_forward(int partition, int address, bit [95:0] data, bit in_reset = 1'b0);
     int unsigned r;
+    logic [8:0] symbols [14];
     r = random32();
-    push({5'b10100, r[1:0], partition[1:0]});
-    push({1'b0, r[7:4], address[3:0]});
+    symbols[0] = {5'b10100, r[1:0], partition[1:0]};
+    symbols[1] = {1'b0, r[7:4], address[3:0]};
     for (int i = 0; i < 12; i++)
-      push({1'b0, data[8 * i +: 8]});
+      symbols[i + 2] = {1'b0, data[8 * i +: 8]};
+    foreach (symbols[i]) begin
+      if (in_reset)
+        queued.push_back(-2 - int'(symbols[i]));
+      else
+        push(symbols[i]);
+    end
     flush();
   endtask
 
+  // a mask for address 0, optionally timed so that its entry reaches the ports in cycle port
+  task automatic send_mask(int partition, bit [63:0] mask, int port = -1);
+    if (port >= 0)
+      wait_until(port - 16);
+    send_forward(partition, 0, {random32(), mask});
+    if (port >= 0 && (mask_port.size() == 0 || mask_port[$] != port))
+      fail($sformatf("bench: mask entry for partition %0d missed cycle %0d", partition, port));
+  endtask
+
   task automatic write_line(int line);
     for (int g = 0; g < 16; g++)
       queued.push_back(TABLE_ITEM | word_address(line, g));
@@ -776,8 +832,9 @@
   task automatic finish_run();
     drain();
     $display("FIGURE cycles %0d", cycle);
-    $display("%s: %0d frames, %0d skips, %0d repeats, %0d across a slice, %0d clamped, %0d saturated", test_name,
-             count_frames, count_skip, count_repeat, count_slice_skip, count_clamp, count_saturate);
+    $display("%s: %0d frames, %0d skips, %0d repeats, %0d across a slice, %0d clamped, %0d saturated, %0d masked",
+             test_name, count_frames, count_skip, count_repeat, count_slice_skip, count_clamp, count_saturate,
+             count_masked);
     $display("%s: %0d cycles, %0d lines, %0d uplink mismatches, %0d unknown outputs, %0d other errors",
              test_name, cycle, line_log.size(), mismatches, unknowns, errors);
     if (mismatches == 0 && unknowns == 0 && errors == 0) begin
@@ -1305,6 +1362,90 @@
     finish_run();
   endtask
 
+  // dead-element masks: commit timing, a silent subarray, reset, one mask per partition
+  task automatic test_mask();
+    bit [63:0] masks [8];
+    bit [63:0] silent;
+    int frame;
+    int frames;
+    choose_lines(8, 14, 1, 7, 3);
+    filler_mode = 1;
+    random_line(0, 32, 480, 6000);
+    random_line(1, 32, 480, 6000);
+    foreach (masks[i])
+      masks[i] = {random32(), random32()};
+    silent = '0;
+    for (int e = 0; e < 64; e++)
+      silent[e] = (element_subarray(e) == 2);
+    start_run();
+    write_line(0);
+    write_line(1);
+
+    // masks written in mid-line wait for the next commit, and the later of two replaces the earlier
+    send_line(0);
+    idle(60);
+    send_mask(0, masks[0]);
+    idle(60);
+    send_line(1);
+    idle(60);
+    send_mask(0, '0);
+    send_mask(1, masks[1]);
+    send_mask(1, masks[2]);
+    idle(40);
+    send_line(0);
+    idle(140);
+
+    // entry held behind the burst until start + 19, which still makes the commit
+    send_line(1);
+    send_mask(2, masks[3]);
+    if (mask_port[$] != start_cycle + 19)
+      fail($sformatf("bench: burst mask entry reaches the ports in cycle %0d", mask_port[$]));
+    idle(140);
+
+    // entries two cycles before, one cycle before and in the cycle of the commit
+    send_line(0);
+    send_mask(3, masks[4], load_commit - 2);
+    idle(140);
+    send_line(1);
+    send_mask(0, masks[5], load_commit - 1);
+    idle(140);
+    send_line(0);
+    send_mask(1, silent, load_commit);
+    idle(140);
+
+    // subarray 2 of partition 1 masked, so stream 6 carries zero samples
+    send_line(1);
+    frame = load_commit + 2 * first_valid_for(origin_for(load_commit)) + 32;
+    wait_until(frame + 16 * 4 + 9);
+    frames = 0;
+    for (int at = frame + 6; at < cycle; at += 16) begin
+      if (!uplink_observed.exists(at) || uplink_observed[at][15:0] != 16'h0)
+        fail($sformatf("stream 6 word in cycle %0d is not a zero sample", at));
+      frames++;
+    end
+    $display("mask: stream 6 checked for zero samples in %0d frames", frames);
+
+    // reset in mid-frame with a mask active and one still in the buffer, and a forward sent during reset
+    send_mask(3, masks[6]);
+    send_forward(0, 0, '1, 1'b1);
+    send_mask(2, masks[7]);
+    if (cycle - 13 != t0)
+      fail($sformatf("bench: forward after reset started in cycle %0d, t0 is %0d", cycle - 13, t0));
+    wait_until(t0 + 1010);
+    send_line(0);
+    idle(40);
+
+    // one mask per partition, and type 3 entries at other addresses that must change nothing
+    for (int p = 0; p < 4; p++)
+      send_mask(p, {random32(), random32()});
+    send_forward(1, 8, '1);
+    send_forward(3, 1, '1);
+    idle(30);
+    send_line(1);
+    idle(160);
+    finish_run();
+  endtask
+
   // random traffic of every kind
   task automatic test_random();
     int budget;
@@ -1429,6 +1570,11 @@
     count_slice_skip = 0;
     count_saturate = 0;
     count_frames = 0;
+    count_masked = 0;
+    for (int p = 0; p < 4; p++) begin
+      mask_pending[p] = '0;
+      mask_active[p] = '0;
+    end
     for (int l = 0; l < 16; l++)
       line_map[l] = l;
     for (int a = 0; a < 256; a++) begin
@@ -1462,6 +1608,7 @@
       "reset": test_reset();
       "fill": test_fill();
       "config": test_config();
+      "mask": test_mask();
       "random": test_random();
       default: begin
         $display("BENCH FAIL unknown run %s", test_name);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,6 +14,17 @@
 
 The partition ``mbf_part`` is tested where it stands, in all four copies.
 
+The scoreboard models the dead-element mask of each partition. A forward
+packet at entry address 0 queues its data bits 63 to 0 as a mask for the
+partition that it names, with the cycle in which its entry reaches the
+ports. At each commit, the entries that arrived by cycle C - 2 replace the
+pending mask of their partition in packet order, and every partition's
+pending mask becomes the line's active mask. A masked element's delay
+engine steps as usual and its output is zero for the whole line. A reset
+clears both masks and every queued entry. Forward packets at other
+addresses change nothing. The existing runs send forward packets at random
+addresses, so some of their lines run with masks as well.
+
 Files
 -----
 
@@ -106,6 +117,15 @@
        accumulators disabled, the reserved bit set) with saturation on
        sixteen elements held at constant bits, and configuration entries two
        cycles and one cycle before the commit, for both commit cycles.
+   * - ``+test=mask``
+     - Masks written and cleared in mid-line, two masks before one commit,
+       a mask held behind a line-start burst, masks reaching the ports in
+       cycles C - 2, C - 1 and C, all 16 elements of subarray 2 of
+       partition 1 masked (stream 6 is also checked directly for zero
+       samples), a reset in mid-frame with masks active and one in the entry
+       buffer, a forward packet driven during the reset, one sent at t0,
+       a different mask in each partition, and type 3 entries at
+       addresses 8 and 1 with every bit set.
    * - ``+test=random +seed=N``
      - Random traffic of every kind, including one reset, over tables with
        delays and rates across their whole range.
@@ -145,12 +165,23 @@
 
 Each run also prints how many frames, skips, repeats, skips across a slice
 boundary, clamped updates and saturated accumulator steps its scoreboard
-saw, so that a change of stimulus that loses a case shows.
+saw, and how many masked elements its lines held in total, so that a
+change of stimulus that loses a case shows. Skips, repeats, slice
+crossings and saturation are counted only on elements that accumulate.
 
 Not covered
 -----------
 
 Scan shift is not exercised here, and ``scan_out`` is only checked for
 unknown bits, because it carries the chains in a netlist. Type 3 entries
-are seen only as having no effect on the outputs, since the bench does not
+are seen only through the masks that they write, since the bench does not
 look inside the tile at which partition's bus carries them.
+
+Two cases of the mask rules cannot be reached from the tile's ports. The
+top drops every waiting entry when it enters reset, two cycles before the
+partitions do, and after a reset the earliest entry reaches the partitions
+in cycle t0 + 5 (a configuration packet) or t0 + 16 (a forward packet). No
+entry can therefore reach a partition while it is in reset, or in its first
+cycle out of reset (t0 + 3). The ``mask`` run covers the nearest cases
+that the ports allow: a forward packet driven during the reset, one whose
+entry is still waiting when the reset starts, and one sent at t0.
--- a/model/mbf_model.py
+++ b/model/mbf_model.py
@@ -30,6 +30,8 @@
 ENTRY_LAST_GROUP = 1
 ENTRY_CONTROL = 2
 ENTRY_RESERVED = 3
+MASK_ADDRESS = 0
+MASK_BITS = (1 << ELEMENTS) - 1
 
 # line start timing, in cycles after the line-start symbol
 TABLE_READ_FIRST = 1
@@ -223,17 +225,33 @@
     return sums
 
 
+def active_mask(entries, commit):
+    """Dead-element mask that a commit takes from (port cycle, mask) entries in bus order."""
+    mask = 0
+    for port, value in entries:
+        if port <= commit - 2:
+            mask = value
+    return mask
+
+
 class LineRun:
-    """One partition running one line from its commit."""
+    """One partition running one line from its commit.
+
+    mask is the line's dead-element mask, bit e for element e. A masked
+    element's delay engine steps as usual and its output is held at zero.
+    """
 
-    def __init__(self, bits, origin, delays, rates, control, lanes, updates):
+    def __init__(self, bits, origin, delays, rates, control, lanes, updates, mask=0):
         self.origin = origin
         self.lanes = lanes
         self.control = control
+        self.mask = mask & MASK_BITS
         self.first_update = first_valid_update(origin, lanes)
         self.steps, self.delay = delay_engine(delays, rates, updates, lanes)
         self.pointer = read_pointers(self.steps, self.delay[0], origin)
         self.outputs = accumulate(bits, self.pointer, self.steps, control, self.first_update)
+        dead = [(self.mask >> e) & 1 == 1 for e in range(self.outputs.shape[1])]
+        self.outputs[:, dead] = 0
         self.sums = subarray_sums(self.outputs)
 
     def consumed(self, element, update):
@@ -413,6 +431,7 @@
 
         # table writes and entries in packet order, with line-start reads between
         control_entries = []
+        mask_entries = [[] for _ in range(PARTITIONS)]
         events = []
         entry_port = -math.inf
         for packet in packets:
@@ -438,6 +457,8 @@
                     address = packet.data[0] & 0xF
                     data = int.from_bytes(bytes(packet.data[1:]), "little")
                     self.bus_entries.append((entry_port, packet.argument & 3, ENTRY_RESERVED, address, data))
+                    if address == MASK_ADDRESS:
+                        mask_entries[packet.argument & 3].append((entry_port, data & MASK_BITS))
 
         for start, line in line_starts:
             events.append((start + TABLE_READ_FIRST, 1, line, start))
@@ -467,10 +488,11 @@
             for port, value in control_entries:
                 if port <= commit - 2:
                     control = Control(value)
-            words.update(self.run_line(loads[start][0], line, t0, commit, stop, control, last_out))
+            masks = [active_mask(entries, commit) for entries in mask_entries]
+            words.update(self.run_line(loads[start][0], line, t0, commit, stop, control, last_out, masks))
         return words
 
-    def run_line(self, words_of_line, line, t0, commit, stop, control, last_out):
+    def run_line(self, words_of_line, line, t0, commit, stop, control, last_out, masks=None):
         origin = (commit - t0 - 2) // 2
         period = update_period(self.lanes)
         first = first_valid_update(origin, self.lanes)
@@ -480,8 +502,12 @@
         if stop != math.inf:
             last_update = (stop - commit) // period - 1
             frames = min(frames, max(0, (last_update - first + 1) // CIC_DECIMATION))
+        masks = masks or [0] * PARTITIONS
         self.log.append(f"line {line}: commit {commit}, origin {origin}, first valid sum {first}, "
                         f"{frames} frames, {control}")
+        for partition, mask in enumerate(masks):
+            if mask:
+                self.log.append(f"  partition {partition} dead-element mask {mask:016x}")
         if frames == 0:
             return {}
         updates = first + CIC_DECIMATION * frames
@@ -490,7 +516,8 @@
         decimated = [None] * STREAMS
         for partition in range(PARTITIONS):
             delays, rates = line_parameters(table, line, partition)
-            run = LineRun(self.partition_bits(partition), origin, delays, rates, control, self.lanes, updates)
+            run = LineRun(self.partition_bits(partition), origin, delays, rates, control, self.lanes, updates,
+                          masks[partition])
             for subarray in range(SUBARRAYS):
                 samples = [signed(int(v), 18) & 0xFFFFFF for v in run.sums[first:, subarray]]
                 decimated[stream_index(partition, subarray)] = cic(samples)
@@ -545,6 +572,8 @@
 
         cycles = sorted(t for t in entries if first <= t < stop)
         controls = [(t, entries[t][2] & 0xFFFF) for t in cycles if entries[t][0] == ENTRY_CONTROL]
+        masks = [(t, entries[t][2] & MASK_BITS) for t in cycles
+                 if entries[t][0] == ENTRY_RESERVED and entries[t][1] == MASK_ADDRESS]
         starts = [t for t in cycles if entries[t][0] == ENTRY_GROUP and entries[t][1] == 0]
         outputs = {}
         for index, start in enumerate(starts):
@@ -573,10 +602,12 @@
                     element = group_element(group, slot)
                     delays[element], rates[element] = decode_entry(entry)
             updates = max(0, (line_stop - commit) // period)
-            run = LineRun(bits, origin, delays, rates, control, self.lanes, updates)
+            run = LineRun(bits, origin, delays, rates, control, self.lanes, updates, active_mask(masks, commit))
             self.runs.append((commit, run))
             self.log.append(f"commit {commit}, origin {origin}, first valid sum {run.first_update}, "
                             f"{updates} updates, {control}")
+            if run.mask:
+                self.log.append(f"  dead-element mask {run.mask:016x}")
             for n in range(run.first_update, updates):
                 for pair in range(2):
                     cycle = commit + period * n + SUM_OFFSET[self.lanes] + pair
--- a/design.json
+++ b/design.json
@@ -62,6 +62,7 @@
       "+test=reset",
       "+test=fill",
       "+test=config",
+      "+test=mask",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
--- a/designs/mbf_part.json
+++ b/designs/mbf_part.json
@@ -63,6 +63,7 @@
       "+test=reset",
       "+test=fill",
       "+test=config",
+      "+test=mask",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
