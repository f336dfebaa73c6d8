// Top-level ports and resets testbench

`timescale 1ns / 1ps

module tb_top_ports;

  parameter int SURV = 2;
  localparam int SCAN_CHAINS = 32;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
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
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  bit break_check = 1'b0;

  always #0.4545 core_clk = !core_clk;
  always #1.25 fab_clk = !fab_clk;

  assign ahb_hready = ahb_hreadyout;

  giau_pacd #(.SURV(SURV), .SCAN_CHAINS(SCAN_CHAINS)) dut (.*);

  `include "ahb_tasks.svh"

  logic [7:0][31:0] mask_image;
  logic [31:0] value;
  logic response;
  int waits;
  int accepted = 0;
  int decoder_edges = 0;

  // Count the egress words and compare them when expected
  int egress_words = 0;
  int egress_last = 0;
  int egress_nonzero = 0;
  int egress_mismatch = 0;
  logic [32:0] expected_words[$];

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (expected_words.size() != 0) begin
        if ({m_axis_tlast, m_axis_tdata} != expected_words[0]) begin
          egress_mismatch++;
        end
        void'(expected_words.pop_front());
      end
      egress_words++;
      if (m_axis_tlast) begin
        egress_last++;
      end
      if (m_axis_tdata != 32'd0) begin
        egress_nonzero++;
      end
    end
  end

  // Count accepted beats and decoder clock edges
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted++;
    end
  end

  always @(posedge dut.decoder_clk) begin
    decoder_edges++;
  end

  // Check the port rules
  always @(negedge core_clk) begin
    if (dut.core_rst && (s_axis_tready || m_axis_tvalid)) begin
      fail("a stream port is open while the core logic is in reset");
    end
    if (scan_out != '0) begin
      fail("scan_out is not low");
    end
  end

  // Send one beat and wait until it is taken
  task automatic send_beat(logic [31:0] data, bit last);
    @(negedge core_clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    @(posedge core_clk);
    while (!s_axis_tready) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  // Encode a random message without noise and queue its words
  task automatic send_codeword(logic [255:0] codeword_mask);
    logic [255:0] u;
    logic [255:0] x;
    logic [31:0] word;
    int count;

    u = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    u = u & codeword_mask;
    for (int i = 0; i < 256; i++) begin
      x[i] = u[i] ^ ((i >= 1) ? u[i - 1] : 1'b0) ^ ((i >= 2) ? u[i - 2] : 1'b0) ^ ((i >= 4) ? u[i - 4] : 1'b0);
    end
    for (int half = 1; half < 256; half = 2 * half) begin
      for (int base = 0; base < 256; base += 2 * half) begin
        for (int j = 0; j < half; j++) begin
          x[base + j] = x[base + j] ^ x[base + j + half];
        end
      end
    end

    count = 0;
    word = '0;
    for (int i = 0; i < 256; i++) begin
      if (codeword_mask[i]) begin
        word[count % 32] = u[i];
        count++;
        if (count % 32 == 0) begin
          expected_words.push_back({1'b0, word});
          word = '0;
        end
      end
    end
    if (count % 32 != 0 || count == 0) begin
      expected_words.push_back({1'b0, word});
    end
    expected_words[expected_words.size() - 1][32] = 1'b1;

    for (int b = 0; b < 64; b++) begin
      logic [23:0] data;
      for (int n = 0; n < 4; n++) begin
        data[6 * n +: 6] = x[4 * b + n] ? 6'b100001 : 6'b011111;
      end
      send_beat({8'd0, data}, b == 63);
    end
  endtask

  // Set decoder registers away from their reset values
  task automatic scramble_decoder();
    dut.u_tree.active_q = 1'b1;
    dut.u_tree.first_q = 1'b0;
    dut.u_tree.valid1_q = 1'b1;
    dut.u_tree.valid2_q = 1'b1;
    dut.u_tree.write_en_q = '1;
    dut.u_tree.leaf_load_q = '1;
    dut.u_tree.call_done_q = 1'b1;
    dut.u_trellis.valid = '1;
    dut.u_trellis.scanning = 1'b1;
    dut.u_trellis.search_done = 1'b1;
    dut.u_trellis.best_valid = 1'b1;
    dut.u_trellis.best_path = '1;
    dut.u_leaf_array.g_path[0].u_leaf.pen0_q = '1;
    dut.u_banks.g_set[0].g_path[1].value_q = 5'd0;
  endtask

  // Check that the core reset brought them back
  task automatic check_decoder_reset();
    string wrong;
    wrong = "";
    if (dut.u_tree.active_q !== 1'b0) wrong = {wrong, " tree active"};
    if (dut.u_tree.first_q !== 1'b1) wrong = {wrong, " tree first"};
    if (dut.u_tree.valid1_q !== 1'b0 || dut.u_tree.valid2_q !== 1'b0) wrong = {wrong, " tree valid"};
    if (dut.u_tree.write_en_q !== '0) wrong = {wrong, " tree write_en"};
    if (dut.u_tree.leaf_load_q !== '0) wrong = {wrong, " tree leaf_load"};
    if (dut.u_tree.call_done_q !== 1'b0) wrong = {wrong, " tree call_done"};
    if (dut.u_trellis.valid !== '0) wrong = {wrong, " trellis valid"};
    if (dut.u_trellis.scanning !== 1'b0 || dut.u_trellis.search_done !== 1'b0) wrong = {wrong, " trellis search"};
    if (dut.u_trellis.best_valid !== 1'b0 || dut.u_trellis.best_path !== '0) wrong = {wrong, " trellis best"};
    if (dut.u_leaf_array.g_path[0].u_leaf.pen0_q !== '0) wrong = {wrong, " leaf pen0"};
    if (dut.u_banks.g_set[0].g_path[1].value_q !== 5'd1) wrong = {wrong, " pointer"};
    if (wrong != "") begin
      fail($sformatf("decoder registers not reset by the core reset:%s", wrong));
    end
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      break_check = 1'b1;
      $display("top_ports: broken reference selected, this run must fail");
    end

    // Power up with both resets
    $display("top_ports: power-up");
    repeat (8) @(negedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp || s_axis_tready || m_axis_tvalid) begin
      fail("ports not in their reset state");
    end
    fab_rst_n = 1'b1;
    repeat (4) @(negedge fab_clk);
    expect_register(ID, 32'h5041_4344);
    expect_register(CONFIG, {16'd0, 8'(SCAN_CHAINS), 6'd0, 2'(SURV)});
    expect_register(STATUS, 32'h8);
    write_register(CTRL, 32'h1);

    // Release the core reset and count the edges to the first beat
    $display("top_ports: core reset release");
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = 32'h0000_0000;
    s_axis_tlast = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge core_clk);
      if (edge_count < 4 && s_axis_tready) begin
        fail($sformatf("beat accepted at edge %0d after the reset", edge_count));
      end
      if (edge_count == 4 && !s_axis_tready) begin
        fail("beat not accepted at the fourth edge after the reset");
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    repeat (8) @(negedge fab_clk);
    expect_register(STATUS, 32'h0);

    // Count framing errors through the ingress and the snapshot
    $display("top_ports: framing errors counted");
    for (int k = 0; k < 4; k++) begin
      send_beat($urandom(), 1'b1);
    end
    for (int b = 0; b < 64; b++) begin
      send_beat($urandom(), 1'b0);
    end
    repeat (10) @(negedge core_clk);
    write_register(CTRL, 32'h9);
    wait_idle();
    expect_register(FRAME_ERRORS, break_check ? 32'd5 : 32'd6);
    expect_register(CODEWORDS, 32'd0);
    expect_register(PARITY_ERRORS, 32'd0);

    // Commit a mask into the core
    $display("top_ports: mask commit");
    for (int n = 0; n < 8; n++) begin
      mask_image[n] = $urandom();
      write_register(MASK0 + 12'(4 * n), mask_image[n]);
    end
    write_register(CTRL, 32'h3);
    wait_idle();
    if (dut.staged_mask != mask_image) begin
      fail("staged mask differs from the registers");
    end

    // Gate the decoder clock while idle, open it for scan
    $display("top_ports: decoder clock gate");
    decoder_edges = 0;
    repeat (50) @(posedge core_clk);
    if (decoder_edges != 0) begin
      fail("decoder clock runs while the sequencer is idle");
    end
    scan_en = 1'b1;
    repeat (50) @(posedge core_clk);
    scan_en = 1'b0;
    if (decoder_edges < 49) begin
      fail("scan_en does not open the decoder clock");
    end

    // Reset the core alone in mid-codeword
    $display("top_ports: core reset alone");
    for (int b = 0; b < 20; b++) begin
      send_beat($urandom(), 1'b0);
    end

    // Set the idle decoder's registers as a scan load might
    // The chains are not stitched in the RTL, so the bench deposits the values. The sequencer stays idle,
    // so only the reset can give the decoder the clock edges that clear them.
    scramble_decoder();
    decoder_edges = 0;
    @(negedge core_clk);
    s_axis_tvalid = 1'b1;
    core_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    if (s_axis_tready) begin
      fail("tready high three edges after core_rst_n fell");
    end
    s_axis_tvalid = 1'b0;
    repeat (8) @(negedge fab_clk);
    expect_register(STATUS, 32'h8);
    expect_register(CTRL, 32'h1);
    if (dut.staged_mask != '0) begin
      fail("staged mask not cleared by the core reset");
    end
    core_rst_n = 1'b1;
    repeat (8) @(negedge fab_clk);
    check_decoder_reset();
    if (decoder_edges == 0) begin
      fail("decoder clock gated through the core reset");
    end
    write_register(CTRL, 32'h9);
    wait_idle();
    expect_register(FRAME_ERRORS, 32'd0);

    // Decode an all-zero codeword end to end
    $display("top_ports: all-zero codeword through the decoder");
    for (int n = 0; n < 8; n++) begin
      mask_image[n] = 32'd0;
    end
    mask_image[1] = 32'hffff_ffff;
    mask_image[6] = 32'h0000_001f;
    for (int n = 0; n < 8; n++) begin
      write_register(MASK0 + 12'(4 * n), mask_image[n]);
    end
    write_register(CTRL, 32'h3);
    wait_idle();
    egress_words = 0;
    egress_last = 0;
    egress_nonzero = 0;
    for (int b = 0; b < 64; b++) begin
      send_beat({8'hff, 6'd31, 6'd31, 6'd31, 6'd31}, b == 63);
    end
    waits = 0;
    while (egress_last == 0 && waits < 5000) begin
      @(negedge core_clk);
      waits++;
    end
    $display("top_ports: output %0d cycles after the last beat", waits);
    if (egress_words != 2 || egress_last != 1 || egress_nonzero != 0) begin
      fail($sformatf("all-zero codeword gave %0d words, %0d with tlast, %0d not zero", egress_words, egress_last, egress_nonzero));
    end
    write_register(CTRL, 32'h9);
    wait_idle();
    expect_register(CODEWORDS, 32'd1);

    // Decode noiseless codewords of random messages back to back
    $display("top_ports: noiseless codewords through the decoder");
    for (int n = 0; n < 8; n++) begin
      mask_image[n] = $urandom();
      write_register(MASK0 + 12'(4 * n), mask_image[n]);
    end
    write_register(CTRL, 32'h3);
    wait_idle();
    expected_words.delete();
    egress_mismatch = 0;
    egress_words = 0;
    for (int c = 0; c < 3; c++) begin
      send_codeword(mask_image);
    end
    waits = 0;
    while (expected_words.size() != 0 && waits < 8000) begin
      @(negedge core_clk);
      waits++;
    end
    if (expected_words.size() != 0 || egress_mismatch != 0) begin
      fail($sformatf("noiseless codewords: %0d words missing, %0d wrong", expected_words.size(), egress_mismatch));
    end

    // Reset the fab domain alone with an address phase pending
    $display("top_ports: fab reset alone");
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (3) @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = CTRL;
    ahb_hwrite = 1'b1;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h1;
    repeat (5) begin
      if (ahb_hreadyout) begin
        fail("data phase not held during the fab reset");
      end
      @(negedge fab_clk);
    end
    fab_rst_n = 1'b1;
    waits = 0;
    while (!(ahb_hreadyout && ahb_hresp) && waits < 20) begin
      waits++;
      @(negedge fab_clk);
    end
    if (waits >= 20) begin
      fail("held data phase never answered with ERROR");
    end
    expect_register(CTRL, 32'h0);
    if (dut.staged_mask != mask_image) begin
      fail("staged mask changed by the fab reset");
    end

    // Report
    if (errors == 0) begin
      $display("top_ports: PASS");
    end
    else begin
      $fatal(1, "top_ports: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
