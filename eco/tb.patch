--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=workload",
       "+test=registers",
       "+test=crossreset",
-      "+test=restart"
+      "+test=restart",
+      "+test=saturation"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/ceq_tb.sv
+++ b/tb/ceq_tb.sv
@@ -24,6 +24,11 @@
   localparam int MARK_WORKLOAD_END = 2;
   localparam int MARK_SATURATED_START = 3;
   localparam int MARK_SATURATED_END = 4;
+  localparam int MARK_POLL_START = 5;
+  localparam int MARK_POLL_END = 6;
+
+  localparam int FLAG_COUNTED = 17;
+  localparam int COUNT_DEPTH = 4096;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -34,6 +39,7 @@
   localparam logic [15:0] ADDRESS_CHIPS = 16'h000C;
   localparam logic [15:0] ADDRESS_DROPS = 16'h0010;
   localparam logic [15:0] ADDRESS_LEAD = 16'h0014;
+  localparam logic [15:0] ADDRESS_SAT = 16'h0018;
   localparam logic [15:0] ADDRESS_CAR0_CFG = 16'h0020;
   localparam logic [15:0] ADDRESS_CAR0_CODE = 16'h0024;
   localparam logic [15:0] ADDRESS_CAR1_CFG = 16'h0030;
@@ -46,6 +52,8 @@
   localparam logic [31:0] STATUS_FE_OVERFLOW = 32'h004;
   localparam logic [31:0] STATUS_READY = 32'h100;
 
+  localparam logic [31:0] ID_VALUE = 32'hCE01_0100 | LANES;
+
   logic clk;
   logic axi_clk;
   logic rst_n;
@@ -314,6 +322,25 @@
   // searcher bus history
   logic [127:0] sbus_history [4];
 
+  // saturation counts: edges of the counted chips' writes and of the core reset's clears
+  bit poll_enabled;
+  bit poll_active;
+  int poll_windows;
+  int counted_edge [2][COUNT_DEPTH];
+  int counted_total [2];
+  int clear_first [$];
+  int clear_last [$];
+  logic read_valid_before;
+  int read_rise_edge;
+  int sat_reads_checked;
+  int sat_reads_lost;
+  int sat_writes;
+  int sat_reads_at_count [2];
+  int sat_reads_after_count [2];
+  int counting_reads [$];
+  int checked_reads [$];
+  int register_reset_edges [$];
+
   initial begin
     errors = 0;
     started = 0;
@@ -371,6 +398,19 @@
     end
     for (int slot = 0; slot < 4; slot++)
       sbus_history[slot] = 128'd0;
+    poll_enabled = 0;
+    poll_active = 0;
+    poll_windows = 0;
+    read_valid_before = 1'b0;
+    read_rise_edge = -100000;
+    sat_reads_checked = 0;
+    sat_reads_lost = 0;
+    sat_writes = 0;
+    for (int carrier = 0; carrier < 2; carrier++) begin
+      counted_total[carrier] = 0;
+      sat_reads_at_count[carrier] = 0;
+      sat_reads_after_count[carrier] = 0;
+    end
 
     rst_n = 1'b0;
     s_axi_aresetn = 1'b0;
@@ -403,12 +443,26 @@
     started = 1;
   end
 
