--- a/tb/pacd_tb_harness.sv
+++ b/tb/pacd_tb_harness.sv
@@ -62,8 +62,9 @@
   localparam int SCHEDULE_CYCLES = (SURV == 2) ? 1037 : 771;
   localparam int ALLOWED_CYCLES = 1200;
 
-  // Revision 1, which reloads the held mask after a core reset
-  localparam logic [15:0] REVISION = 16'd1;
+  // Revision 2, which reloads the held mask after a core reset and answers every transfer taken in a
+  // fab reset with ERROR
+  localparam logic [15:0] REVISION = 16'd2;
   localparam logic [31:0] CONFIG_VALUE = {REVISION, 8'(SCAN_CHAINS), 6'd0, 2'(SURV)};
   localparam int HELD_FIRST_EDGE = 6;
   localparam int RELOAD_FAB_CYCLES = 3;
@@ -84,6 +85,12 @@
   localparam int BEAT_STALL_LIMIT = 40000;
   localparam int OUTPUT_WAIT_LIMIT = 60000;
 
+  // Transfers across a fab reset
+  localparam int POWER_UP_CYCLES = 8;
+  localparam int TRANSFER_NORMAL = 0;
+  localparam int TRANSFER_IN_RESET = 1;
+  localparam int TRANSFER_ENTERING = 2;
+
   localparam int MODE_EXACT = 0;
   localparam int MODE_RECORD = 1;
   localparam int MODE_EITHER = 2;
@@ -207,9 +214,35 @@
   int race_delay;
   bit race_commit_done;
 
-  // Bus ready, with an override for foreign wait states
+  // Bus ready, with an override for foreign wait states, or taken from other slaves
   bit hready_override = 1'b0;
-  assign ahb_hready = hready_override ? 1'b0 : ahb_hreadyout;
+  bit hready_other = 1'b0;
+  bit other_hready = 1'b1;
+  assign ahb_hready = hready_override ? 1'b0 : (hready_other ? other_hready : ahb_hreadyout);
+
+  // Bus monitor
+  bit bus_live = 1'b0;
+  logic [2:0] fab_rst_samples = 3'b000;
+  bit next_address = 1'b0;
+  bit next_write = 1'b0;
+  logic [11:0] next_haddr = 12'h0;
+  logic [2:0] next_size = 3'd0;
+  bit watch_active = 1'b0;
+  int watch_kind = TRANSFER_NORMAL;
+  bit watch_write = 1'b0;
+  logic [11:0] watch_address = 12'h0;
+  logic [2:0] watch_size = 3'd0;
+  int watch_cycles = 0;
+  bit watch_error_first = 1'b0;
+  bit core_reset_error = 1'b0;
+  int watched_transfers [3] = '{0, 0, 0};
+  realtime core_pin_time [16];
+  bit core_pin_level [16];
+  int core_pin_count = 0;
+
+  // Register model of the reset_transfers test
+  logic [31:0] model_mask [8] = '{default: 32'h0};
+  logic [31:0] model_ctrl = 32'h0;
 
   // Report a failure
   function automatic void fail(input string message);
