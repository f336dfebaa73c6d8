// Traceback and egress unit testbench

`timescale 1ns / 1ps

module tb_traceback;

  parameter int SURV = 2;
  localparam int CW = (SURV == 2) ? 2 : 1;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         port_close = 1'b0;
  logic         start = 1'b0;
  logic         sel = 1'b0;
  logic [4:0]   best_path = '0;
  logic [255:0] mask = '0;
  logic         ready;
  logic [1:0]   dsel_free;
  logic         dec_re;
  logic         dec_rsel;
  logic [7:0]   dec_raddr;
  logic [63:0]  dec_rdata;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic         codeword_done;
  logic         we = 1'b0;
  logic         wsel = 1'b0;
  logic [7:0]   waddr = '0;
  logic [63:0]  wdata = '0;

  int errors = 0;
  bit break_check = 1'b0;

  always #0.5 clk = !clk;

  pacd_decisions #(.SURV(SURV)) u_decisions (
    .clk         (clk),
    .test_enable (1'b0),
    .rst         (rst),
    .we          (we),
    .sel         (wsel),
    .waddr       (waddr),
    .wdata       (wdata),
    .re          (dec_re),
    .rsel        (dec_rsel),
    .raddr       (dec_raddr),
    .rdata       (dec_rdata)
  );

  pacd_traceback #(.SURV(SURV)) dut (.*);

  // Expected words of each codeword, in order
  typedef logic [32:0] word_t;
  word_t expected[$];
  int codewords_expected = 0;
  int codewords_done = 0;
  int words_seen = 0;
  int ready_probability = 100;
  bit held_valid = 1'b0;
  logic [32:0] held_word;

  // Build one codeword's decisions for a random path and queue its words
  task automatic decode(logic [255:0] codeword_mask, bit codeword_sel, bit first_set = 1'b0);
    logic [255:0] u;
    int state [-1:255];
    int slot [-1:255];
    logic [63:0] word;
    int path;
    int parent;
    int count;
    logic [31:0] packed_word;

    u = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    if (first_set) begin
      u[0] = 1'b1;
    end
    state[-1] = 0;
    slot[-1] = 0;
    for (int i = 0; i < 256; i++) begin
      state[i] = 8 * u[i] + 4 * ((i >= 1) ? u[i - 1] : 0) + 2 * ((i >= 2) ? u[i - 2] : 0) + ((i >= 3) ? u[i - 3] : 0);
      slot[i] = $urandom_range(0, SURV - 1);
    end

    // Wait for the decision SRAM
    while (!dsel_free[codeword_sel]) begin
      @(negedge clk);
    end

    // Write the decision words, one a cycle
    for (int i = 0; i < 256; i++) begin
      word = {$urandom(), $urandom()};
      path = SURV * state[i] + slot[i];
      parent = (state[i - 1] % 2) * SURV + slot[i - 1];
      word[CW * path +: CW] = CW'(parent);
      we = 1'b1;
      wsel = codeword_sel;
      waddr = 8'(i);
      wdata = word;
      @(negedge clk);
    end
    we = 1'b0;

    // Pack the expected words
    count = 0;
    packed_word = '0;
    for (int i = 0; i < 256; i++) begin
      if (codeword_mask[i]) begin
        packed_word[count % 32] = u[i];
        count++;
        if (count % 32 == 0) begin
          expected.push_back({1'b0, packed_word});
          packed_word = '0;
        end
      end
    end
    if (count % 32 != 0 || count == 0) begin
      expected.push_back({1'b0, packed_word});
    end
    expected[expected.size() - 1][32] = 1'b1;
    if (break_check && count > 40) begin
      expected[expected.size() - 1][0] = !expected[expected.size() - 1][0];
    end
    codewords_expected++;

    // Hand the codeword over
    while (!ready) begin
      @(negedge clk);
    end
    start = 1'b1;
    sel = codeword_sel;
    best_path = 5'(SURV * state[255] + slot[255]);
    mask = codeword_mask;
    @(negedge clk);
    start = 1'b0;
    if (dsel_free[codeword_sel]) begin
      $error("decision SRAM %0d free right after the start", codeword_sel);
      errors++;
    end
  endtask

  // Apply back-pressure, in bursts when asked, and check the stream
  bit burst_stalls = 1'b0;
  int stall_left = 0;
  int full_stalls = 0;

  always @(negedge clk) begin
    if (burst_stalls && stall_left == 0 && $urandom_range(0, 99) == 0) begin
      stall_left = $urandom_range(40, 200);
    end
    if (stall_left != 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end
    else begin
      m_axis_tready = $urandom_range(1, 100) <= ready_probability;
    end
    if (m_axis_tvalid && dut.skid_valid && dut.egress_active) begin
      full_stalls++;
    end
  end

  always @(posedge clk) begin
    if (port_close || rst) begin
      held_valid = 1'b0;
    end
    if (held_valid && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != held_word)) begin
      $error("tvalid or data changed before the word was taken");
      errors++;
    end
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_word = {m_axis_tlast, m_axis_tdata};
    if (m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        $error("unexpected egress word %h", m_axis_tdata);
        errors++;
      end
      else begin
        if ({m_axis_tlast, m_axis_tdata} != expected[0]) begin
          $error("egress word %0d is %h last %b, expected %h last %b", words_seen, m_axis_tdata, m_axis_tlast, expected[0][31:0], expected[0][32]);
          errors++;
        end
        void'(expected.pop_front());
      end
      words_seen++;
    end
    if (codeword_done) begin
      codewords_done++;
    end
  end

  // Check that a write never meets a held decision SRAM
  always @(posedge clk) begin
    if (we && !dsel_free[wsel] && dut.walk_active) begin
      $error("decision write into SRAM %0d during its traceback", wsel);
      errors++;
    end
  end

  function automatic logic [255:0] mask_with(int weight);
    logic [255:0] result = '0;
    int placed = 0;
    while (placed < weight) begin
      int position;
      position = $urandom_range(0, 255);
      if (!result[position]) begin
        result[position] = 1'b1;
        placed++;
      end
    end
    return result;
  endfunction

  task automatic wait_drain();
    int timeout = 0;
    while ((expected.size() != 0 || codewords_done != codewords_expected) && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
  endtask

  int weights[] = '{0, 256, 37, 32, 33, 1, 255, 64, 128, 5};
  int selection = 0;

  initial begin
    if ($test$plusargs("break")) begin
      break_check = 1'b1;
      $display("traceback: broken reference selected, this run must fail");
    end
    $display("traceback: SURV %0d", SURV);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (!ready || dsel_free != 2'b11) begin
      $error("not ready after reset");
      errors++;
    end

    // Decode masks of chosen weight with a ready sink
    $display("traceback: K = 0, 256, 37 and others, sink always ready");
    foreach (weights[w]) begin
      decode(mask_with(weights[w]), 1'(selection));
      selection++;
    end
    wait_drain();

    // Leave u(0) set with no information bit, so the only word must still be zero
    $display("traceback: K = 0 with u(0) = 1");
    for (int c = 0; c < 2; c++) begin
      decode('0, 1'(selection), 1'b1);
      selection++;
    end
    wait_drain();

    // Decode under back-pressure
    $display("traceback: back-pressure");
    ready_probability = 30;
    for (int c = 0; c < 12; c++) begin
      decode(mask_with($urandom_range(0, 256)), 1'(selection));
      selection++;
    end
    wait_drain();
    ready_probability = 5;
    for (int c = 0; c < 4; c++) begin
      decode(mask_with(weights[c]), 1'(selection));
      selection++;
    end
    wait_drain();
    ready_probability = 90;
    burst_stalls = 1'b1;
    for (int c = 0; c < 12; c++) begin
      decode(mask_with($urandom_range(150, 256)), 1'(selection));
      selection++;
    end
    wait_drain();
    burst_stalls = 1'b0;

    // Close the port with a word waiting
    $display("traceback: port close");
    ready_probability = 0;
    decode(mask_with(100), 1'(selection));
    while (!m_axis_tvalid) begin
      @(negedge clk);
    end
    port_close = 1'b1;
    @(negedge clk);
    if (m_axis_tvalid) begin
      $error("tvalid stayed high after port_close");
      errors++;
    end
    rst = 1'b1;
    @(negedge clk);
    port_close = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    expected.delete();
    codewords_expected--;
    ready_probability = 100;
    decode(mask_with(37), 1'b0);
    wait_drain();

    // Report
    if (expected.size() != 0 || codewords_done != codewords_expected) begin
      $error("%0d words left, %0d of %0d codewords done", expected.size(), codewords_done, codewords_expected);
      errors++;
    end
    $display("traceback: %0d codewords, %0d words, %0d cycles with the egress held by a full output", codewords_done, words_seen, full_stalls);
    if (full_stalls == 0) begin
      $error("the output buffer never filled");
      errors++;
    end
    if (errors == 0) begin
      $display("traceback: PASS");
    end
    else begin
      $fatal(1, "traceback: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