+  // The cases are read from the tree that holds this file, so that a patched copy of the
+  // bench, built from its own folder, reads its own cases.
+  function automatic string case_folder();
+    string source;
+    string bench;
+    source = `__FILE__;
+    bench = "tb/ceq_tb.sv";
+    if (source == bench || source.len() <= bench.len())
+      return "tests/cases/";
+    if (source.substr(source.len() - bench.len(), source.len() - 1) != bench)
+      return "tests/cases/";
+    return {source.substr(0, source.len() - bench.len() - 1), "tests/cases/"};
+  endfunction
+
   task automatic load_vectors();
     int index;
     bit ended;
     for (index = 0; index < VECTOR_DEPTH; index++)
       vectors[index] = '0;
-    $readmemh({"tests/cases/", run_name, ".hex"}, vectors);
+    $readmemh({case_folder(), run_name, ".hex"}, vectors);
     chip_records = 0;
     while (chip_records < VECTOR_DEPTH && kind_of(vectors[chip_records]) == KIND_CHIP)
       chip_records++;
@@ -441,6 +495,9 @@
         for (int carrier = 0; carrier < 2; carrier++)
           check_chip_port(carrier, now);
       end
+      if (s_axi_rvalid === 1'b1 && read_valid_before !== 1'b1)
+        read_rise_edge = now - 1;
+      read_valid_before = s_axi_rvalid;
       drive_stimulus(now);
       drive_resets(now);
       for (int carrier = 0; carrier < 2; carrier++)
@@ -566,6 +623,13 @@
     record_write(carrier, write_edge, entry, word_of(record, 2), known);
     if (known)
       chips_checked++;
+    if (word_of(record, 1)[FLAG_COUNTED]) begin
+      if (counted_total[carrier] < COUNT_DEPTH)
+        counted_edge[carrier][counted_total[carrier]] = write_edge;
+      else
+        fail("too many counted chips for the bench");
+      counted_total[carrier]++;
+    end
     chip_cursor[carrier] = next_chip(carrier, chip_cursor[carrier] + 1);
 
     if (carrier == 0 && saturated_begin >= 0 && write_edge >= saturated_begin
@@ -657,7 +721,7 @@
   endtask
 
   function automatic bit access_busy();
-    return access_queue.size() > 0 || access_active;
+    return access_queue.size() > 0 || access_active || poll_active;
   endfunction
 
   task automatic drive_stimulus(input int now);
@@ -732,12 +796,15 @@
         KIND_CORE_RESET: begin
           core_reset_begin = at_edge;
           core_reset_end = at_edge + int'(word_of(record, 1));
+          clear_first.push_back(core_reset_begin + 2);
+          clear_last.push_back(core_reset_end + 1);
         end
         KIND_AXI_RESET: begin
           if (at_edge % 2 != 0)
             fail("register reset off the register clock");
           axi_reset_begin = at_edge;
           axi_reset_end = at_edge + 2 * int'(word_of(record, 1));
+          register_reset_edges.push_back(at_edge);
         end
         KIND_MARK: mark(int'(word_of(record, 1)), at_edge);
         KIND_END: ;
@@ -754,6 +821,11 @@
       MARK_WORKLOAD_END: $display("FIGURE workload_end_ns %0d", int'(nanoseconds));
       MARK_SATURATED_START: saturated_begin = at_edge;
       MARK_SATURATED_END: saturated_end = at_edge;
+      MARK_POLL_START: begin
+        poll_enabled = 1;
+        poll_windows++;
+      end
+      MARK_POLL_END: poll_enabled = 0;
       default: fail($sformatf("unknown mark %0d", code));
     endcase
   endtask
@@ -969,7 +1041,7 @@
     wait (started);
     forever begin
       @(negedge clk);
-      if (access_queue.size() > 0 && access_queue[0].issue_edge < edge_now()) begin
+      if (access_queue.size() > 0 && access_queue[0].issue_edge < edge_now() && !poll_active) begin
         access = access_queue.pop_front();
         access_active = 1;
         record = access.record;
@@ -1116,12 +1188,13 @@
     wait_edge(80);
 
     // reset values
-    expect_read(ADDRESS_ID, 32'hCE01_0000 | LANES);
+    expect_read(ADDRESS_ID, ID_VALUE);
     expect_read(ADDRESS_CTRL, 0);
     expect_read(ADDRESS_STATUS, STATUS_READY);
     expect_read(ADDRESS_CHIPS, 0);
     expect_read(ADDRESS_DROPS, 0);
     expect_read(ADDRESS_LEAD, 0);
+    expect_read(ADDRESS_SAT, 0);
     expect_read(ADDRESS_CAR0_CFG, 0);
     expect_read(ADDRESS_CAR0_CODE, 1);
     expect_read(ADDRESS_CAR1_CFG, 0);
@@ -1166,11 +1239,13 @@
     expect_write(ADDRESS_CHIPS, 32'hFFFF_FFFF);
     expect_write(ADDRESS_DROPS, 32'hFFFF_FFFF);
     expect_write(ADDRESS_LEAD, 32'hFFFF_FFFF);
+    expect_write(ADDRESS_SAT, 32'hFFFF_FFFF);
     expect_write(ADDRESS_STATUS, 32'hFFFF_FEF8);
-    expect_read(ADDRESS_ID, 32'hCE01_0000 | LANES);
+    expect_read(ADDRESS_ID, ID_VALUE);
     expect_read(ADDRESS_CHIPS, 0);
     expect_read(ADDRESS_DROPS, 0);
     expect_read(ADDRESS_LEAD, 0);
+    expect_read(ADDRESS_SAT, 0);
     expect_read(ADDRESS_STATUS, STATUS_READY);
 
     // partial strobes are refused and change nothing
@@ -1186,9 +1261,9 @@
     expect_read(ADDRESS_CAR1_CODE, patterns[4] & 32'h3FFFF);
 
     // unused addresses
-    for (int index = 0; index < 14; index++) begin
-      logic [15:0] unused [14];
-      unused = '{16'h0018, 16'h001C, 16'h0028, 16'h002C, 16'h0038, 16'h003C, 16'h0040, 16'h00FC,
+    for (int index = 0; index < 13; index++) begin
+      logic [15:0] unused [13];
+      unused = '{16'h001C, 16'h0028, 16'h002C, 16'h0038, 16'h003C, 16'h0040, 16'h00FC,
                  16'h0140, 16'h0800, 16'h0FFC, 16'h1400, 16'h8000, 16'hFFFC};
       expect_write(unused[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
       expect_read(unused[index], 0, 32'hFFFF_FFFF, SLVERR);
@@ -1475,6 +1550,93 @@
     expect_read(cluster_address(0), core_domain ? path_message(0, 0, 0, 32) : path_message(0, 1, 0, 90 + trial % 200));
   endtask
 
+  // saturation counts as they stood just before the edge at which rvalid rose
+  function automatic logic [15:0] counts_before(input int carrier, input int rise_edge);
+    int first_counted;
+    int total;
+    first_counted = -100000;
+    foreach (clear_first[index])
+      if (clear_first[index] <= rise_edge - 1) begin
+        if (rise_edge - 1 <= clear_last[index])
+          return 16'd0;
+        first_counted = clear_last[index] + 1;
+      end
+    total = 0;
+    for (int index = 0; index < counted_total[carrier] && index < COUNT_DEPTH; index++)
+      if (counted_edge[carrier][index] >= first_counted && counted_edge[carrier][index] < rise_edge)
+        total++;
+    return 16'(total);
+  endfunction
+
+  task automatic poll_counts();
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0] response;
+    bit lost;
+    int issue_edge;
+    int rise_edge;
+    issue_edge = edge_now();
+    if ($urandom_range(0, 15) == 0) begin
+      axi_write(ADDRESS_SAT, $urandom, 4'hF, response, lost);
+      if (!lost && response !== OKAY)
+        fail($sformatf("write of SAT answered %0d", response));
+      sat_writes++;
+      return;
+    end
+
+    axi_read(ADDRESS_SAT, data, response, lost);
+    rise_edge = read_rise_edge;
+    if (lost) begin
+      sat_reads_lost++;
+      return;
+    end
+    if (response !== OKAY) begin
+      fail($sformatf("read of SAT answered %0d", response));
+      return;
+    end
+    if (rise_edge < issue_edge) begin
+      fail("read of SAT answered with no rise of rvalid");
+      return;
+    end
+    expected = {counts_before(1, rise_edge), counts_before(0, rise_edge)};
+    sat_reads_checked++;
+    checked_reads.push_back(rise_edge);
+    if (expected[15:0] != 16'd0 && expected[31:16] != 16'd0)
+      counting_reads.push_back(rise_edge);
+    if (data !== expected)
+      fail($sformatf("SAT read %h with rvalid from edge %0d, expected %h", data, rise_edge, expected));
+    for (int carrier = 0; carrier < 2; carrier++)
+      for (int index = 0; index < counted_total[carrier] && index < COUNT_DEPTH; index++) begin
+        if (counted_edge[carrier][index] == rise_edge)
+          sat_reads_at_count[carrier]++;
+        if (counted_edge[carrier][index] == rise_edge - 1)
+          sat_reads_after_count[carrier]++;
+      end
+  endtask
+
+  function automatic bit any_within(input int values [$], input int first, input int last);
+    foreach (values[index])
+      if (values[index] >= first && values[index] <= last)
+        return 1;
+    return 0;
+  endfunction
+
+  // reads and writes of SAT back to back within the poll marks of the vectors, when the
+  // vectors' own accesses leave the port free
+  initial begin : saturation_poller
+    wait (started);
+    forever begin
+      @(negedge clk);
+      if (poll_enabled && !access_busy()) begin
+        poll_active = 1;
+        poll_counts();
+        poll_active = 0;
+        repeat ($urandom_range(0, 3))
+          @(negedge clk);
+      end
+    end
+  end
+
   // directed runs
   initial begin : directed
     wait (started);
@@ -1512,6 +1674,30 @@
       if (saturated_spacing_max > 34)
         fail($sformatf("%0d cycles per chip under saturation, more than 34", saturated_spacing_max));
     end
+    if (poll_windows > 0) begin
+      $display("SAT: %0d reads checked, %0d and %0d at a count of carrier 0 and 1, %0d and %0d one edge after",
+               sat_reads_checked, sat_reads_at_count[0], sat_reads_at_count[1], sat_reads_after_count[0],
+               sat_reads_after_count[1]);
+      $display("SAT: %0d writes, %0d reads ended by the register reset", sat_writes, sat_reads_lost);
+      if (sat_reads_checked < 100 || sat_writes == 0)
+        fail($sformatf("only %0d reads and %0d writes of SAT", sat_reads_checked, sat_writes));
+      foreach (clear_first[index])
+        if (!any_within(counting_reads, clear_first[index] - 60, clear_first[index] - 1)
+            || !any_within(checked_reads, clear_last[index] + 1, clear_last[index] + 60))
+          fail($sformatf("SAT not read with both carriers counting before the core reset at edge %0d, and after it",
+                         clear_first[index] - 2));
+      // a register reset together with the core reset is judged as a core reset
+      foreach (register_reset_edges[index])
+        if (!any_within(clear_first, register_reset_edges[index] + 2, register_reset_edges[index] + 2)
+            && (!any_within(counting_reads, register_reset_edges[index] - 60, register_reset_edges[index] - 1)
+                || !any_within(counting_reads, register_reset_edges[index] + 2, register_reset_edges[index] + 400)))
+          fail($sformatf("SAT not read with both carriers counting before and after the register reset at edge %0d",
+                         register_reset_edges[index]));
+      for (int carrier = 0; carrier < 2; carrier++)
+        if (counted_total[carrier] == 0 || sat_reads_at_count[carrier] == 0 || sat_reads_after_count[carrier] == 0)
+          fail($sformatf("carrier %0d: %0d counted chips, %0d reads at a count and %0d one edge after", carrier,
+                         counted_total[carrier], sat_reads_at_count[carrier], sat_reads_after_count[carrier]));
+    end
     errors += axi_errors;
     $display("run %s: %0d chips written, %0d checked, %0d reads checked (%0d meeting a write), %0d register accesses",
              run_name, chips_seen, chips_checked, reads_checked, reads_meeting_write, accesses_checked);
