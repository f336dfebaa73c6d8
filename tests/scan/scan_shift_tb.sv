// Scan shift bench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 32;
  localparam int MAX_EDGES = 4096;
  localparam int MARGIN = 16;
  localparam int RANDOM_BITS = 256;
  localparam int WARM_UP = 4;
  localparam realtime HALF_PERIOD = 5ns;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // The macro's top module: giau_pacd unless the script names the derivative
`ifndef SCAN_TOP
`define SCAN_TOP giau_pacd
`endif
  `SCAN_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks at the shift period
  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) fab_clk = ~fab_clk;

  // Each table word holds a chain's flop count in bits 15:0, its polarity in bit 16, its domain
  // (1 for fab_clk) in bit 17 and whether the walk reached the chain's own scan_out in bit 18
  logic [31:0]          chain_table [CHAINS];
  logic [MAX_EDGES-1:0] stream      [CHAINS];
  logic [MAX_EDGES-1:0] observed    [CHAINS];

  int unsigned seed;
  int          span;
  int          edges;
  int          passed;
  int          failed;

  initial begin
    string table_path;
    logic [MAX_EDGES-1:0] window;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan shift bench: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int n = 0; n < CHAINS; n++) begin
      chain_table[n] = 'x;
    end
    $readmemh(table_path, chain_table);

    // Size the run from the longest chain
    span = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if ($isunknown(chain_table[n])) begin
        $fatal(1, "scan shift bench: %s has no entry for chain %0d", table_path, n);
      end
      if (chain_table[n][15:0] > span) begin
        span = chain_table[n][15:0];
      end
    end
    span = span + MARGIN;
    edges = 3 * span + RANDOM_BITS;
    if (edges > MAX_EDGES) begin
      $fatal(1, "scan shift bench: %0d edges exceed the bench's %0d", edges, MAX_EDGES);
    end
    $display("scan shift bench: %0d edges a chain at 10 ns, seed %0d", edges, seed);

    // Build each chain's stream of flush zeros, a walking one placed by chain, random bits and closing ones
    void'($urandom(seed));
    for (int n = 0; n < CHAINS; n++) begin
      stream[n] = '0;
      observed[n] = 'x;
      stream[n][span + n] = 1'b1;
      for (int k = 2 * span; k < 2 * span + RANDOM_BITS; k++) begin
        stream[n][k] = 1'($urandom);
      end
      for (int k = 2 * span + RANDOM_BITS; k < edges; k++) begin
        stream[n][k] = 1'b1;
      end
    end

    // Let the clock gates take scan_en before the stream starts
    repeat (WARM_UP) @(negedge core_clk);

    // Shift, one bit a chain each edge, and sample every scan_out half a period later
    for (int k = 0; k < edges; k++) begin
      for (int n = 0; n < CHAINS; n++) begin
        scan_in[n] = stream[n][k];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      for (int n = 0; n < CHAINS; n++) begin
        observed[n][k] = scan_out[n];
      end
      if (k % 256 == 255) begin
        $display("scan shift bench: %0d of %0d edges", k + 1, edges);
      end
    end

    // Judge the samples once the longest chain has flushed
    window = '0;
    for (int k = span; k < edges; k++) begin
      window[k] = 1'b1;
    end
    passed = 0;
    failed = 0;
    for (int n = 0; n < CHAINS; n++) begin
      judge(n, window);
    end
    $display("scan shift bench: done, %0d chains pass, %0d fail", passed, failed);
    if (failed != 0) begin
      $error("scan shift bench: %0d chains fail", failed);
    end
    $finish;
  end

  // Compare one chain against its stream at every delay and polarity, and print its line
  task automatic judge(input int n, input logic [MAX_EDGES-1:0] window);
    int length;
    logic polarity;
    logic whole;
    string domain;
    int unknown;
    int expected_wrong;
    int best_wrong;
    int best_delay;
    logic best_polarity;
    int bits;
    logic [MAX_EDGES-1:0] samples;
    logic [MAX_EDGES-1:0] pattern;
    logic [MAX_EDGES-1:0] difference;
    logic shift_ok;

    length = chain_table[n][15:0];
    polarity = chain_table[n][16];
    domain = chain_table[n][17] ? "fab_clk" : "core_clk";
    whole = chain_table[n][18];
    bits = edges - span;
    samples = observed[n];
    pattern = stream[n];

    unknown = 0;
    for (int k = span; k < edges; k++) begin
      if ($isunknown(samples[k])) begin
        unknown++;
      end
    end

    // A chain of L flops shows the bit taken at edge k after edge k + L - 1
    best_wrong = bits + 1;
    best_delay = 0;
    best_polarity = 1'b0;
    expected_wrong = bits;
    for (int delay = 1; delay <= span; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        int wrong;
        difference = (samples ^ (pattern << (delay - 1)) ^ {MAX_EDGES{1'(flip)}}) & window;
        wrong = $countones(difference);
        if (delay == length && 1'(flip) == polarity) begin
          expected_wrong = wrong + unknown;
        end
        if (wrong < best_wrong) begin
          best_wrong = wrong;
          best_delay = delay;
          best_polarity = 1'(flip);
        end
      end
    end

    shift_ok = unknown == 0 && expected_wrong == 0;
    if (whole && shift_ok) begin
      passed++;
    end
    else begin
      failed++;
    end
    $display("%s  chain %0d %s: walk %s, %0d flops%s; shift %s, %0d of %0d bits differ, %0d unknown, best match after %0d edges%s",
             whole && shift_ok ? "pass" : "FAIL", n, domain, whole ? "whole" : "FAULT", length,
             polarity ? " inverting" : "", shift_ok ? "pass" : "FAIL", expected_wrong, bits, unknown,
             best_delay, best_polarity == polarity ? "" : " with the other polarity");
  endtask

endmodule
