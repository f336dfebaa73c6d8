// AHB slave and crossings unit testbench

`timescale 1ns / 1ps

module tb_ahb_cdc;

  localparam int SURV = 2;
  localparam int SCAN_CHAINS = 32;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         core_rst_sync_n;
  logic         core_close;
  logic         core_rst;
  logic         fab_rst_sync_n;
  logic         fab_close;
  logic         fab_rst;
  logic         ctrl_enable;
  logic [255:0] mask_words;
  logic         commit_request;
  logic         clear_request;
  logic         snap_request;
  logic         commit_busy;
  logic         clear_busy;
  logic         snap_busy;
  logic         snap_load;
  logic [95:0]  snap_counters;
  logic         core_reset_seen;
  logic         enable;
  logic [255:0] staged_mask;
  logic         codeword_done = 1'b0;
  logic         frame_error = 1'b0;
  logic         parity_error = 1'b0;

  int errors = 0;
  bit break_check = 1'b0;

  always #0.4545 core_clk = !core_clk;
  always #1.25 fab_clk = !fab_clk;

  // Mirror the reset scheme of the top
  pacd_sync #(.WIDTH(1)) u_core_reset_sync (.clk(core_clk), .d(core_rst_n), .q(core_rst_sync_n));
  assign core_close = !core_rst_sync_n;
  always_ff @(posedge core_clk) core_rst <= core_close;

  pacd_sync #(.WIDTH(1)) u_fab_reset_sync (.clk(fab_clk), .d(fab_rst_n), .q(fab_rst_sync_n));
  assign fab_close = !fab_rst_sync_n;
  always_ff @(posedge fab_clk) fab_rst <= fab_close;

  assign ahb_hready = ahb_hreadyout;

  pacd_ahb #(.SURV(SURV), .SCAN_CHAINS(SCAN_CHAINS)) u_ahb (.*);

  pacd_cdc u_cdc (
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .ctrl_enable     (ctrl_enable),
    .mask_words      (mask_words),
    .commit_request  (commit_request),
    .clear_request   (clear_request),
    .snap_request    (snap_request),
    .commit_busy     (commit_busy),
    .clear_busy      (clear_busy),
    .snap_busy       (snap_busy),
    .snap_load       (snap_load),
    .snap_counters   (snap_counters),
    .core_reset_seen (core_reset_seen),
    .clk             (core_clk),
    .rst             (core_rst),
    .enable          (enable),
    .staged_mask     (staged_mask),
    .codeword_done   (codeword_done),
    .frame_error     (frame_error),
    .parity_error    (parity_error)
  );

  `include "ahb_tasks.svh"

  // Count core events
  bit events_on = 1'b0;
  bit events_always = 1'b0;
  int codewords_counted = 0;
  int frame_errors_counted = 0;
  int parity_errors_counted = 0;

  always @(posedge core_clk) begin
    if (codeword_done) begin
      codewords_counted++;
    end
    if (frame_error) begin
      frame_errors_counted++;
    end
    if (parity_error) begin
      parity_errors_counted++;
    end
    codeword_done <= events_on && (events_always || $urandom_range(0, 3) == 0);
    frame_error <= events_on && (events_always || $urandom_range(0, 7) == 0);
    parity_error <= events_on && (events_always || $urandom_range(0, 5) == 0);
  end

  task automatic stop_events();
    events_on = 1'b0;
    repeat (3) @(posedge core_clk);
  endtask

  task automatic clear_counted();
    codewords_counted = 0;
    frame_errors_counted = 0;
    parity_errors_counted = 0;
  endtask

  // Check the clear against an event in the same core cycle
  int clear_collisions = 0;
  bit clear_seen = 1'b0;
  bit event_at_clear = 1'b0;

  always @(posedge core_clk) begin
    if (clear_seen) begin
      if (u_cdc.codewords != 0 || u_cdc.frame_errors != 0 || u_cdc.parity_errors != 0) begin
        fail("a counter is not zero after the clear");
      end
      if (event_at_clear) begin
        clear_collisions++;
      end
    end
    clear_seen = u_cdc.seen[1];
    event_at_clear = codeword_done || frame_error || parity_error;
  end

  // Check the queue and the port rules
  int commits_queued = 0;

  int commits_withdrawn = 0;

  always @(posedge fab_clk) begin
    if (u_cdc.pending[0] && u_cdc.request[0]) begin
      commits_queued++;
    end
    if (fab_rst && u_cdc.request[0]) begin
      commits_withdrawn++;
    end
  end

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  logic [7:0][31:0] mask_image;
  logic [11:0] unlisted[6] = '{12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
  logic [31:0] value;
  logic response;
  int waits;

  task automatic write_masks();
    for (int n = 0; n < 8; n++) begin
      mask_image[n] = random_word();
      write_register(MASK0 + 12'(4 * n), mask_image[n]);
    end
  endtask

  task automatic check_config();
    expect_register(ID, break_check ? 32'h5041_4345 : 32'h5041_4344);
    expect_register(CONFIG, {16'd0, 8'(SCAN_CHAINS), 6'd0, 2'(SURV)});
  endtask

  task automatic check_reset_values();
    check_config();
    expect_register(CTRL, 32'd0);
    expect_register(CODEWORDS, 32'd0);
    expect_register(FRAME_ERRORS, 32'd0);
    expect_register(PARITY_ERRORS, 32'd0);
    for (int n = 0; n < 8; n++) begin
      expect_register(MASK0 + 12'(4 * n), 32'd0);
    end
  endtask

  task automatic snapshot_and_check(int codewords, int frames, int parities);
    write_register(CTRL, 32'h0000_0008 | {31'd0, ctrl_enable});
    wait_idle();
    expect_register(CODEWORDS, 32'(codewords));
    expect_register(FRAME_ERRORS, 32'(frames));
    expect_register(PARITY_ERRORS, 32'(parities));
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      break_check = 1'b1;
      $display("ahb_cdc: broken reference selected, this run must fail");
    end

    // Power up with a pending transfer left in the capture flops
    $display("ahb_cdc: power-up with both resets");
    u_ahb.phase = u_ahb.HOLD;
    repeat (6) @(negedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("hreadyout low or ERROR while both domains are in reset with no transfer");
    end

    // Issue a transfer while both domains are in reset, it must vanish
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = MASK0;
    ahb_hwrite = 1'b1;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'hdead_beef;
    @(negedge fab_clk);
    if (!ahb_hreadyout) begin
      fail("transfer captured while both domains were in reset");
    end
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (6) @(negedge fab_clk);
    check_reset_values();
    expect_register(STATUS, 32'd0);

    // Read and write every register
    $display("ahb_cdc: register map");
    write_register(CTRL, 32'h0000_0001);
    expect_register(CTRL, 32'h0000_0001);
    write_register(CTRL, 32'hffff_fff0);
    expect_register(CTRL, 32'd0);
    write_masks();
    for (int n = 0; n < 8; n++) begin
      expect_register(MASK0 + 12'(4 * n), mask_image[n]);
    end
    foreach (unlisted[k]) begin
      write_register(unlisted[k], 32'hffff_ffff);
      expect_register(unlisted[k], 32'd0);
    end
    write_register(ID, 32'h1234_5678);
    write_register(STATUS, 32'hffff_ffff);
    write_register(CONFIG, 32'h0);
    write_register(CODEWORDS, 32'h5);
    check_config();
    expect_register(CODEWORDS, 32'd0);
    for (int n = 0; n < 8; n++) begin
      expect_register(MASK0 + 12'(4 * n), mask_image[n]);
    end
    expect_register(MASK0 + 12'h2, mask_image[0]);

    // Answer other sizes with ERROR and ignore them
    $display("ahb_cdc: ERROR on hsize");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access(1'b1, MASK0, 32'h0bad_0bad, 3'(size), value, response, waits);
        if (!response || waits != 1) begin
          fail($sformatf("write of size %0d answered with response %b after %0d waits", size, response, waits));
        end
        access(1'b0, CTRL, '0, 3'(size), value, response, waits);
        if (!response || waits != 1) begin
          fail($sformatf("read of size %0d answered with response %b after %0d waits", size, response, waits));
        end
      end
    end
    expect_register(MASK0, mask_image[0]);

    // Read back a write in the next transfer
    $display("ahb_cdc: write followed at once by a read");
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = MASK0 + 12'h0C;
    ahb_hwrite = 1'b1;
    @(negedge fab_clk);
    ahb_hwdata = 32'h0102_0304;
    ahb_hwrite = 1'b0;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (ahb_hrdata != 32'h0102_0304) begin
      fail($sformatf("read after write gives %h", ahb_hrdata));
    end
    mask_image[3] = 32'h0102_0304;

    // Pass ENABLE to the core
    $display("ahb_cdc: ENABLE");
    write_register(CTRL, 32'h1);
    repeat (3) @(negedge fab_clk);
    if (!enable) begin
      fail("ENABLE did not reach the core");
    end
    write_register(CTRL, 32'h0);
    repeat (3) @(negedge fab_clk);
    if (enable) begin
      fail("ENABLE did not fall in the core");
    end

    // Commit the mask
    $display("ahb_cdc: commit");
    write_masks();
    write_register(CTRL, 32'h2);
    expect_register(STATUS, 32'h1);
    wait_idle();
    if (staged_mask != mask_image) begin
      fail("staged mask differs from MASK0 to MASK7");
    end

    // Queue a commit behind a busy one and write a mask while it waits
    $display("ahb_cdc: commit queued behind a busy one");
    write_masks();
    write_register(CTRL, 32'h2);
    write_register(CTRL, 32'h2);
    write_register(CTRL, 32'h2);
    mask_image[5] = random_word();
    write_register(MASK0 + 12'h14, mask_image[5]);
    wait_idle();
    if (staged_mask != mask_image) begin
      fail("queued commit missed a mask write made while it waited");
    end
    if (commits_queued == 0) begin
      fail("no commit was queued");
    end

    // Write a mask during a handshake without a queued commit
    $display("ahb_cdc: mask write during a commit handshake");
    write_masks();
    write_register(CTRL, 32'h2);
    value = random_word();
    write_register(MASK0, value);
    wait_idle();
    if (staged_mask != mask_image) begin
      fail("mask write during the handshake reached the staged mask");
    end
    mask_image[0] = value;

    // Count events and take snapshots
    $display("ahb_cdc: counters, snapshot and clear");
    clear_counted();
    write_register(CTRL, 32'h4);
    wait_idle();
    clear_counted();
    events_on = 1'b1;
    repeat (300) @(posedge core_clk);
    stop_events();
    snapshot_and_check(codewords_counted, frame_errors_counted, parity_errors_counted);
    events_on = 1'b1;
    repeat (100) @(posedge core_clk);
    write_register(CTRL, 32'h4);
    wait_idle();
    stop_events();
    clear_counted();
    write_register(CTRL, 32'h4);
    wait_idle();
    snapshot_and_check(0, 0, 0);

    // Clear while every cycle has events
    $display("ahb_cdc: clear against events in the same cycle");
    events_on = 1'b1;
    for (int k = 0; k < 10; k++) begin
      repeat ($urandom_range(10, 40)) @(posedge core_clk);
      write_register(CTRL, 32'h4);
      wait_idle();
    end
    stop_events();
    if (clear_collisions == 0) begin
      fail("no clear met an event in the same cycle");
    end
    write_register(CTRL, 32'h4);
    wait_idle();
    clear_counted();

    // Take a snapshot and a clear together
    write_register(CTRL, 32'hC);
    wait_idle();

    // Count an event every core cycle until the counters pass bit 19
    $display("ahb_cdc: counters past 2^19");
    events_always = 1'b1;
    events_on = 1'b1;
    repeat ((1 << 19) + $urandom_range(1, 4096)) @(posedge core_clk);
    stop_events();
    events_always = 1'b0;
    if (codewords_counted < (1 << 19)) begin
      fail("fewer than 2^19 events counted");
    end
    snapshot_and_check(codewords_counted, frame_errors_counted, parity_errors_counted);
    write_register(CTRL, 32'h4);
    wait_idle();
    clear_counted();

    // Reset the core alone, with a commit issued during the reset
    $display("ahb_cdc: core reset alone");
    write_register(CTRL, 32'h1);
    events_on = 1'b1;
    repeat (50) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    events_on = 1'b0;
    repeat (8) @(negedge fab_clk);
    expect_register(STATUS, 32'h8);
    write_masks();
    write_register(CTRL, 32'h3);
    repeat (20) @(negedge fab_clk);
    expect_register(STATUS, 32'h9);
    if (staged_mask != '0) begin
      fail("staged mask not zero during the core reset");
    end
    expect_register(CTRL, 32'h1);
    core_rst_n = 1'b1;
    wait_idle();
    if (staged_mask != mask_image) begin
      fail("commit issued during the core reset did not complete after it");
    end
    clear_counted();
    snapshot_and_check(0, 0, 0);

    // Reset the fab domain alone with an address phase pending
    $display("ahb_cdc: fab reset alone with a pending address phase");
    write_masks();
    write_register(CTRL, 32'h2);
    wait_idle();
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (4) @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = MASK0;
    ahb_hwrite = 1'b1;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'hcafe_f00d;
    for (int k = 0; k < 10; k++) begin
      if (ahb_hreadyout) begin
        fail("data phase not held during the fab reset");
      end
      @(negedge fab_clk);
    end
    fab_rst_n = 1'b1;
    waits = 0;
    while (!(ahb_hreadyout && ahb_hresp) && waits < 20) begin
      if (ahb_hreadyout) begin
        fail("held data phase completed without ERROR");
      end
      waits++;
      @(negedge fab_clk);
    end
    if (waits >= 20) begin
      fail("held data phase never completed");
    end

    // Access in the first cycle after the fab reset
    @(negedge fab_clk);
    write_register(MASK0 + 12'h4, 32'h1111_2222);
    expect_register(MASK0 + 12'h4, 32'h1111_2222);
    expect_register(MASK0, 32'd0);
    expect_register(CTRL, 32'd0);
    if (staged_mask != mask_image) begin
      fail("staged mask changed by the fab reset");
    end

    // Reset the fab domain at the earliest edge an access can follow
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (4) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    while (!fab_close) begin
      @(negedge fab_clk);
    end
    while (fab_close) begin
      @(negedge fab_clk);
    end
    access(1'b1, MASK0 + 12'h8, 32'h3333_4444, 3'd2, value, response, waits);
    if (response || waits != 0) begin
      fail("first access after the fab reset was not answered at once");
    end
    expect_register(MASK0 + 12'h8, 32'h3333_4444);

    // Withdraw a commit by a fab reset
    $display("ahb_cdc: fab reset during commits");
    for (int k = 0; k < 20; k++) begin
      logic [255:0] previous_mask;
      wait_idle();
      previous_mask = staged_mask;
      write_masks();
      write_register(CTRL, 32'h2);
      write_register(CTRL, 32'h2);
      repeat ($urandom_range(0, 4)) @(negedge fab_clk);
      fab_rst_n = 1'b0;
      repeat (4) @(negedge fab_clk);
      fab_rst_n = 1'b1;
      repeat (4) @(negedge fab_clk);
      wait_idle();
      if (staged_mask != previous_mask && staged_mask != mask_image) begin
        fail("withdrawn commit left a mixed staged mask");
      end
      if (u_cdc.pending != 3'b000) begin
        fail("queued request survived the fab reset");
      end
    end

    // Report
    if (commits_withdrawn == 0) begin
      fail("no commit handshake was withdrawn");
    end
    if (errors == 0) begin
      $display("ahb_cdc: %0d cycles with a commit queued, %0d clears met an event, %0d commits withdrawn", commits_queued, clear_collisions, commits_withdrawn);
      $display("ahb_cdc: PASS");
    end
    else begin
      $fatal(1, "ahb_cdc: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
