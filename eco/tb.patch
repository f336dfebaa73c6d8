--- a/tb/pacd_tb_harness.sv
+++ b/tb/pacd_tb_harness.sv
@@ -62,6 +62,15 @@
   localparam int SCHEDULE_CYCLES = (SURV == 2) ? 1037 : 771;
   localparam int ALLOWED_CYCLES = 1200;
 
+  // Revision 1, which reloads the held mask after a core reset
+  localparam logic [15:0] REVISION = 16'd1;
+  localparam logic [31:0] CONFIG_VALUE = {REVISION, 8'(SCAN_CHAINS), 6'd0, 2'(SURV)};
+  localparam int HELD_FIRST_EDGE = 6;
+  localparam int RELOAD_FAB_CYCLES = 3;
+  localparam int RELOAD_CORE_CYCLES = 10;
+  localparam int WAITING_RESET_CYCLES = 12;
+  localparam int ENABLE_WAIT_LIMIT = 40;
+
   // Bounds of the bench
   localparam int MAX_RECORDS = 128;
   localparam int FILE_WORDS = 8192;
@@ -77,6 +86,7 @@
 
   localparam int MODE_EXACT = 0;
   localparam int MODE_RECORD = 1;
+  localparam int MODE_EITHER = 2;
 
   string test_name;
   int unsigned seed;
@@ -92,6 +102,9 @@
   int unsigned fab_cycle = 0;
   int core_edges_low = 0;
   int core_edges_high = 0;
+  int core_low_edges = 0;
+  realtime core_reset_fall_time = 0.0;
+  realtime core_reset_rise_time = 0.0;
   int fab_edges_low = 0;
   int fab_edges_high = 0;
   real core_period;
@@ -125,6 +138,8 @@
   logic [31:0] expect_words [RING][8];
   bit slot_match [64];
   bit slot_done [64];
+  int expect_other [RING];
+  int either_outcome [64];
   bit commit_refused [16];
 
   // Egress collection
@@ -160,6 +175,8 @@
   logic [31:0] enable_shadow;
   logic [31:0] staged_shadow [8];
   logic [31:0] mask_buffer [8];
+  bit mask_held;
+  logic [31:0] held_shadow [8];
   bit ahb_lock;
   bit ahb_quiet_check;
   int sequence_count;
@@ -182,6 +199,14 @@
   logic [31:0] snapshot_codewords;
   logic [31:0] snapshot_frames;
 
+  // Reload runs
+  int workload_first;
+  int pair_first;
+  int pair_count;
+  int pair_turn;
+  int race_delay;
+  bit race_commit_done;
+
   // Bus ready, with an override for foreign wait states
   bit hready_override = 1'b0;
   assign ahb_hready = hready_override ? 1'b0 : ahb_hreadyout;
@@ -267,6 +292,8 @@
     core_cycle <= core_cycle + 1;
     core_edges_low <= core_rst_n ? 0 : core_edges_low + 1;
     core_edges_high <= core_rst_n ? core_edges_high + 1 : 0;
+    if (!core_rst_n)
+      core_low_edges <= core_edges_low + 1;
   end
 
   always @(posedge fab_clk) begin
@@ -299,7 +326,8 @@
         if (m_axis_tvalid !== 1'b0)
           fail($sformatf("m_axis_tvalid high %0d edges into core reset", core_edges_low));
       end
-      if (ports_armed && core_rst_n && core_edges_high <= 2) begin
+      // A reset that only one edge samples closes the ports at the second edge after it rises
+      if (ports_armed && core_rst_n && core_edges_high <= 2 && core_low_edges + core_edges_high >= 3) begin
         if (s_axis_tready !== 1'b0)
           fail($sformatf("s_axis_tready high %0d edges after core reset, before the logic left reset", core_edges_high));
         if (m_axis_tvalid !== 1'b0)
@@ -312,6 +340,10 @@
     end
   end
 
+  // Forget the held mask in a fab reset
+  always @(negedge fab_rst_n)
+    mask_held = 1'b0;
+
   // Check AHB responses with no transfer pending
   initial begin
     fab_transfer_pending = 1'b0;
@@ -457,10 +489,28 @@
     expect_tail++;
   endfunction
 
+  // Allow a second outcome: another record, or the all-frozen word for -1
+  function automatic void expect_either(input int rec, input int other, input int slot);
+    expect_record(rec, MODE_EITHER, slot);
+    expect_other[(expect_tail - 1) % RING] = other;
+    either_outcome[slot] = -1;
+  endfunction
+
   function automatic int expect_pending();
     return expect_tail - expect_head;
   endfunction
 
+  function automatic bit got_matches(input int rec);
+    if (rec < 0)
+      return got_count == 1 && got_words[0] == 32'h0;
+    if (got_count != record_words[rec])
+      return 1'b0;
+    for (int n = 0; n < got_count && n < 8; n++)
+      if (got_words[n] != record_out[rec][n])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
   // Compare one finished codeword
   function automatic void finish_codeword();
     int index;
@@ -470,6 +520,10 @@
     for (int n = 0; n < got_count && n < 8; n++)
       if (n < expect_count[index] && got_words[n] != expect_words[index][n])
         match = 1'b0;
+    if (expect_mode[index] == MODE_EITHER) begin
+      either_outcome[expect_slot[index]] = match ? 0 : (got_matches(expect_other[index]) ? 1 : -1);
+      match = either_outcome[expect_slot[index]] >= 0;
+    end
     if (expect_mode[index] == MODE_RECORD) begin
       slot_match[expect_slot[index]] = match;
       slot_done[expect_slot[index]] = 1'b1;
@@ -478,12 +532,21 @@
       for (int n = 0; n < 8; n++)
         if (n < got_count || n < expect_count[index])
           $display("  word %0d got %08h expected %08h", n, (n < got_count) ? got_words[n] : 32'h0, expect_words[index][n]);
-      fail($sformatf("egress codeword %0d differs from record %0d", done_count, expect_tag[index]));
+      if (expect_mode[index] == MODE_EITHER && expect_other[index] >= 0)
+        fail($sformatf("egress codeword %0d differs from record %0d and from record %0d", done_count, expect_tag[index], expect_other[index]));
+      else if (expect_mode[index] == MODE_EITHER)
+        fail($sformatf("egress codeword %0d differs from record %0d and from the all-frozen word", done_count, expect_tag[index]));
+      else
+        fail($sformatf("egress codeword %0d differs from record %0d", done_count, expect_tag[index]));
     end
     if (done_count < MAX_EVENTS)
       done_cycle[done_count] = int'(core_cycle) + 1;
     if (expect_mode[index] == MODE_RECORD)
       $display("codeword %0d: record %0d, %0d words, match %0d", done_count, expect_tag[index], got_count, match);
+    else if (expect_mode[index] == MODE_EITHER && either_outcome[expect_slot[index]] == 1 && expect_other[index] < 0)
+      $display("codeword %0d: the all-frozen word, not record %0d, core cycle %0d", done_count, expect_tag[index], core_cycle + 1);
+    else if (expect_mode[index] == MODE_EITHER && either_outcome[expect_slot[index]] == 1)
+      $display("codeword %0d: record %0d, not record %0d, %0d words match, core cycle %0d", done_count, expect_other[index], expect_tag[index], got_count, core_cycle + 1);
     else if (match)
       $display("codeword %0d: record %0d, %0d words match, core cycle %0d", done_count, expect_tag[index], got_count, core_cycle + 1);
     done_count++;
@@ -847,8 +910,11 @@
       reg_write(ADDR_MASK + 12'(4 * n), mask_buffer[n]);
     reg_write(ADDR_CTRL, enable_shadow | CTRL_COMMIT);
     wait_status_clear(COMMIT_BUSY, "COMMIT_BUSY");
-    for (int n = 0; n < 8; n++)
+    for (int n = 0; n < 8; n++) begin
       staged_shadow[n] = mask_buffer[n];
+      held_shadow[n] = mask_buffer[n];
+    end
+    mask_held = 1'b1;
   endtask
 
   task automatic commit_record_mask(input int rec);
@@ -957,6 +1023,10 @@
     @(posedge core_clk);
     #(core_period * random_phase(low, high));
     core_rst_n = level;
+    if (level)
+      core_reset_rise_time = $realtime;
+    else
+      core_reset_fall_time = $realtime;
   endtask
 
   task automatic fab_pin(input logic level, input real low, input real high);
@@ -975,8 +1045,10 @@
 
   task automatic core_reset_release();
     flush_expected();
+
+    // Revision 1 gives a held mask back to the core, where revision 0 left it at zero
     for (int n = 0; n < 8; n++)
-      staged_shadow[n] = 32'h0;
+      staged_shadow[n] = mask_held ? held_shadow[n] : 32'h0;
     frame_position = 0;
     core_pin(1'b1, 0.05, 0.9);
     $display("core_rst_n rises at %0.3f ns", $realtime);
@@ -1183,11 +1255,11 @@
     first = load_cases("random.hex");
     power_up(2);
 
-    // Check reset values
+    // Check reset values, with the revision in CONFIG bits 31 to 16
     reg_check(ADDR_ID, ID_VALUE, "ID");
     reg_check(ADDR_CTRL, 32'h0, "CTRL");
     reg_check(ADDR_STATUS, 32'h0, "STATUS");
-    reg_check(ADDR_CONFIG, 32'(SURV) | (32'(SCAN_CHAINS) << 8), "CONFIG");
+    reg_check(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
     reg_check(ADDR_CODEWORDS, 32'h0, "CODEWORDS");
     reg_check(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS");
     reg_check(ADDR_PARITY_ERRORS, 32'h0, "PARITY_ERRORS");
@@ -1208,7 +1280,7 @@
 
     // Ignore address bits 1 and 0
     reg_check(12'h003, ID_VALUE, "ID through byte offset 3");
-    reg_check(12'h00E, 32'(SURV) | (32'(SCAN_CHAINS) << 8), "CONFIG through byte offset 2");
+    reg_check(12'h00E, CONFIG_VALUE, "CONFIG through byte offset 2");
     reg_write(12'h021, 32'h1357_9BDF);
     reg_check(ADDR_MASK, 32'h1357_9BDF, "MASK0 written at 021");
     reg_write(12'h03E, 32'h2468_ACE0);
@@ -1225,7 +1297,7 @@
     reg_write(ADDR_PARITY_ERRORS, 32'hFFFF_FFFF);
     reg_check(ADDR_ID, ID_VALUE, "ID after a write");
     reg_check(ADDR_STATUS, 32'h0, "STATUS after a write");
-    reg_check(ADDR_CONFIG, 32'(SURV) | (32'(SCAN_CHAINS) << 8), "CONFIG after a write");
+    reg_check(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write");
     reg_check(ADDR_CODEWORDS, 32'h0, "CODEWORDS after a write");
     reg_check(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a write");
     reg_check(ADDR_PARITY_ERRORS, 32'h0, "PARITY_ERRORS after a write");
@@ -1562,22 +1634,26 @@
       set_egress(1, 70, 1);
       core_wait(random_range(4, 30));
 
-      // Present a first beat for the fourth edge
+      // Present a first beat for the fourth edge, or for the reloaded mask where one is held
       if (it != 1) begin
         core_align();
         s_axis_tdata = record_beat[first + it][0];
         s_axis_tlast = 1'b0;
         s_axis_tvalid = 1'b1;
-        expect_fourth_edge_beat = 1'b1;
+        expect_fourth_edge_beat = !mask_held;
       end
       core_reset_release();
 
+      // With the mask held since start_decoding, revision 1 holds the first beat for the reload, two
+      // edges or more past the fourth, and decodes it with the workload's mask, not the zero mask
       if (it != 1) begin
-        expect_zero_word();
+        if (mask_held)
+          expect_record(first + it, MODE_EXACT, 0);
+        else
+          expect_zero_word();
         send_beat(record_beat[first + it][0], 1'b0, aborted);
         expect_fourth_edge_beat = 1'b0;
-        if (core_edges_high != 4)
-          fail($sformatf("the first beat after core reset was accepted on edge %0d", core_edges_high));
+        check_first_beat(mask_held);
         for (int b = 1; b < 64; b++)
           send_beat(record_beat[first + it][b], b == 63, aborted);
         s_axis_tvalid = 1'b0;
@@ -1949,6 +2025,627 @@
     snapshot_check(1'b1);
   endtask
 
+  // Mask reload after a core reset
+
+  // Reload cases
+  localparam int CASE_ALONE = 0;
+  localparam int CASE_NOT_HELD = 1;
+  localparam int CASE_DURING_COMMIT = 2;
+  localparam int CASE_WRITES = 3;
+  localparam int CASE_WRITES_COMMIT = 4;
+  localparam int CASE_RACE = 5;
+  localparam int CASE_COUNTERS = 6;
+  localparam int CASE_TWICE = 7;
+  localparam int CASE_FAB_IN_RESET = 8;
+  localparam int CASE_FAB_AFTER = 9;
+
+  function automatic string case_name(input int kind, input logic [31:0] request);
+    case (kind)
+      CASE_ALONE: return "alone, with a held mask";
+      CASE_NOT_HELD: return "no commit since the fab reset";
+      CASE_DURING_COMMIT: return "during a commit handshake";
+      CASE_WRITES: return "MASKn written before it and during the reload";
+      CASE_WRITES_COMMIT: return "MASKn written before it and during the reload, then COMMIT";
+      CASE_RACE: return "COMMIT about when the reload starts";
+      CASE_COUNTERS: begin
+        if (request == CTRL_CLEAR)
+          return "CLEAR during the reload";
+        if (request == CTRL_SNAP)
+          return "SNAP during the reload";
+        return "CLEAR and SNAP during the reload";
+      end
+      CASE_TWICE: return "a second core reset during the reload";
+      CASE_FAB_IN_RESET: return "fab reset during the reload, in the core reset";
+      default: return "fab reset during the reload, after the core reset";
+    endcase
+  endfunction
+
+  // Take one of two words, as a string so that the shorter is not padded
+  function automatic string choose(input bit first, input string a, input string b);
+    return first ? a : b;
+  endfunction
+
+  // Check CONFIG and its revision
+  task automatic check_config();
+    logic [31:0] data;
+    reg_read(ADDR_CONFIG, data);
+    $display("CONFIG reads %08h: revision %0d, %0d scan chains, SURV %0d", data, data[31:16], data[15:8], data[1:0]);
+    if (data !== CONFIG_VALUE)
+      fail($sformatf("CONFIG reads %08h, expected %08h with revision %0d", data, CONFIG_VALUE, REVISION));
+  endtask
+
+  // Check the edge of the first beat after a core reset
+  function automatic void check_first_beat(input bit held);
+    real low;
+    real delay;
+    real limit;
+    low = (core_reset_rise_time - core_reset_fall_time) / core_period;
+    delay = core_rise_time - core_reset_rise_time;
+    limit = RELOAD_FAB_CYCLES * fab_period + RELOAD_CORE_CYCLES * core_period;
+    $display("first beat after a core reset of %0.1f core periods on edge %0d, %0.3f ns after core_rst_n rises, %s",
+             low, core_edges_high, delay, choose(held, "mask held", "no mask held"));
+    if (held && core_edges_high < HELD_FIRST_EDGE)
+      fail($sformatf("the first beat after a core reset with a held mask is accepted on edge %0d, before edge %0d",
+                     core_edges_high, HELD_FIRST_EDGE));
+
+    // A long reset leaves the reload request waiting when the core leaves reset
+    if (held && low >= WAITING_RESET_CYCLES && core_edges_high != HELD_FIRST_EDGE)
+      fail($sformatf("the first beat after a core reset of %0.1f core periods with a held mask is accepted on edge %0d, not edge %0d",
+                     low, core_edges_high, HELD_FIRST_EDGE));
+    if (held && delay > limit)
+      fail($sformatf("the first beat after a core reset with a held mask comes %0.3f ns after core_rst_n rises, later than %0.3f ns",
+                     delay, limit));
+    if (!held && core_edges_high != 4)
+      fail($sformatf("the first beat after a core reset with no mask held is accepted on edge %0d, not the fourth", core_edges_high));
+  endfunction
+
+  // Take the records of the next pair: the held mask's, then the other mask's
+  function automatic int next_pair();
+    int rec;
+    rec = pair_first + 2 * (pair_turn % pair_count);
+    pair_turn++;
+    return rec;
+  endfunction
+
+  // Wait for a point in the traffic
+  task automatic traffic_point(input int kind);
+    int waited;
+    waited = 0;
+    case (kind % 3)
+      0: begin
+        core_wait(random_range(5, 60));
+        while (!(s_axis_tvalid && s_axis_tready) && waited < 4000) begin
+          @(negedge core_clk);
+          waited++;
+        end
+      end
+      1: begin
+        set_egress(3, 0, 1);
+        while (m_axis_tvalid !== 1'b1 && waited < 8000) begin
+          @(negedge core_clk);
+          waited++;
+        end
+        core_wait(random_range(0, 20));
+      end
+      default: begin
+        set_egress(1, 30, 1);
+        while (!(got_count > 0 && m_axis_tvalid === 1'b1) && waited < 8000) begin
+          @(negedge core_clk);
+          waited++;
+        end
+      end
+    endcase
+    $display("reset point %0d: ingress tvalid %b tready %b, egress tvalid %b tready %b, %0d words of a codeword sent",
+             kind % 3, s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready, got_count);
+  endtask
+
+  // Reset the core in mid-traffic, for one edge or for longer
+  // Actions 1 to 3 write the other mask to MASKn before the reset. Action 1 commits it just before the
+  // reset falls, action 2 a few fab cycles after, and action 3 leaves it uncommitted.
+  task automatic reload_reset(input int kind, input bit short_reset, input int action, input int other);
+    bit aborted;
+    int delay;
+    plan_clear();
+    for (int r = 0; r < 6; r++)
+      plan_normal(workload_first + (3 * kind + r) % 16);
+
+    // Keep the ingress gapless around a short reset, so that the stream stops on the next edge
+    if (short_reset)
+      set_ingress(0, 1);
+    else
+      set_ingress(20, 4);
+    set_egress(1, 70, 1);
+    fork
+      run_plan(aborted);
+      begin
+        traffic_point(kind);
+        if (action != 0)
+          for (int n = 0; n < 8; n++)
+            reg_write(ADDR_MASK + 12'(4 * n), record_mask[other][n]);
+        if (action == 1) begin
+          reg_write(ADDR_CTRL, enable_shadow | CTRL_COMMIT);
+          delay = random_range(0, 3);
+          fab_wait(delay);
+          $display("commit of record %0d's mask written %0d fab cycles before the core reset", other, delay);
+        end
+        core_reset_assert();
+
+        // Commit beside the short reset's end, which must not wait for the bus
+        if (action == 2) begin
+          race_commit_done = 1'b0;
+          race_delay = random_range(0, 6);
+          fork
+            begin
+              fab_wait(race_delay);
+              reg_write(ADDR_CTRL, enable_shadow | CTRL_COMMIT);
+              $display("commit written %0d fab cycles after the core reset falls", race_delay);
+              race_commit_done = 1'b1;
+            end
+          join_none
+        end
+        if (short_reset) begin
+          core_pin(1'b1, 0.05, 0.9);
+          $display("core_rst_n rises at %0.3f ns, one edge after it fell", $realtime);
+        end
+      end
+    join
+    set_egress(1, 70, 1);
+    set_ingress(20, 4);
+    if (!aborted)
+      $display("NOTE the stream ended before the core reset");
+
+    // Let a commit written around the reset decide the held mask
+    if (action == 1 || action == 2) begin
+      for (int n = 0; n < 8; n++)
+        held_shadow[n] = record_mask[other][n];
+    end
+  endtask
+
+  // Finish a short core reset once its ports have closed
+  task automatic short_reset_settle();
+    core_align();
+    if (core_edges_high > 2)
+      fail($sformatf("the stream stopped %0d edges after a short core reset, too late for its first beat", core_edges_high));
+    while (core_edges_high < 2)
+      @(negedge core_clk);
+    flush_expected();
+    for (int n = 0; n < 8; n++)
+      staged_shadow[n] = mask_held ? held_shadow[n] : 32'h0;
+    frame_position = 0;
+    stream_abort = 1'b0;
+    clear_window_close();
+  endtask
+
+  // Read STATUS until the core reset shows, and the reload with it where a mask is held
+  task automatic status_in_core_reset(input bit held);
+    logic [31:0] status;
+    int polls;
+    polls = 0;
+    do begin
+      reg_read(ADDR_STATUS, status);
+      polls++;
+      if (!held && (status & COMMIT_BUSY) != 0)
+        fail($sformatf("STATUS %08h shows a commit in a core reset with no mask held", status));
+    end while (((status & CORE_RESET) == 0 || (held && (status & COMMIT_BUSY) == 0)) && polls < 40);
+    if ((status & CORE_RESET) == 0)
+      fail($sformatf("STATUS %08h misses CORE_RESET during a core reset", status));
+    if (held && (status & COMMIT_BUSY) == 0)
+      fail($sformatf("STATUS %08h shows no reload during a core reset with a held mask", status));
+
+    // Give a reload that must not run the time to show
+    if (!held)
+      repeat (8) begin
+        reg_read(ADDR_STATUS, status);
+        if ((status & COMMIT_BUSY) != 0)
+          fail($sformatf("STATUS %08h shows a commit in a core reset with no mask held", status));
+      end
+    $display("STATUS %08h during the core reset after %0d reads", status, polls);
+  endtask
+
+  // Read STATUS back to back from the end of a core reset
+  // Rule 0 allows no commit, rule 1 wants the reload to show, and after a long reset to end once for
+  // good; rule 2 allows a software commit beside the reload. A short reset can end, as seen in fab_clk,
+  // before its reload starts, or while the reload of an earlier reset ends.
+  task automatic status_after_core_reset(input int rule, input bit long_reset, input bit reload_shown);
+    string trace;
+    logic [31:0] status;
+    int reset_state;
+    bit busy_seen;
+    bit busy_fell;
+    bit failed;
+    sequence_count = 16;
+    for (int i = 0; i < 16; i++) begin
+      sequence_write[i] = 1'b0;
+      sequence_address[i] = ADDR_STATUS;
+      sequence_size[i] = 3'd2;
+    end
+    ahb_run_sequence();
+
+    // Follow CORE_RESET from unseen to shown to cleared, since a short reset can pass unseen
+    reset_state = 0;
+    busy_seen = reload_shown;
+    busy_fell = 1'b0;
+    failed = 1'b0;
+    trace = "";
+    for (int i = 0; i < 16 && !failed; i++) begin
+      status = sequence_rdata[i];
+      trace = {trace, $sformatf(" %0h", status[3:0])};
+      failed = 1'b1;
+      if (sequence_error[i] || sequence_waits[i] != 0)
+        fail($sformatf("STATUS read %0d after a core reset: %s after %0d wait states", i, choose(sequence_error[i], "ERROR", "OKAY"), sequence_waits[i]));
+      else if ((status & ~(CORE_RESET | COMMIT_BUSY)) != 0)
+        fail($sformatf("STATUS %08h after a core reset shows a clear or a snapshot", status));
+      else if ((status & CORE_RESET) != 0 && reset_state == 2)
+        fail("STATUS shows CORE_RESET again after it cleared");
+      else if ((status & COMMIT_BUSY) != 0 && rule == 0)
+        fail($sformatf("STATUS %08h shows a commit after a core reset with no mask held", status));
+      else if ((status & COMMIT_BUSY) != 0 && rule == 1 && long_reset && busy_fell)
+        fail("COMMIT_BUSY rises a second time after the fab domain saw the core reset end");
+      else
+        failed = 1'b0;
+      if ((status & CORE_RESET) != 0)
+        reset_state = 1;
+      else if (reset_state == 1)
+        reset_state = 2;
+      if ((status & COMMIT_BUSY) != 0)
+        busy_seen = 1'b1;
+      else if (busy_seen && reset_state == 2)
+        busy_fell = 1'b1;
+    end
+    $display("STATUS from the rise of core_rst_n, one read a fab cycle:%s", trace);
+    if (long_reset && (sequence_rdata[0] & CORE_RESET) == 0)
+      fail("the first STATUS read after a long core reset misses CORE_RESET");
+    if (reset_state == 1)
+      fail("CORE_RESET stays set 16 fab cycles after core_rst_n rises");
+    if (rule == 1 && !busy_seen)
+      fail("COMMIT_BUSY never shows a reload after a core reset with a held mask");
+    wait_status_clear(COMMIT_BUSY, "COMMIT_BUSY after a core reset");
+  endtask
+
+  // Present the first beat of a codeword before the core leaves reset
+  task automatic present_first_beat(input int rec, input bit held);
+    core_align();
+    s_axis_tdata = record_beat[rec][0];
+    s_axis_tlast = 1'b0;
+    s_axis_tvalid = 1'b1;
+    expect_fourth_edge_beat = !held;
+  endtask
+
+  // Send the first codeword after a core reset, checking its first beat
+  task automatic send_first_codeword(input int rec, input bit held);
+    bit aborted;
+    send_beat(record_beat[rec][0], 1'b0, aborted);
+    expect_fourth_edge_beat = 1'b0;
+    if (aborted) begin
+      fail("the first codeword after a core reset stopped");
+      return;
+    end
+    check_first_beat(held);
+    for (int b = 1; b < 64 && !aborted; b++)
+      send_beat(record_beat[rec][b], b == 63, aborted);
+    s_axis_tvalid = 1'b0;
+    if (aborted)
+      fail("the first codeword after a core reset stopped");
+  endtask
+
+  // Decode two more codewords with the staged mask, then check the counters
+  task automatic decode_after_reset(input int offset);
+    plan_clear();
+    plan_normal(workload_first + (10 + offset) % 16);
+    plan_normal(workload_first + (12 + offset) % 16);
+    run_plan_checked();
+    wait_outputs();
+    snapshot_check(1'b1);
+  endtask
+
+  // End a core reset, long or short, with the first beat ready
+  task automatic end_core_reset(input int rec, input bit short_reset, input bit held);
+    if (short_reset) begin
+      short_reset_settle();
+      present_first_beat(rec, held);
+    end else begin
+      core_wait(random_range(4, 30));
+      present_first_beat(rec, held);
+      core_reset_release();
+    end
+  endtask
+
+  // Reset the fab domain, then access the slave in its first cycle after the reset
+  // While the core is in reset too, a transfer in the first cycles after fab_rst_n rises falls while
+  // both domains are in reset and is dropped as at power-up, so the access then waits two cycles.
+  task automatic fab_reset_first_access(input int it, input bit core_in_reset);
+    int delay;
+    logic [31:0] data;
+    fab_pin(1'b0, 0.05, 0.95);
+    enable_shadow = 32'h0;
+    $display("fab_rst_n falls at %0.3f ns", $realtime);
+    fab_wait(random_range(3, 8));
+    fab_pin(1'b1, 0.05, 0.45);
+    delay = core_in_reset ? random_range(2, 4) : 0;
+    fab_wait(delay);
+    data = 32'hA5A5_0000 | 32'(it);
+    ahb_single(1'b1, ADDR_MASK + 12'h8, 3'd2, data);
+    $display("write %0d cycles after fab_rst_n rises answered %s after %0d wait states", delay,
+             choose(sequence_error[0], "ERROR", "OKAY"), sequence_waits[0]);
+    if (delay == 0 && !sequence_error[0])
+      fail("a write in the first cycle after fab_rst_n rises is performed while the domain is in reset");
+    if (sequence_error[0] && sequence_waits[0] < 1)
+      fail("an ERROR response without a wait cycle");
+    fab_wait(4);
+    reg_check(ADDR_MASK + 12'h8, sequence_error[0] ? 32'h0 : data, "MASK2 after a write right after fab reset");
+    reg_check(ADDR_CTRL, 32'h0, "CTRL after fab reset");
+    reg_check(ADDR_MASK, 32'h0, "MASK0 after fab reset");
+  endtask
+
+  // Request a clear or snapshot once STATUS shows the reload
+  task automatic request_during_reload(input logic [31:0] request);
+    int polls;
+    logic [31:0] status;
+    logic [31:0] busy;
+    polls = 0;
+    do begin
+      reg_read(ADDR_STATUS, status);
+      polls++;
+    end while ((status & COMMIT_BUSY) == 0 && polls < 40);
+    if ((status & COMMIT_BUSY) == 0)
+      fail($sformatf("STATUS %08h shows no reload after a core reset with a held mask", status));
+    if ((request & CTRL_CLEAR) != 0)
+      clear_window_open();
+    reg_write(ADDR_CTRL, enable_shadow | request);
+    reg_read(ADDR_STATUS, status);
+    busy = ((request & CTRL_CLEAR) != 0 ? CLEAR_BUSY : 32'h0) | ((request & CTRL_SNAP) != 0 ? SNAP_BUSY : 32'h0);
+    $display("STATUS %08h right after the request, COMMIT_BUSY seen after %0d reads", status, polls);
+    if ((status & busy) != busy)
+      fail($sformatf("STATUS %08h right after a request during the reload", status));
+  endtask
+
+  // Run one reload case: traffic, a core reset in it, and the codewords after the reload
+  task automatic reload_case(input int kind, input int it, input bit short_reset, input bit second_short);
+    int pair;
+    int rec;
+    int expected;
+    int other;
+    int second;
+    int action;
+    int rule;
+    int start;
+    bit held;
+    bit aborted;
+    logic [31:0] request;
+    logic [31:0] status;
+
+    // Choose the codewords: the held mask's record of a pair, or the other mask's with the same LLRs
+    pair = next_pair();
+    rec = pair;
+    expected = pair;
+    other = -1;
+    second = -1;
+    action = 0;
+    rule = 1;
+    held = 1'b1;
+    request = 32'h0;
+    case (kind)
+      CASE_NOT_HELD: begin
+        held = 1'b0;
+        rule = 0;
+      end
+      CASE_DURING_COMMIT: begin
+        action = 1;
+        rec = pair + 1;
+        expected = pair + 1;
+        rule = 2;
+      end
+      CASE_WRITES: begin
+        action = 3;
+        second = next_pair();
+      end
+      CASE_WRITES_COMMIT: begin
+        action = 3;
+        second = next_pair() + 1;
+      end
+      CASE_RACE: begin
+        action = 2;
+        expected = pair + 1;
+        other = pair;
+        second = next_pair() + 1;
+      end
+      CASE_COUNTERS: begin
+        case (random_range(0, 2))
+          0: request = CTRL_CLEAR;
+          1: request = CTRL_SNAP;
+          default: request = CTRL_CLEAR | CTRL_SNAP;
+        endcase
+      end
+      default: ;
+    endcase
+    $display("reload case %0d, %s core reset: %s", it, choose(short_reset, "short", "long"), case_name(kind, request));
+
+    // Forget the held mask, and keep decoding with the core's staged one
+    if (kind == CASE_NOT_HELD) begin
+      fab_reset_first_access(it, 1'b0);
+      wait_status_clear(COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY | CORE_RESET, "STATUS after fab reset");
+      set_enable(1'b1);
+    end
+
+    // Reset the core in mid-traffic
+    reload_reset(it, short_reset, action, pair + 1);
+
+    // Act while a long reset holds the reload, after the commit written beside it
+    if (!short_reset) begin
+      if (kind == CASE_RACE)
+        wait (race_commit_done);
+      if (kind == CASE_COUNTERS)
+        request_during_reload(request);
+      else
+        status_in_core_reset(held);
+    end
+    if (kind == CASE_ALONE && !short_reset) begin
+      reg_check(ADDR_CTRL, CTRL_ENABLE, "CTRL during a core reset");
+      reg_check(ADDR_MASK + 12'h10, held_shadow[4], "MASK4 during a core reset");
+    end
+    if (kind == CASE_WRITES || kind == CASE_WRITES_COMMIT)
+      for (int n = 0; n < 8; n++)
+        reg_write(ADDR_MASK + 12'(4 * n), record_mask[pair + 1][n]);
+    if (kind == CASE_WRITES_COMMIT) begin
+      reg_write(ADDR_CTRL, enable_shadow | CTRL_COMMIT);
+      reg_read(ADDR_STATUS, status);
+      if ((status & (COMMIT_BUSY | CORE_RESET)) != (COMMIT_BUSY | CORE_RESET))
+        fail($sformatf("STATUS %08h after a COMMIT during the reload in a core reset", status));
+    end
+    if (kind == CASE_FAB_IN_RESET) begin
+      fab_reset_first_access(it, 1'b1);
+      wait_status_clear(COMMIT_BUSY, "COMMIT_BUSY after a fab reset during the reload");
+    end
+
+    // Reset the core again a few edges after the first reset ends
+    if (kind == CASE_TWICE) begin
+      if (short_reset) begin
+        short_reset_settle();
+      end else begin
+        core_wait(random_range(4, 30));
+        core_reset_release();
+      end
+      core_wait(random_range(0, 10));
+      $display("second core reset %0d edges after core_rst_n rises, %s", core_edges_high, choose(second_short, "short", "long"));
+      core_reset_assert();
+      if (second_short)
+        core_pin(1'b1, 0.05, 0.9);
+      else
+        status_in_core_reset(1'b1);
+      short_reset = second_short;
+    end
+
+    // End the core reset with the first beat ready, or reset the fab domain once it has ended
+    if (kind == CASE_FAB_AFTER) begin
+      if (short_reset) begin
+        short_reset_settle();
+      end else begin
+        core_wait(random_range(4, 30));
+        core_reset_release();
+      end
+      fab_wait(random_range(0, 3));
+      fab_reset_first_access(it, 1'b0);
+      present_first_beat(rec, 1'b1);
+    end else begin
+      end_core_reset(rec, short_reset, held);
+    end
+
+    // Refuse the first beat after a fab reset until ENABLE is set again, then accept it at once
+    if (kind == CASE_FAB_IN_RESET || kind == CASE_FAB_AFTER) begin
+      wait_status_clear(COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY | CORE_RESET, "STATUS after a fab reset during the reload");
+      repeat (40) begin
+        @(negedge core_clk);
+        if (s_axis_tready)
+          fail("s_axis_tready high for a first beat while ENABLE is 0 after fab reset");
+      end
+      set_enable(1'b1);
+      start = int'(core_cycle);
+      expect_either(rec, -1, 0);
+      send_beat(record_beat[rec][0], 1'b0, aborted);
+      $display("first beat %0d core cycles after ENABLE is written", int'(core_cycle) - start);
+      if (int'(core_cycle) - start > ENABLE_WAIT_LIMIT)
+        fail($sformatf("the first beat waits %0d core cycles for ENABLE after a fab reset during the reload", int'(core_cycle) - start));
+      for (int b = 1; b < 64 && !aborted; b++)
+        send_beat(record_beat[rec][b], b == 63, aborted);
+      s_axis_tvalid = 1'b0;
+      if (aborted)
+        fail("the first codeword after a fab reset during the reload stopped");
+    end else begin
+
+      // Send the first codeword while STATUS is read, or the clear or snapshot runs
+      if (kind == CASE_NOT_HELD)
+        expect_zero_word();
+      else if (kind == CASE_RACE)
+        expect_either(expected, other, 0);
+      else
+        expect_record(expected, MODE_EXACT, 0);
+      fork
+        send_first_codeword(rec, held);
+        begin
+          if (kind == CASE_COUNTERS && short_reset)
+            request_during_reload(request);
+          if (kind == CASE_COUNTERS)
+            wait_status_clear(COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY, "busy bits after a request during the reload");
+          else if (kind != CASE_WRITES && kind != CASE_WRITES_COMMIT && kind != CASE_RACE)
+            status_after_core_reset(rule, !short_reset, !short_reset && rule == 1);
+        end
+      join
+    end
+
+    // Send a second codeword with the mask that the case leaves staged
+    if (kind == CASE_RACE)
+      wait (race_commit_done);
+    if (kind == CASE_WRITES_COMMIT || kind == CASE_RACE) begin
+      wait_status_clear(COMMIT_BUSY, "COMMIT_BUSY after a commit beside the reload");
+      for (int n = 0; n < 8; n++) begin
+        staged_shadow[n] = record_mask[pair + 1][n];
+        held_shadow[n] = record_mask[pair + 1][n];
+      end
+    end
+    if (kind == CASE_WRITES)
+      for (int n = 0; n < 8; n++)
+        reg_check(ADDR_MASK + 12'(4 * n), record_mask[pair + 1][n], "MASK written during the reload");
+    if (second >= 0) begin
+      expect_record(second, MODE_EXACT, 0);
+      send_frame(second, 64, 63, 0, 0, aborted);
+      if (aborted)
+        fail("the codeword after the reload stopped");
+    end
+    wait_outputs();
+
+    // Report which outcome a case with two took
+    if (kind == CASE_RACE)
+      $display("commit about the reload: the first codeword took %s", choose(either_outcome[0] == 0, "the commit's mask", "the reloaded mask"));
+    if (kind == CASE_FAB_IN_RESET || kind == CASE_FAB_AFTER)
+      $display("fab reset during the reload: the staged mask %s", choose(either_outcome[0] == 0, "took the reloaded mask", "kept zero"));
+
+    // Close the clear window, and take a snapshot after the reset as zero counters
+    if ((request & CTRL_CLEAR) != 0)
+      clear_window_close();
+    if ((request & CTRL_SNAP) != 0) begin
+      reg_check(ADDR_CODEWORDS, 32'h0, "CODEWORDS from a snapshot during the reload");
+      reg_check(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS from a snapshot during the reload");
+      reg_check(ADDR_PARITY_ERRORS, 32'h0, "PARITY_ERRORS from a snapshot during the reload");
+      snapshot_codewords = 0;
+      snapshot_frames = 0;
+      snapshot_generation = clear_generation;
+    end
+
+    // Decode again with the workload's mask held
+    if (!mask_held || !mask_is_staged(workload_first))
+      commit_record_mask(workload_first);
+    decode_after_reset(it);
+  endtask
+
+  task automatic test_core_reset_reload();
+    int kinds [18];
+    bit shorts [18];
+    bit seconds [18];
+    workload_first = load_cases("workload.hex");
+    pair_first = load_cases("reload.hex");
+    pair_count = (record_count - pair_first) / 2;
+    pair_turn = random_range(0, pair_count - 1);
+    if (!same_mask(workload_first, pair_first))
+      fail("the reload pairs do not start with the workload's mask");
+    power_up(0);
+    check_config();
+    start_decoding(workload_first);
+    set_ingress(20, 4);
+
+    // Run the cases, with short and long core resets
+    kinds = '{CASE_ALONE, CASE_ALONE, CASE_ALONE, CASE_ALONE, CASE_NOT_HELD, CASE_NOT_HELD, CASE_DURING_COMMIT,
+              CASE_DURING_COMMIT, CASE_WRITES, CASE_WRITES_COMMIT, CASE_RACE, CASE_RACE, CASE_COUNTERS, CASE_COUNTERS,
+              CASE_TWICE, CASE_TWICE, CASE_FAB_IN_RESET, CASE_FAB_AFTER};
+    shorts = '{1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 1, 0, 1, 0, 1, 0, 0, 1};
+    seconds = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0};
+    for (int n = 0; n < 18; n++) begin
+      if (kinds[n] == CASE_RACE || kinds[n] == CASE_FAB_AFTER)
+        shorts[n] = random_percent(50);
+      reload_case(kinds[n], n, shorts[n], seconds[n]);
+    end
+    check_config();
+  endtask
+
   // Four-state check of the control outputs after reset
   task automatic check_known(input string when);
     if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast) ||
@@ -2013,8 +2710,21 @@
     snapshot_generation = 0;
     snapshot_codewords = 0;
     snapshot_frames = 0;
-    foreach (staged_shadow[n])
+    foreach (staged_shadow[n]) begin
       staged_shadow[n] = 32'h0;
+      held_shadow[n] = 32'h0;
+    end
+    mask_held = 1'b0;
+    workload_first = 0;
+    pair_first = 0;
+    pair_count = 1;
+    pair_turn = 0;
+    race_delay = 0;
+    race_commit_done = 1'b0;
+    foreach (either_outcome[n])
+      either_outcome[n] = -1;
+    foreach (expect_other[n])
+      expect_other[n] = -1;
     foreach (slot_match[n]) begin
       slot_match[n] = 1'b0;
       slot_done[n] = 1'b0;
@@ -2049,6 +2759,7 @@
       "counters": test_counters();
       "power_up": test_power_up();
       "xcheck": test_xcheck();
+      "core_reset_reload": test_core_reset_reload();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_outputs();
