// Ingress unit testbench

`timescale 1ns / 1ps

module tb_ingress;

  localparam int CODEWORDS = 120;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         port_close;
  logic         rst = 1'b1;
  logic         enable = 1'b1;
  logic [255:0] staged_mask = '0;
  logic         test_enable = 1'b0;
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         ld_valid;
  logic [5:0]   ld_index;
  logic [23:0]  ld_data;
  logic         ld_done;
  logic [255:0] ld_mask;
  logic         ch_empty = 1'b1;
  logic         frame_error;
  logic         parity_error;
  logic         rst_sync_n;

  int errors = 0;
  bit break_check = 1'b0;

  always #0.5 clk = !clk;

  // Mirror the reset scheme of the top
  pacd_sync #(.WIDTH(1)) u_reset_sync (.clk(clk), .d(rst_n), .q(rst_sync_n));
  assign port_close = !rst_sync_n;
  always_ff @(posedge clk) rst <= port_close;

  pacd_ingress dut (.*);

  // Stimulus beats
  typedef struct {
    logic [31:0] data;
    logic        last;
  } beat_t;

  beat_t beats[$];

  // Reference state
  typedef struct {
    logic [255:0][5:0] llr;
    logic [255:0]      mask;
  } codeword_t;

  codeword_t expected[$];
  codeword_t building;
  int port_index = 0;
  int frame_errors_expected = 0;
  int frame_errors_seen = 0;
  int parity_expected = 0;
  int parity_seen = 0;
  int delivered = 0;
  bit enable_before = 1'b1;
  bit corrupt = 1'b1;
  int both_full_cycles = 0;
  int enable_stalls = 0;
  int first_beat_commits = 0;

  logic [255:0][5:0] channel_llr;
  logic [63:0]       channel_written;
  int hold_cycles = 0;

  function automatic logic [5:0] saturate(logic [5:0] value);
    if (value == 6'b100000 && !break_check) begin
      return 6'b100001;
    end
    return value;
  endfunction

  function automatic logic [5:0] random_llr();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 3) begin
      return 6'b100000;
    end
    if (pick < 4) begin
      return 6'b011111;
    end
    return 6'($urandom());
  endfunction

  // Queue one codeword, broken at beat stop when stop >= 0
  task automatic queue_codeword(int stop, bit drop_last);
    beat_t beat;
    int count;
    count = (stop >= 0) ? stop + 1 : 64;
    for (int b = 0; b < count; b++) begin
      beat.data = {8'($urandom()), random_llr(), random_llr(), random_llr(), random_llr()};
      beat.last = (stop >= 0) ? (b == stop) : (b == 63 && !drop_last);
      beats.push_back(beat);
    end
  endtask

  // Drive the stream with gaps, holding a beat until it is taken
  bit taken = 1'b0;

  always @(negedge clk) begin
    if (!s_axis_tvalid || taken) begin
      if (beats.size() != 0 && $urandom_range(0, 3) != 0) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beats[0].data;
        s_axis_tlast = beats[0].last;
      end
      else begin
        s_axis_tvalid = 1'b0;
      end
    end
    taken = 1'b0;
  end

  // Model the port and commit masks, often on a first beat
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      taken = 1'b1;
      void'(beats.pop_front());
      if (port_index == 0) begin
        building.mask = staged_mask;
        if (!enable_before) begin
          $error("first beat accepted while ENABLE was low");
          errors++;
        end
        if ($urandom_range(0, 1) == 0) begin
          first_beat_commits++;
          staged_mask <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        end
      end
      for (int n = 0; n < 4; n++) begin
        building.llr[4 * port_index + n] = saturate(s_axis_tdata[6 * n +: 6]);
      end
      if (s_axis_tlast != (port_index == 63)) begin
        frame_errors_expected++;
      end
      else if (port_index == 63) begin
        expected.push_back(building);
      end
      port_index = (s_axis_tlast || port_index == 63) ? 0 : port_index + 1;
    end
    else if ($urandom_range(0, 99) == 0) begin
      staged_mask <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
    enable_before = enable;
  end

  // Check the port rules
  always @(negedge clk) begin
    if (&dut.full) begin
      both_full_cycles++;
    end
    if (s_axis_tvalid && !s_axis_tready && port_index == 0 && !enable) begin
      enable_stalls++;
    end
    if (!rst && (&dut.full) && s_axis_tready) begin
      $error("tready high while both buffers are full");
      errors++;
    end
    if (!rst && ld_valid && !ch_empty) begin
      $error("channel load while the channel is not empty");
      errors++;
    end
  end

  // Corrupt a parity bit while a buffer is read out
  always @(posedge clk) begin
    if (corrupt && !rst && ld_valid && ld_index == 6'd0 && $urandom_range(0, 2) == 0) begin
      int address;
      int lane;
      address = $urandom_range(8, 63);
      lane = $urandom_range(0, 3);
      if (dut.load_buffer) begin
        dut.g_buffer[1].u_sram.u_macro.memory[address][24 + lane] = !dut.g_buffer[1].u_sram.u_macro.memory[address][24 + lane];
      end
      else begin
        dut.g_buffer[0].u_sram.u_macro.memory[address][24 + lane] = !dut.g_buffer[0].u_sram.u_macro.memory[address][24 + lane];
      end
      parity_expected++;
    end
  end

  // Model the channel register
  always @(posedge clk) begin
    if (frame_error && !rst) begin
      frame_errors_seen++;
    end
    if (parity_error && !rst) begin
      parity_seen++;
    end
    if (ld_valid && !rst) begin
      for (int n = 0; n < 4; n++) begin
        channel_llr[4 * ld_index + n] = ld_data[6 * n +: 6];
      end
      channel_written[ld_index] = 1'b1;
    end
    if (ld_done && !rst) begin
      if (expected.size() == 0) begin
        $error("codeword delivered that was never sent");
        errors++;
      end
      else begin
        if (channel_written != '1) begin
          $error("codeword %0d delivered with missing words", delivered);
          errors++;
        end
        if (channel_llr != expected[0].llr) begin
          $error("codeword %0d LLR mismatch", delivered);
          errors++;
        end
        if (ld_mask != expected[0].mask) begin
          $error("codeword %0d mask mismatch", delivered);
          errors++;
        end
        void'(expected.pop_front());
      end
      delivered++;
      if (delivered % 20 == 0) begin
        $display("ingress: %0d codewords delivered", delivered);
      end
      channel_written = '0;
      ch_empty <= 1'b0;
      hold_cycles = $urandom_range(1, 400);
    end
    else if (!ch_empty) begin
      hold_cycles--;
      if (hold_cycles == 0) begin
        ch_empty <= 1'b1;
      end
    end
  end

  // Toggle ENABLE at random times
  bit toggle_enable = 1'b0;
  int enable_hold = 100;

  always @(posedge clk) begin
    if (toggle_enable) begin
      enable_hold--;
      if (enable_hold == 0) begin
        enable <= !enable;
        enable_hold = $urandom_range(20, 300);
      end
    end
  end

  // Reset the reference with the core
  task automatic reset_reference();
    expected.delete();
    port_index = 0;
    channel_written = '0;
    ch_empty = 1'b1;
  endtask

  task automatic wait_drain();
    int timeout = 0;
    while ((beats.size() != 0 || expected.size() != 0) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (10) @(posedge clk);
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      break_check = 1'b1;
      $display("ingress: broken reference selected, this run must fail");
    end
    channel_written = '0;

    // Leave reset
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      if (edge_count == 3 && s_axis_tready) begin
        $error("tready high before the fourth edge after reset");
        errors++;
      end
      if (edge_count == 4 && !s_axis_tready) begin
        $error("tready low at the fourth edge after reset");
        errors++;
      end
    end

    // Send good codewords
    $display("ingress: good codewords");
    for (int c = 0; c < 20; c++) begin
      queue_codeword(-1, 1'b0);
    end
    wait_drain();

    // Send framing errors between good codewords
    $display("ingress: framing errors");
    queue_codeword(0, 1'b0);
    queue_codeword(-1, 1'b0);
    queue_codeword(62, 1'b0);
    queue_codeword(-1, 1'b1);
    queue_codeword(-1, 1'b0);
    for (int c = 0; c < 40; c++) begin
      int kind;
      kind = $urandom_range(0, 5);
      if (kind == 0) begin
        queue_codeword($urandom_range(0, 62), 1'b0);
      end
      else if (kind == 1) begin
        queue_codeword(-1, 1'b1);
      end
      else begin
        queue_codeword(-1, 1'b0);
      end
    end
    wait_drain();

    // Hold ENABLE low across codewords
    $display("ingress: ENABLE gating");
    toggle_enable = 1'b1;
    for (int c = 0; c < 30; c++) begin
      queue_codeword(-1, 1'b0);
    end
    wait_drain();
    toggle_enable = 1'b0;
    enable = 1'b1;

    // Reset in mid-traffic
    $display("ingress: reset in mid-traffic");
    for (int c = 0; c < 6; c++) begin
      queue_codeword(-1, 1'b0);
    end
    corrupt = 1'b0;
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk);
    end
    @(negedge clk);
    if (s_axis_tready) begin
      $error("tready still high three edges after the reset pin fell");
      errors++;
    end
    beats.delete();
    repeat (3) @(posedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    reset_reference();
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    corrupt = 1'b1;
    for (int c = 0; c < 10; c++) begin
      queue_codeword(-1, 1'b0);
    end
    wait_drain();

    // Report
    if (frame_errors_seen != frame_errors_expected) begin
      $error("frame errors %0d, expected %0d", frame_errors_seen, frame_errors_expected);
      errors++;
    end
    if (parity_seen != parity_expected) begin
      $error("parity errors %0d, expected %0d", parity_seen, parity_expected);
      errors++;
    end
    if (expected.size() != 0) begin
      $error("%0d codewords never delivered", expected.size());
      errors++;
    end
    $display("ingress: %0d delivered, %0d frame errors, %0d parity errors", delivered, frame_errors_seen, parity_seen);
    $display("ingress: %0d cycles with both buffers full, %0d first beats held by ENABLE, %0d commits on a first beat", both_full_cycles, enable_stalls, first_beat_commits);
    if (both_full_cycles == 0 || enable_stalls == 0 || first_beat_commits == 0 || parity_seen == 0 || frame_errors_seen < 4) begin
      $error("a case was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("ingress: PASS");
    end
    else begin
      $fatal(1, "ingress: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