@@ -356,15 +389,169 @@
         if (ahb_hresp !== 1'b0)
           fail("ahb_hresp high with no transfer pending");
       end
-      if (ports_armed && fab_transfer_pending && !fab_rst_n && fab_edges_low >= 3 && ahb_hreadyout !== 1'b0)
+      // The second ERROR cycle may end a transfer in a fab reset while a core reset shows in STATUS,
+      // and the bus monitor below sets core_reset_error for exactly that cycle
+      if (ports_armed && fab_transfer_pending && !fab_rst_n && fab_edges_low >= 3 && ahb_hreadyout !== 1'b0 && !core_reset_error)
         fail("an AHB transfer completes while the fab domain is in reset");
-      if (ports_armed && fab_transfer_pending && fab_rst_n && fab_edges_high <= 1 && ahb_hreadyout !== 1'b0)
+      if (ports_armed && fab_transfer_pending && fab_rst_n && fab_edges_high <= 1 && ahb_hreadyout !== 1'b0 && !core_reset_error)
         fail("an AHB transfer completes before the fab domain left reset");
       if (ahb_hready === 1'b1)
         fab_transfer_pending = ahb_hsel && ahb_htrans[1];
     end
   end
 
+  // Sample fab_rst_n as the fab domain's synchronizer does
+  always @(posedge fab_clk)
+    fab_rst_samples <= {fab_rst_samples[1:0], fab_rst_n};
+
+  // Keep the recent edges of core_rst_n
+  always @(core_rst_n) begin
+    core_pin_time[core_pin_count % 16] = $realtime;
+    core_pin_level[core_pin_count % 16] = core_rst_n;
+    core_pin_count++;
+  end
+
+  // Tell whether core_rst_n was low at some time in a window, or all through it
+  function automatic bit core_low_in(input realtime from, input realtime to, input bit all_through);
+    bit low;
+    bit any_low;
+    bit all_low;
+    int first;
+    low = 1'b1;
+    first = (core_pin_count > 16) ? core_pin_count - 16 : 0;
+    for (int i = first; i < core_pin_count; i++)
+      if (core_pin_time[i % 16] <= from)
+        low = core_pin_level[i % 16] !== 1'b1;
+    any_low = low;
+    all_low = low;
+    for (int i = first; i < core_pin_count; i++)
+      if (core_pin_time[i % 16] > from && core_pin_time[i % 16] <= to) begin
+        low = core_pin_level[i % 16] !== 1'b1;
+        any_low |= low;
+        all_low &= low;
+      end
+    return all_through ? all_low : any_low;
+  endfunction
+
+  function automatic string transfer_name();
+    return $sformatf("%s of %03h, size %0d,", watch_write ? "write" : "read", watch_address, watch_size);
+  endfunction
+
+  // Judge one cycle of the bus against the fab reset rule
+  // Edge n, the last rising edge, counts as in reset when fab_rst_n was low at edge n - 2. The core
+  // reset shows in STATUS at edge n when core_rst_n was low 2 fab and 2 to 3 core periods before it,
+  // and the window below adds one period of each clock on both sides.
+  function automatic void bus_watch_step();
+    bit in_reset;
+    bit last_reset_edge;
+    bit any_low;
+    bit core_possible;
+    bit core_certain;
+    bit hold_allowed;
+    realtime from;
+    realtime to;
+
+    // Open the data phase of an address phase taken at the last edge
+    if (fab_rst_samples[0] === 1'b1)
+      bus_live = 1'b1;
+    if (next_address) begin
+      if (watch_active)
+        fail($sformatf("an address phase is taken while the %s is still in its data phase", transfer_name()));
+      watch_active = 1'b1;
+      watch_cycles = 0;
+      watch_error_first = 1'b0;
+      watch_write = next_write;
+      watch_address = next_haddr;
+      watch_size = next_size;
+      if (fab_rst_samples[2] !== 1'b1)
+        watch_kind = TRANSFER_IN_RESET;
+      else if (fab_rst_samples[1] !== 1'b1 || fab_rst_samples[0] !== 1'b1)
+        watch_kind = TRANSFER_ENTERING;
+      else
+        watch_kind = TRANSFER_NORMAL;
+      watched_transfers[watch_kind]++;
+    end
+
+    in_reset = fab_rst_samples[2] !== 1'b1;
+    last_reset_edge = in_reset && fab_rst_samples[1] === 1'b1;
+    any_low = in_reset || fab_rst_samples[1] !== 1'b1 || fab_rst_samples[0] !== 1'b1;
+    from = fab_rise_time - 3.0 * fab_period - 4.0 * core_period;
+    to = fab_rise_time - fab_period - core_period;
+    core_possible = core_low_in(from, to, 1'b0);
+    core_certain = core_low_in(from, to, 1'b1);
+    core_reset_error = 1'b0;
+
+    // Check the response, or its absence
+    if (!watch_active) begin
+      if (bus_live && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
+        fail($sformatf("response with no transfer in its data phase: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
+    end else begin
+      watch_cycles++;
+      hold_allowed = (watch_kind == TRANSFER_IN_RESET ? in_reset : any_low) && !core_certain;
+      case ({ahb_hreadyout, ahb_hresp})
+        2'b10: begin
+          if (watch_error_first)
+            fail($sformatf("%s ERROR response ends after its first cycle", transfer_name()));
+          else if (watch_kind == TRANSFER_IN_RESET)
+            fail($sformatf("%s taken in fab reset, completes OKAY after %0d wait states", transfer_name(), watch_cycles - 1));
+          else if (watch_kind == TRANSFER_ENTERING && watch_cycles > 1)
+            fail($sformatf("%s taken as the fab reset starts, completes OKAY after %0d wait states", transfer_name(), watch_cycles - 1));
+          else if (watch_kind == TRANSFER_NORMAL && watch_size != 3'd2)
+            fail($sformatf("%s completes OKAY", transfer_name()));
+          else if (watch_kind == TRANSFER_NORMAL && watch_cycles != 1)
+            fail($sformatf("%s completes after %0d wait states out of fab reset", transfer_name(), watch_cycles - 1));
+          watch_active = 1'b0;
+        end
+        2'b00: begin
+          if (watch_error_first)
+            fail($sformatf("%s first ERROR cycle not followed by its second", transfer_name()));
+          else if (watch_kind == TRANSFER_NORMAL)
+            fail($sformatf("%s waits out of fab reset", transfer_name()));
+          else if (watch_cycles > 1 && !hold_allowed)
+            fail($sformatf("%s still held at wait state %0d, after the fab domain left reset or with a core reset shown", transfer_name(), watch_cycles));
+        end
+        2'b01: begin
+          if (watch_error_first)
+            fail($sformatf("%s repeats its first ERROR cycle", transfer_name()));
+          else if (watch_kind == TRANSFER_NORMAL && (watch_size == 3'd2 || watch_cycles != 1))
+            fail($sformatf("%s answered ERROR out of fab reset", transfer_name()));
+          else if (watch_kind == TRANSFER_IN_RESET && watch_cycles == 1 && !last_reset_edge)
+            fail($sformatf("%s taken in fab reset, answered ERROR with no wait cycle before it", transfer_name()));
+          else if (watch_kind != TRANSFER_NORMAL && watch_cycles > 1 && in_reset && !last_reset_edge && !core_possible)
+            fail($sformatf("%s answered ERROR in fab reset with no core reset shown", transfer_name()));
+          watch_error_first = 1'b1;
+          core_reset_error = watch_kind != TRANSFER_NORMAL && any_low && core_possible;
+        end
+        2'b11: begin
+          if (!watch_error_first)
+            fail($sformatf("%s second ERROR cycle without its first", transfer_name()));
+          if (watch_kind != TRANSFER_NORMAL && !watch_write && ahb_hrdata !== 32'h0)
+            fail($sformatf("%s taken in fab reset, returns %08h", transfer_name(), ahb_hrdata));
+          watch_active = 1'b0;
+        end
+        default: begin
+          fail($sformatf("%s sees hreadyout %b hresp %b", transfer_name(), ahb_hreadyout, ahb_hresp));
+          watch_active = 1'b0;
+        end
+      endcase
+    end
+
+    // Note the address phase for the next edge
+    next_address = ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
+    next_write = ahb_hwrite === 1'b1;
+    next_haddr = ahb_haddr;
+    next_size = ahb_hsize;
+  endfunction
+
+  // Watch the bus in every test, after the check above in the same cycle
+  initial begin
+    forever begin
+      @(negedge fab_clk);
+      #(0.002);
+      bus_watch_step();
+    end
+  end
+
   // Stop a hung run
   initial begin
     real limit_ns;
@@ -2351,8 +2538,8 @@
   endtask
 
   // Reset the fab domain, then access the slave in its first cycle after the reset
-  // While the core is in reset too, a transfer in the first cycles after fab_rst_n rises falls while
-  // both domains are in reset and is dropped as at power-up, so the access then waits two cycles.
+  // While the core is in reset too, the access comes two to four cycles after fab_rst_n rises, and
+  // test reset_transfers covers the first two cycles in that case.
   task automatic fab_reset_first_access(input int it, input bit core_in_reset);
     int delay;
     logic [31:0] data;
@@ -2680,6 +2867,400 @@
     join
   endtask
 
+  // Transfers across a fab reset
+
+  // Clear the register model as a fab reset does
+  function automatic void model_reset();
+    foreach (model_mask[n])
+      model_mask[n] = 32'h0;
+    model_ctrl = 32'h0;
+  endfunction
+
+  // Take a word write that completed OKAY into the model
+  function automatic void model_take(input logic [11:0] address, input logic [31:0] data);
+    if (address[11:2] == ADDR_CTRL[11:2])
+      model_ctrl = data & CTRL_ENABLE;
+    else if (address[11:5] == ADDR_MASK[11:5])
+      model_mask[address[4:2]] = data;
+  endfunction
+
+  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
+    reg_write(address, data);
+    model_take(address, data);
+  endtask
+
+  task automatic model_check(input string when);
+    reg_check(ADDR_CTRL, model_ctrl, $sformatf("CTRL %s", when));
+    for (int n = 0; n < 8; n++)
+      reg_check(ADDR_MASK + 12'(4 * n), model_mask[n], $sformatf("MASK%0d %s", n, when));
+  endtask
+
+  function automatic string response_text();
+    return $sformatf("%s after %0d wait states", choose(sequence_error[0], "ERROR", "OKAY"), sequence_waits[0]);
+  endfunction
+
+  // Raise fab_rst_n anywhere in the next fab_clk cycle, and core_rst_n with it when asked
+  task automatic fab_release(input bit with_core);
+    @(posedge fab_clk);
+    #(fab_period * random_phase(0.05, 0.95));
+    fab_rst_n = 1'b1;
+    if (with_core) begin
+      core_rst_n = 1'b1;
+      core_reset_rise_time = $realtime;
+    end
+    $display("fab_rst_n rises at %0.3f ns, %0.2f of a fab_clk period after the edge%s", $realtime,
+             ($realtime - fab_rise_time) / fab_period, choose(with_core, ", with core_rst_n", ""));
+  endtask
+
+  // Release the fab domain and take a word write of MASK0 at the chosen edge after fab_rst_n rises
+  task automatic write_after_release(input int edge_number, input bit with_core, input logic [31:0] data);
+    fork
+      fab_release(with_core);
+      begin
+        @(posedge fab_clk);
+        repeat (edge_number - 1)
+          @(posedge fab_clk);
+        @(negedge fab_clk);
+        ahb_single(1'b1, ADDR_MASK, 3'd2, data);
+      end
+    join
+  endtask
+
+  // Check that the ERROR for a write in a fab reset came and left no trace
+  task automatic expect_reset_error(input string name, input int edge_number);
+    if (edge_number <= 2 && !sequence_error[0])
+      fail($sformatf("%s: write at edge %0d after fab_rst_n rises is answered OKAY", name, edge_number));
+    if (edge_number > 2 && (sequence_error[0] || sequence_waits[0] != 0))
+      fail($sformatf("%s: write at edge %0d after fab_rst_n rises is answered %s, expected OKAY at once", name, edge_number, response_text()));
+  endtask
+
+  // Drive the bus of a power-up reset, which never addresses the slave
+  task automatic power_up_bus(input bit bridge);
+    if (bridge) begin
+      ahb_hsel = random_percent(50);
+      ahb_htrans = random_percent(50) ? HTRANS_IDLE : HTRANS_BUSY;
+    end else begin
+      ahb_hsel = 1'b0;
+      ahb_htrans = 2'(random32());
+      other_hready = random_percent(70);
+    end
+    ahb_haddr = 12'(random32());
+    ahb_hwrite = random32() % 2 == 1;
+    ahb_hsize = 3'(random32());
+    ahb_hwdata = random32();
+  endtask
+
+  // Power-up from whatever the flops hold, with both resets low for the shortest time allowed
+  task automatic reset_power_up();
+    bit bridge;
+    int order;
+    int edge_number;
+    string bridge_mode;
+    bridge = random_percent(50);
+    if ($value$plusargs("hready=%s", bridge_mode))
+      bridge = bridge_mode == "bridge";
+    order = random_range(0, 2);
+    edge_number = random_range(1, 2);
+    hready_other = !bridge;
+    $display("power-up: both resets low for %0d fab_clk edges, ahb_hready %s, %s", POWER_UP_CYCLES,
+             choose(bridge, "from ahb_hreadyout", "from other slaves"),
+             order == 0 ? "both released together" : choose(order == 1, "core released first", "fab released first"));
+
+    // Keep the bus busy elsewhere until the last edge of the reset
+    repeat (POWER_UP_CYCLES - 2) begin
+      @(negedge fab_clk);
+      power_up_bus(bridge);
+    end
+    @(negedge fab_clk);
+    ahb_drive_idle();
+    ahb_hsel = 1'b0;
+    hready_other = 1'b0;
+
+    // Release both domains, and write in the first cycles after fab_rst_n rises
+    if (order == 1) begin
+      @(posedge fab_clk);
+      core_pin(1'b1, 0.05, 0.9);
+      $display("core_rst_n rises at %0.3f ns", $realtime);
+      fab_wait(random_range(1, 6));
+    end
+    ports_armed = 1'b1;
+    write_after_release(edge_number, order == 0, 32'h600D_0001);
+    $display("power-up: write at edge %0d after fab_rst_n rises answered %s", edge_number, response_text());
+    expect_reset_error("power-up", edge_number);
+    if (order == 2) begin
+      fab_wait(random_range(1, 6));
+      core_pin(1'b1, 0.05, 0.9);
+      $display("core_rst_n rises at %0.3f ns", $realtime);
+    end
+    model_reset();
+    wait_status_clear(CORE_RESET | COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY, "STATUS after power-up");
+    reg_check(ADDR_ID, ID_VALUE, "ID after power-up");
+    reg_check(ADDR_CODEWORDS, 32'h0, "CODEWORDS after power-up");
+    reg_check(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after power-up");
+    reg_check(ADDR_PARITY_ERRORS, 32'h0, "PARITY_ERRORS after power-up");
+    model_check("after power-up");
+  endtask
+
+  // Write at edge 1, 2 or 3 after fab_rst_n rises (case A)
+  // Mode 0 keeps the core in reset, mode 1 releases it with the fab domain, and mode 2 resets the
+  // fab domain alone.
+  task automatic reset_case_a(input int mode, input int edge_number);
+    string name;
+    name = $sformatf("case A, %s, edge %0d", mode == 0 ? "core held in reset" : choose(mode == 1, "core released with fab", "core running"), edge_number);
+    model_write(ADDR_MASK, random32());
+
+    // Assert the resets
+    if (mode == 2) begin
+      fab_pin(1'b0, 0.05, 0.95);
+    end else begin
+      fork
+        core_pin(1'b0, 0.05, 0.9);
+        fab_pin(1'b0, 0.05, 0.95);
+      join
+    end
+    model_reset();
+    fab_wait(random_range(4, 12));
+
+    // Write at the chosen edge
+    write_after_release(edge_number, mode == 1, 32'h600D_0002);
+    $display("%s: write answered %s", name, response_text());
+    expect_reset_error(name, edge_number);
+    if (!sequence_error[0])
+      model_take(ADDR_MASK, 32'h600D_0002);
+    if (mode == 0 && sequence_error[0] && sequence_waits[0] != 2)
+      fail($sformatf("%s: write in a core reset answered %s, expected one wait cycle before the two-cycle ERROR", name, response_text()));
+    if (sequence_error[0] && (sequence_waits[0] < 1 || sequence_waits[0] > 3))
+      fail($sformatf("%s: write answered %s, expected one to three", name, response_text()));
+
+    // Read MASK0 back, in the core reset and after it
+    if (mode == 0) begin
+      reg_check(ADDR_MASK, model_mask[0], $sformatf("MASK0 in the core reset, %s", name));
+      fab_wait(random_range(1, 8));
+      core_pin(1'b1, 0.05, 0.9);
+    end
+    wait_status_clear(CORE_RESET | COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY, $sformatf("STATUS, %s", name));
+    model_check($sformatf("after %s", name));
+  endtask
+
+  // Hold a write in a fab reset over a core reset, and end the two resets in either order (case B)
+  task automatic reset_case_b(input bit fab_first);
+    string name;
+    int low_cycles;
+    int rise_lead;
+    name = $sformatf("case B, fab_rst_n rises %s core_rst_n", choose(fab_first, "before", "after"));
+    model_write(ADDR_MASK, random32());
+    fab_pin(1'b0, 0.05, 0.95);
+    model_reset();
+    low_cycles = random_range(20, 40);
+    rise_lead = random_range(12, low_cycles - 2);
+    fork
+      begin
+        fab_wait(5);
+        ahb_single(1'b1, ADDR_MASK, 3'd2, 32'h0F0F_0F0F);
+      end
+      begin
+        fab_wait(5);
+        @(posedge fab_clk);
+        repeat (3)
+          @(posedge fab_clk);
+        core_pin(1'b0, 0.05, 0.9);
+        $display("%s: core_rst_n falls at %0.3f ns for %0d core_clk cycles", name, $realtime, low_cycles);
+        if (fab_first) begin
+          repeat (rise_lead)
+            @(posedge core_clk);
+          fab_pin(1'b1, 0.05, 0.95);
+          repeat (low_cycles - rise_lead)
+            @(posedge core_clk);
+          core_pin(1'b1, 0.05, 0.9);
+        end else begin
+          repeat (low_cycles)
+            @(posedge core_clk);
+          core_pin(1'b1, 0.05, 0.9);
+          fab_wait(random_range(1, 10));
+          fab_pin(1'b1, 0.05, 0.95);
+        end
+      end
+    join
+    $display("%s: held write answered %s, fab_rst_n %s at its end", name, response_text(), choose(sequence_in_reset[0], "low", "high"));
+    if (!sequence_error[0])
+      fail($sformatf("%s: write held over a fab reset and a core reset is answered OKAY", name));
+    fab_wait(3);
+    wait_status_clear(CORE_RESET | COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY, $sformatf("STATUS, %s", name));
+    model_check($sformatf("after %s", name));
+  endtask
+
+  // Address the slave while both domains are in reset (case C)
+  task automatic reset_case_c(input int order);
+    string name;
+    int slot;
+    int errors_seen;
+    logic [31:0] status;
+    name = $sformatf("case C, %s", order == 0 ? "both resets together" : choose(order == 1, "core reset first", "fab reset first"));
+    model_write(ADDR_MASK + 12'h8, random32());
+    model_write(ADDR_CTRL, CTRL_ENABLE);
+
+    // Assert both resets
+    case (order)
+      0: fork
+        core_pin(1'b0, 0.05, 0.9);
+        fab_pin(1'b0, 0.05, 0.95);
+      join
+      1: begin
+        core_pin(1'b0, 0.05, 0.9);
+        fab_wait(random_range(1, 6));
+        fab_pin(1'b0, 0.05, 0.95);
+      end
+      default: begin
+        fab_pin(1'b0, 0.05, 0.95);
+        fab_wait(random_range(1, 6));
+        core_pin(1'b0, 0.05, 0.9);
+      end
+    endcase
+    model_reset();
+    fab_wait(random_range(6, 10));
+
+    // Write CTRL and MASKn and read back, all in the resets
+    sequence_count = 9;
+    for (int i = 0; i < 9; i++) begin
+      sequence_write[i] = 1'b0;
+      sequence_size[i] = 3'd2;
+      sequence_wdata[i] = random32();
+    end
+    slot = random_range(0, 7);
+    sequence_write[0] = 1'b1;
+    sequence_address[0] = ADDR_CTRL;
+    sequence_wdata[0] = CTRL_ENABLE | CTRL_COMMIT | CTRL_CLEAR | CTRL_SNAP;
+    sequence_write[1] = 1'b1;
+    sequence_address[1] = ADDR_MASK + 12'(4 * slot);
+    sequence_address[2] = ADDR_MASK + 12'(4 * slot);
+    sequence_address[3] = ADDR_CTRL;
+    sequence_write[4] = 1'b1;
+    sequence_address[4] = ADDR_MASK + 12'(4 * ((slot + 1) % 8));
+    sequence_address[5] = ADDR_ID;
+    sequence_address[6] = ADDR_STATUS;
+    sequence_address[7] = ADDR_CONFIG;
+    sequence_write[8] = 1'b1;
+    sequence_address[8] = ADDR_MASK;
+    sequence_size[8] = 3'd1;
+    ahb_run_sequence();
+    for (int i = 0; i < 9; i++) begin
+      if (!sequence_error[i] || sequence_waits[i] != 2)
+        fail($sformatf("%s: %s of %03h answered %s after %0d wait states, expected one wait cycle before the two-cycle ERROR",
+                       name, choose(sequence_write[i], "write", "read"), sequence_address[i],
+                       choose(sequence_error[i], "ERROR", "OKAY"), sequence_waits[i]));
+      if (!sequence_write[i] && sequence_rdata[i] !== 32'h0)
+        fail($sformatf("%s: read of %03h returns %08h", name, sequence_address[i], sequence_rdata[i]));
+    end
+    errors_seen = 0;
+    for (int i = 0; i < 9; i++)
+      errors_seen += sequence_error[i];
+    $display("%s: %0d of 9 transfers answered ERROR", name, errors_seen);
+    if (fab_rst_n || core_rst_n)
+      fail($sformatf("%s: a reset ended before the last transfer", name));
+
+    // Release both domains and find no trace of the transfers
+    case (random_range(0, 2))
+      0: fork
+        core_pin(1'b1, 0.05, 0.9);
+        fab_pin(1'b1, 0.05, 0.95);
+      join
+      1: begin
+        fab_pin(1'b1, 0.05, 0.95);
+        fab_wait(random_range(1, 8));
+        core_pin(1'b1, 0.05, 0.9);
+      end
+      default: begin
+        core_pin(1'b1, 0.05, 0.9);
+        fab_wait(random_range(1, 8));
+        fab_pin(1'b1, 0.05, 0.95);
+      end
+    endcase
+    fab_wait(3);
+    reg_read(ADDR_STATUS, status);
+    if ((status & (COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY)) != 0)
+      fail($sformatf("%s: STATUS %08h after the resets shows a request written in them", name, status));
+    wait_status_clear(CORE_RESET | COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY, $sformatf("STATUS, %s", name));
+    model_check($sformatf("after %s", name));
+    reg_check(ADDR_CODEWORDS, 32'h0, $sformatf("CODEWORDS after %s", name));
+
+    // Refuse a first beat, since ENABLE was written only in the resets
+    core_align();
+    s_axis_tdata = random32();
+    s_axis_tlast = 1'b0;
+    s_axis_tvalid = 1'b1;
+    repeat (40) begin
+      @(negedge core_clk);
+      if (s_axis_tready)
+        fail($sformatf("%s: s_axis_tready high for a first beat after ENABLE was written in reset", name));
+    end
+    s_axis_tvalid = 1'b0;
+  endtask
+
+  // Write at edge 1, 2 or 3 after fab_rst_n falls, with the core running (case D)
+  // The two-flop synchronizer puts the third edge in reset, and the first two may be answered either way.
+  task automatic reset_case_d(input int edge_number);
+    string name;
+    name = $sformatf("case D, edge %0d after fab_rst_n falls", edge_number);
+    model_write(ADDR_MASK + 12'h4, random32());
+    fork
+      begin
+        fab_pin(1'b0, 0.05, 0.95);
+        fab_wait(random_range(edge_number + 3, 10));
+        fab_pin(1'b1, 0.05, 0.95);
+      end
+      begin
+        @(posedge fab_clk);
+        repeat (edge_number - 1)
+          @(posedge fab_clk);
+        @(negedge fab_clk);
+        ahb_single(1'b1, ADDR_MASK + 12'h4, 3'd2, 32'h600D_0003);
+      end
+    join
+    model_reset();
+    $display("%s: write answered %s", name, response_text());
+    if (edge_number >= 3 && !sequence_error[0])
+      fail($sformatf("%s: write answered OKAY", name));
+    fab_wait(3);
+    model_check($sformatf("after %s", name));
+  endtask
+
+  task automatic test_reset_transfers();
+    int cases [9];
+    int pick;
+    int swap;
+    bit fab_first;
+    int first_order;
+    reset_power_up();
+    check_config();
+
+    // Case A in a random order
+    for (int i = 0; i < 9; i++)
+      cases[i] = i;
+    for (int i = 8; i > 0; i--) begin
+      pick = random_range(0, i);
+      swap = cases[i];
+      cases[i] = cases[pick];
+      cases[pick] = swap;
+    end
+    foreach (cases[i])
+      reset_case_a(cases[i] / 3, cases[i] % 3 + 1);
+
+    // Case B, both orders of the releases
+    fab_first = random_percent(50);
+    reset_case_b(fab_first);
+    reset_case_b(!fab_first);
+
+    // Case C, each order of the resets
+    first_order = random_range(0, 2);
+    for (int i = 0; i < 3; i++)
+      reset_case_c((first_order + i) % 3);
+
+    // Case D
+    for (int edge_number = 1; edge_number <= 3; edge_number++)
+      reset_case_d(edge_number);
+    check_config();
+  endtask
+
   // Run the chosen test
   initial begin
     seed = 1;
@@ -2760,6 +3341,20 @@
       "power_up": test_power_up();
       "xcheck": test_xcheck();
       "core_reset_reload": test_core_reset_reload();
+      "reset_transfers": test_reset_transfers();
+      "reset_transfers_reload": begin
+        test_reset_transfers();
+        wait_outputs();
+
+        // Reset both domains again, since the reload cases start from a power-up of their own and sign-off
+        // allows twelve bench runs
+        fork
+          core_pin(1'b0, 0.05, 0.9);
+          fab_pin(1'b0, 0.05, 0.45);
+        join
+        fab_wait(POWER_UP_CYCLES + 4);
+        test_core_reset_reload();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_outputs();
@@ -2769,6 +3364,8 @@
     core_wait(2);
     errors += monitor_failures;
 
+    $display("AHB transfers watched: %0d out of fab reset, %0d taken in it, %0d as it started",
+             watched_transfers[TRANSFER_NORMAL], watched_transfers[TRANSFER_IN_RESET], watched_transfers[TRANSFER_ENTERING]);
     $display("%0d codewords checked, %0d beats sent, %0d frame errors, %0d core cycles", done_count, beats_accepted, frame_error_count, core_cycle);
     if (errors == 0)
       $display("BENCH PASS");
