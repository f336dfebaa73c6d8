// Testbench harness

`timescale 1ns/1ps

module pacd_tb_harness #(
  parameter int SURV = 1
) (
  output logic        core_clk,
  output logic        core_rst_n,
  output logic        fab_clk,
  output logic        fab_rst_n,
  output logic [31:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  output logic        s_axis_tlast,
  input  logic [31:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  output logic        m_axis_tready,
  input  logic        m_axis_tlast,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp,
  output logic        scan_en,
  output logic [31:0] scan_in,
  input  logic [31:0] scan_out
);

  // Register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_CONFIG        = 12'h00C;
  localparam logic [11:0] ADDR_CODEWORDS     = 12'h010;
  localparam logic [11:0] ADDR_FRAME_ERRORS  = 12'h014;
  localparam logic [11:0] ADDR_PARITY_ERRORS = 12'h018;
  localparam logic [11:0] ADDR_MASK          = 12'h020;

  localparam logic [31:0] ID_VALUE    = 32'h5041_4344;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_COMMIT = 32'h2;
  localparam logic [31:0] CTRL_CLEAR  = 32'h4;
  localparam logic [31:0] CTRL_SNAP   = 32'h8;

  localparam logic [31:0] COMMIT_BUSY = 32'h1;
  localparam logic [31:0] CLEAR_BUSY  = 32'h2;
  localparam logic [31:0] SNAP_BUSY   = 32'h4;
  localparam logic [31:0] CORE_RESET  = 32'h8;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam int SCAN_CHAINS = $bits(scan_in);
  localparam int SCHEDULE_CYCLES = (SURV == 2) ? 1037 : 771;
  localparam int ALLOWED_CYCLES = 1200;

  // Bounds of the bench
  localparam int MAX_RECORDS = 128;
  localparam int FILE_WORDS = 8192;
  localparam int RING = 256;
  localparam int MAX_EVENTS = 1024;
  localparam int CODEWORD_LAG = 16;

  // A framing error is counted when its beat leaves the skid buffer, which can
  // wait for a whole codeword while both ingress buffers are full.
  localparam int FRAME_LAG = 3000;
  localparam int BEAT_STALL_LIMIT = 40000;
  localparam int OUTPUT_WAIT_LIMIT = 60000;

  localparam int MODE_EXACT = 0;
  localparam int MODE_RECORD = 1;

  string test_name;
  int unsigned seed;
  int errors = 0;
  logic [31:0] random_state;

  // Clock state
  realtime core_rise_time = 0.0;
  realtime core_fall_time = 0.0;
  realtime fab_rise_time = 0.0;
  realtime fab_fall_time = 0.0;
  int unsigned core_cycle = 0;
  int unsigned fab_cycle = 0;
  int core_edges_low = 0;
  int core_edges_high = 0;
  int fab_edges_low = 0;
  int fab_edges_high = 0;
  real core_period;
  real fab_period;

  // Monitor controls
  bit ports_armed = 1'b0;
  bit expect_fourth_edge_beat = 1'b0;
  bit fab_transfer_pending = 1'b0;

  // End of run for monitors bound into the harness
  bit run_ending = 1'b0;
  int monitor_failures;

  // Records read from the case files
  int record_count;
  int record_k [MAX_RECORDS];
  int record_words [MAX_RECORDS];
  logic [31:0] record_mask [MAX_RECORDS][8];
  logic [31:0] record_beat [MAX_RECORDS][64];
  logic [31:0] record_out [MAX_RECORDS][8];
  logic [31:0] file_words [FILE_WORDS];

  // Expected egress codewords
  int expect_head = 0;
  int expect_tail = 0;
  int expect_mode [RING];
  int expect_tag [RING];
  int expect_slot [RING];
  int expect_count [RING];
  logic [31:0] expect_words [RING][8];
  bit slot_match [64];
  bit slot_done [64];
  bit commit_refused [16];

  // Egress collection
  logic [31:0] got_words [9];
  int got_count = 0;
  int done_count = 0;
  int done_cycle [MAX_EVENTS];
  int egress_mode = 0;
  int egress_percent = 100;
  int egress_burst = 1;
  bit egress_level = 1'b0;
  int egress_run = 0;

  // Ingress state
  int ingress_gap_percent;
  int ingress_gap_max;
  bit randomize_high;
  bit substitute_minimum;
  bit stream_abort;
  bit stream_running;
  int frame_position;
  int beats_accepted;
  int frame_error_count;
  int frame_error_cycle [MAX_EVENTS];

  // Plan of frames
  int plan_size;
  int plan_record [64];
  int plan_length [64];
  int plan_last [64];

  // Software view
  logic [31:0] enable_shadow;
  logic [31:0] staged_shadow [8];
  logic [31:0] mask_buffer [8];
  bit ahb_lock;
  bit ahb_quiet_check;
  int sequence_count;
  bit sequence_write [16];
  logic [11:0] sequence_address [16];
  logic [2:0] sequence_size [16];
  logic [31:0] sequence_wdata [16];
  logic [31:0] sequence_rdata [16];
  bit sequence_error [16];
  int sequence_waits [16];
  bit sequence_in_reset [16];

  // Counter bookkeeping
  int clear_generation;
  bit clear_active;
  int clear_begin;
  int clear_end;
  int previous_clear_begin;
  int snapshot_generation;
  logic [31:0] snapshot_codewords;
  logic [31:0] snapshot_frames;

  // Bus ready, with an override for foreign wait states
  bit hready_override = 1'b0;
  assign ahb_hready = hready_override ? 1'b0 : ahb_hreadyout;

  // Report a failure
  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    $error("%s", message);
  endfunction

  // Draw random numbers
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real random_phase(input real low, input real high);
    return low + (high - low) * real'(random_range(0, 1000)) / 1000.0;
  endfunction

  // Generate core_clk
  initial begin
    int period_ps;
    int high_ps;
    core_period = 0.909;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = int'(core_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    core_clk = 1'b0;
    core_rise_time = 0.0;
    core_fall_time = 0.0;
    #(0.2);
    forever begin
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_fall_time = $realtime;
      core_clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // Generate fab_clk
  initial begin
    int period_ps;
    int high_ps;
    int unsigned offset;
    fab_period = 2.5;
    void'($value$plusargs("fab_period_ns=%f", fab_period));
    offset = 0;
    void'($value$plusargs("seed=%d", offset));
    period_ps = int'(fab_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    fab_clk = 1'b0;
    fab_rise_time = 0.0;
    fab_fall_time = 0.0;
    #(0.1 + real'((offset * 137) % 1000) / 1000.0);
    forever begin
      fab_rise_time = $realtime;
      fab_clk = 1'b1;
      #(high_ps / 1000.0);
      fab_fall_time = $realtime;
      fab_clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // Count edges and reset phases
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_edges_low <= core_rst_n ? 0 : core_edges_low + 1;
    core_edges_high <= core_rst_n ? core_edges_high + 1 : 0;
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
    fab_edges_low <= fab_rst_n ? 0 : fab_edges_low + 1;
    fab_edges_high <= fab_rst_n ? fab_edges_high + 1 : 0;
  end

  // Check that ports move only on their own clock edge
  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or m_axis_tdata) begin
    if (ports_armed && $realtime != core_rise_time)
      fail($sformatf("a core_clk port changed between core_clk edges (tready %b tvalid %b)", s_axis_tready, m_axis_tvalid));
  end

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) begin
    if (ports_armed && $realtime != fab_rise_time)
      fail($sformatf("an AHB output changed between fab_clk edges (hreadyout %b hresp %b)", ahb_hreadyout, ahb_hresp));
  end

  // Check the stream ports around a core reset
  // Monitors sample 1 ps after the falling edge, because the bench drives its
  // inputs on the falling edge and outputs move only on the rising edge.
  initial begin
    forever begin
      @(negedge core_clk);
      #(0.001);
      if (ports_armed && !core_rst_n && core_edges_low >= 3) begin
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready high %0d edges into core reset", core_edges_low));
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid high %0d edges into core reset", core_edges_low));
      end
      if (ports_armed && core_rst_n && core_edges_high <= 2) begin
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready high %0d edges after core reset, before the logic left reset", core_edges_high));
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid high %0d edges after core reset", core_edges_high));
      end
      if (expect_fourth_edge_beat && core_rst_n && core_edges_high == 3) begin
        if (!(s_axis_tvalid && s_axis_tready))
          fail("the first beat after core reset is not accepted on the fourth core_clk edge");
      end
    end
  end

  // Check AHB responses with no transfer pending
  initial begin
    fab_transfer_pending = 1'b0;
    forever begin
      @(negedge fab_clk);
      #(0.001);
      if (ports_armed && !fab_transfer_pending) begin
        if (ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout low with no transfer pending");
        if (ahb_hresp !== 1'b0)
          fail("ahb_hresp high with no transfer pending");
      end
      if (ports_armed && fab_transfer_pending && !fab_rst_n && fab_edges_low >= 3 && ahb_hreadyout !== 1'b0)
        fail("an AHB transfer completes while the fab domain is in reset");
      if (ports_armed && fab_transfer_pending && fab_rst_n && fab_edges_high <= 1 && ahb_hreadyout !== 1'b0)
        fail("an AHB transfer completes before the fab domain left reset");
      if (ahb_hready === 1'b1)
        fab_transfer_pending = ahb_hsel && ahb_htrans[1];
    end
  end

  // Stop a hung run
  initial begin
    real limit_ns;
    limit_ns = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL watchdog expired after %0.0f ns in test %s", limit_ns, test_name);
    $error("watchdog expired");
    $finish;
  end

  // Align to the drive points
  task automatic core_align();
    if ($realtime != core_fall_time || core_clk !== 1'b0)
      @(negedge core_clk);
  endtask

  task automatic fab_align();
    if ($realtime != fab_fall_time || fab_clk !== 1'b0)
      @(negedge fab_clk);
  endtask

  task automatic core_wait(input int cycles);
    core_align();
    repeat (cycles)
      @(negedge core_clk);
  endtask

  task automatic fab_wait(input int cycles);
    fab_align();
    repeat (cycles)
      @(negedge fab_clk);
  endtask

  // Read one case file
  function automatic string case_file(input string name);
    if (SURV == 2)
      return {"tests/cases/surv2_", name};
    return {"tests/cases/", name};
  endfunction

  function automatic int load_cases(input string name);
    string path;
    int count;
    int offset;
    int first;
    path = case_file(name);
    foreach (file_words[i])
      file_words[i] = 32'hFFFF_FFFF;
    $readmemh(path, file_words);
    count = int'(file_words[0]);
    if (file_words[0] == 32'hFFFF_FFFF || count < 1 || record_count + count > MAX_RECORDS) begin
      fail($sformatf("%s holds no usable record count", path));
      return record_count;
    end
    first = record_count;
    offset = 1;
    for (int r = 0; r < count; r++) begin
      int k;
      int words;
      int ones;
      k = int'(file_words[offset]);
      words = (k == 0) ? 1 : (k + 31) / 32;
      ones = 0;
      for (int n = 0; n < 8; n++) begin
        record_mask[record_count][n] = file_words[offset + 1 + n];
        ones += $countones(file_words[offset + 1 + n]);
      end
      if (k < 0 || k > 256 || ones != k)
        fail($sformatf("%s record %0d has K %0d against a mask of %0d ones", path, r, k, ones));
      for (int b = 0; b < 64; b++)
        record_beat[record_count][b] = file_words[offset + 9 + b];
      for (int n = 0; n < 8; n++)
        record_out[record_count][n] = (n < words) ? file_words[offset + 73 + n] : 32'h0;
      record_k[record_count] = k;
      record_words[record_count] = words;
      offset += 73 + words;
      record_count++;
    end
    if (offset >= FILE_WORDS || file_words[offset] != 32'hFFFF_FFFF)
      fail($sformatf("%s does not end after its %0d records", path, count));
    $display("loaded %s: %0d codewords", path, count);
    return first;
  endfunction

  function automatic bit same_mask(input int a, input int b);
    for (int n = 0; n < 8; n++)
      if (record_mask[a][n] != record_mask[b][n])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit mask_is_staged(input int rec);
    for (int n = 0; n < 8; n++)
      if (record_mask[rec][n] != staged_shadow[n])
        return 1'b0;
    return 1'b1;
  endfunction

  // Queue expected outputs
  function automatic void expect_record(input int rec, input int mode, input int slot);
    int index;
    index = expect_tail % RING;
    expect_mode[index] = mode;
    expect_tag[index] = rec;
    expect_slot[index] = slot;
    expect_count[index] = record_words[rec];
    for (int n = 0; n < 8; n++)
      expect_words[index][n] = record_out[rec][n];
    expect_tail++;
  endfunction

  function automatic void expect_zero_word();
    int index;
    index = expect_tail % RING;
    expect_mode[index] = MODE_EXACT;
    expect_tag[index] = -1;
    expect_slot[index] = 0;
    expect_count[index] = 1;
    for (int n = 0; n < 8; n++)
      expect_words[index][n] = 32'h0;
    expect_tail++;
  endfunction

  function automatic int expect_pending();
    return expect_tail - expect_head;
  endfunction

  // Compare one finished codeword
  function automatic void finish_codeword();
    int index;
    bit match;
    index = expect_head % RING;
    match = (got_count == expect_count[index]);
    for (int n = 0; n < got_count && n < 8; n++)
      if (n < expect_count[index] && got_words[n] != expect_words[index][n])
        match = 1'b0;
    if (expect_mode[index] == MODE_RECORD) begin
      slot_match[expect_slot[index]] = match;
      slot_done[expect_slot[index]] = 1'b1;
    end else if (!match) begin
      $display("codeword %0d (record %0d): %0d words, expected %0d", done_count, expect_tag[index], got_count, expect_count[index]);
      for (int n = 0; n < 8; n++)
        if (n < got_count || n < expect_count[index])
          $display("  word %0d got %08h expected %08h", n, (n < got_count) ? got_words[n] : 32'h0, expect_words[index][n]);
      fail($sformatf("egress codeword %0d differs from record %0d", done_count, expect_tag[index]));
    end
    if (done_count < MAX_EVENTS)
      done_cycle[done_count] = int'(core_cycle) + 1;
    if (expect_mode[index] == MODE_RECORD)
      $display("codeword %0d: record %0d, %0d words, match %0d", done_count, expect_tag[index], got_count, match);
    else if (match)
      $display("codeword %0d: record %0d, %0d words match, core cycle %0d", done_count, expect_tag[index], got_count, core_cycle + 1);
    done_count++;
    expect_head++;
    got_count = 0;
  endfunction

  function automatic void accept_word(input logic [31:0] data, input logic last);
    if (expect_pending() == 0) begin
      fail($sformatf("egress word %08h with no codeword in flight", data));
      return;
    end
    if (got_count >= 8) begin
      fail("egress codeword runs past eight words without m_axis_tlast");
      got_count = 0;
      return;
    end
    got_words[got_count] = data;
    got_count++;
    if (last)
      finish_codeword();
  endfunction

  // Drop every codeword in flight after a core reset
  function automatic void flush_expected();
    int index;
    if (expect_pending() > 0 && got_count > 0) begin
      index = expect_head % RING;
      for (int n = 0; n < got_count; n++)
        if (expect_mode[index] == MODE_EXACT && (n >= expect_count[index] || got_words[n] != expect_words[index][n]))
          fail($sformatf("egress word %0d before the core reset differs from record %0d", n, expect_tag[index]));
    end
    $display("core reset drops %0d codewords in flight, %0d words of the first were sent", expect_pending(), got_count);
    expect_head = expect_tail;
    got_count = 0;
  endfunction

  // Choose the egress ready level
  function automatic bit egress_ready_level();
    case (egress_mode)
      0: return 1'b1;
      1: return random_percent(egress_percent);
      2: begin
        if (egress_run <= 0) begin
          egress_level = !egress_level;
          egress_run = random_range(1, egress_burst);
        end
        egress_run--;
        return egress_level;
      end
      default: return 1'b0;
    endcase
  endfunction

  // Drive the egress and check every word
  initial begin
    logic stalled;
    logic [31:0] held_data;
    logic held_last;
    stalled = 1'b0;
    held_data = 32'h0;
    held_last = 1'b0;
    m_axis_tready = 1'b0;
    forever begin
      @(negedge core_clk);
      if (stalled && ports_armed && core_rst_n && core_edges_high >= 4) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before its word was accepted");
        else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
          fail("m_axis_tdata or m_axis_tlast changed while the word waited for m_axis_tready");
      end
      m_axis_tready = egress_ready_level();
      stalled = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      if (ports_armed && m_axis_tvalid === 1'b1 && m_axis_tready)
        accept_word(m_axis_tdata, m_axis_tlast);
    end
  end

  // Track framing as the interface page defines it
  function automatic void note_beat(input logic last);
    beats_accepted++;
    if (last && frame_position != 63) begin
      if (frame_error_count < MAX_EVENTS)
        frame_error_cycle[frame_error_count] = int'(core_cycle);
      frame_error_count++;
      frame_position = 0;
    end else if (!last && frame_position == 63) begin
      if (frame_error_count < MAX_EVENTS)
        frame_error_cycle[frame_error_count] = int'(core_cycle);
      frame_error_count++;
      frame_position = 0;
    end else if (last) begin
      frame_position = 0;
    end else begin
      frame_position++;
    end
  endfunction

  // Send one ingress beat and wait for its acceptance
  task automatic send_beat(input logic [31:0] data, input logic last, output bit aborted);
    bit ready;
    int stall;
    core_align();
    aborted = 1'b0;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    stall = 0;
    forever begin
      if (stream_abort) begin
        aborted = 1'b1;
        s_axis_tvalid = 1'b0;
        return;
      end
      ready = s_axis_tready;
      @(negedge core_clk);
      if (ready)
        break;
      stall++;
      if (stall > BEAT_STALL_LIMIT) begin
        fail("s_axis_tready stays low");
        aborted = 1'b1;
        return;
      end
    end
    note_beat(last);
  endtask

  function automatic logic [31:0] beat_value(input int rec, input int b);
    logic [31:0] value;
    value = record_beat[rec][b % 64];
    if (substitute_minimum)
      for (int n = 0; n < 4; n++)
        if (value[6 * n +: 6] == 6'b100001 && random_percent(50))
          value[6 * n +: 6] = 6'b100000;
    if (randomize_high)
      value[31:24] = 8'(random32() >> 24);
    return value;
  endfunction

  // Send one frame, with a commit after a chosen beat
  task automatic send_frame(input int rec, input int length, input int last_beat, input int commit_after,
                            input int commit_record, output bit aborted);
    aborted = 1'b0;
    for (int b = 0; b < length; b++) begin
      if (b > 0 && ingress_gap_percent > 0 && random_percent(ingress_gap_percent)) begin
        core_align();
        s_axis_tvalid = 1'b0;
        s_axis_tdata = random32();
        s_axis_tlast = random32() % 2 == 1;
        core_wait(random_range(1, ingress_gap_max));
      end
      send_beat(beat_value(rec, b), b == last_beat, aborted);
      if (aborted)
        return;
      if (b + 1 == commit_after) begin
        s_axis_tvalid = 1'b0;
        commit_record_mask(commit_record);
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  // Build and run a plan of frames
  function automatic void plan_clear();
    plan_size = 0;
  endfunction

  function automatic void plan_add(input int rec, input int length, input int last_beat);
    plan_record[plan_size] = rec;
    plan_length[plan_size] = length;
    plan_last[plan_size] = last_beat;
    plan_size++;
  endfunction

  function automatic void plan_normal(input int rec);
    plan_add(rec, 64, 63);
  endfunction

  function automatic bit plan_is_normal(input int i);
    return plan_length[i] == 64 && plan_last[i] == 63;
  endfunction

  task automatic run_plan(output bit aborted);
    int next;
    int after;
    int target;
    aborted = 1'b0;
    stream_running = 1'b1;
    for (int i = 0; i < plan_size; i++) begin

      // Commit before the first frame that needs it
      if (plan_is_normal(i) && !mask_is_staged(plan_record[i]))
        commit_record_mask(plan_record[i]);

      // Commit the next frame's mask inside this one
      next = -1;
      for (int j = i + 1; j < plan_size && next < 0; j++)
        if (plan_is_normal(j))
          next = j;
      after = 0;
      target = -1;
      if (next >= 0 && !mask_is_staged(plan_record[next])) begin
        target = plan_record[next];
        case (random_range(0, 3))
          0: after = 1;
          1: after = (plan_length[i] > 1) ? 2 : 1;
          2: after = plan_length[i];
          default: after = random_range(1, plan_length[i]);
        endcase
      end

      if (plan_is_normal(i))
        expect_record(plan_record[i], MODE_EXACT, 0);
      send_frame(plan_record[i], plan_length[i], plan_last[i], after, target, aborted);
      if (aborted)
        break;
    end
    stream_running = 1'b0;
  endtask

  // Wait for every queued codeword to leave
  task automatic wait_outputs();
    int waited;
    core_align();
    waited = 0;
    while (expect_pending() > 0 && waited < OUTPUT_WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (expect_pending() > 0)
      fail($sformatf("%0d codewords never left the egress", expect_pending()));
    if (got_count != 0)
      fail("a partial egress codeword is left over");
  endtask

  // Run a sequence of AHB transfers, pipelined
  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'(random32());
    ahb_haddr = 12'(random32());
    ahb_hwrite = random32() % 2 == 1;
    ahb_hsize = 3'(random32());
  endtask

  task automatic ahb_drive_address(input int i);
    ahb_hsel = 1'b1;
    ahb_htrans = (i == 0 || random_percent(50)) ? HTRANS_NONSEQ : HTRANS_SEQ;
    ahb_haddr = sequence_address[i];
    ahb_hwrite = sequence_write[i];
    ahb_hsize = sequence_size[i];
  endtask

  task automatic ahb_run_sequence();
    int issued;
    int data;
    bit error_first;
    bit ready;
    bit response;
    logic [31:0] read_data;
    while (ahb_lock)
      @(negedge fab_clk);
    ahb_lock = 1'b1;
    fab_align();
    issued = 0;
    data = -1;
    error_first = 1'b0;
    ahb_drive_address(0);
    while (issued < sequence_count || data >= 0) begin
      ready = ahb_hready;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      if (data >= 0) begin
        if (error_first && !(ready && response))
          fail("ERROR response not followed by its second cycle");
        if (ready) begin
          sequence_rdata[data] = read_data;
          sequence_error[data] = response;
          sequence_in_reset[data] = !fab_rst_n;
          if (response && !error_first)
            fail("ERROR response without its first cycle");
          error_first = 1'b0;
        end else begin
          if (response)
            error_first = 1'b1;
          sequence_waits[data]++;
          if (sequence_waits[data] > 2000) begin
            fail("AHB data phase never completes");
            break;
          end
        end
      end
      @(negedge fab_clk);
      if (ready) begin
        if (issued < sequence_count) begin
          data = issued;
          sequence_waits[data] = 0;
          ahb_hwdata = sequence_write[data] ? sequence_wdata[data] : random32();
          issued++;
        end else begin
          data = -1;
          ahb_hwdata = random32();
        end
        if (issued < sequence_count)
          ahb_drive_address(issued);
        else
          ahb_drive_idle();
      end
    end
    ahb_lock = 1'b0;
  endtask

  task automatic ahb_single(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] wdata);
    sequence_count = 1;
    sequence_write[0] = write;
    sequence_address[0] = address;
    sequence_size[0] = size;
    sequence_wdata[0] = wdata;
    ahb_run_sequence();
  endtask

  // Access registers with the normal response expected
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_single(1'b1, address, 3'd2, data);
    if (sequence_error[0] || sequence_waits[0] != 0)
      fail($sformatf("write of %03h: response %s after %0d wait states", address, sequence_error[0] ? "ERROR" : "OKAY", sequence_waits[0]));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_single(1'b0, address, 3'd2, 32'h0);
    data = sequence_rdata[0];
    if (sequence_error[0] || sequence_waits[0] != 0)
      fail($sformatf("read of %03h: response %s after %0d wait states", address, sequence_error[0] ? "ERROR" : "OKAY", sequence_waits[0]));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %03h reads %08h, expected %08h", name, address, data, expected));
  endtask

  task automatic wait_status_clear(input logic [31:0] bits, input string name);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while ((status & bits) != 0 && polls < 400);
    if ((status & bits) != 0)
      fail($sformatf("%s stays busy in STATUS %08h", name, status));
  endtask

  // Commit the mask buffer
  task automatic commit_buffer();
    for (int n = 0; n < 8; n++)
      reg_write(ADDR_MASK + 12'(4 * n), mask_buffer[n]);
    reg_write(ADDR_CTRL, enable_shadow | CTRL_COMMIT);
    wait_status_clear(COMMIT_BUSY, "COMMIT_BUSY");
    for (int n = 0; n < 8; n++)
      staged_shadow[n] = mask_buffer[n];
  endtask

  task automatic commit_record_mask(input int rec);
    for (int n = 0; n < 8; n++)
      mask_buffer[n] = record_mask[rec][n];
    commit_buffer();
  endtask

  task automatic set_enable(input bit enable);
    enable_shadow = enable ? CTRL_ENABLE : 32'h0;
    reg_write(ADDR_CTRL, enable_shadow);
  endtask

  // Count events inside a window of core cycles
  function automatic int count_events(input int kind, input int first, input int last);
    int total;
    int limit;
    total = 0;
    limit = (kind == 0) ? done_count : frame_error_count;
    for (int n = 0; n < limit && n < MAX_EVENTS; n++) begin
      int at;
      at = (kind == 0) ? done_cycle[n] : frame_error_cycle[n];
      if (at >= first && at <= last)
        total++;
    end
    return total;
  endfunction

  // Mark the start and end of a clear or core reset
  function automatic void clear_window_open();
    previous_clear_begin = clear_begin;
    clear_generation++;
    clear_active = 1'b1;
    clear_begin = int'(core_cycle);
  endfunction

  function automatic void clear_window_close();
    clear_active = 1'b0;
    clear_end = int'(core_cycle);
  endfunction

  // Take a snapshot and check it against the events seen
  task automatic snapshot_check(input bit exact);
    int base;
    int start;
    int stop;
    int generation;
    bit loose;
    logic [31:0] codewords;
    logic [31:0] frames;
    logic [31:0] parity;
    int low_codewords;
    int high_codewords;
    int low_frames;
    int high_frames;
    generation = clear_generation;
    loose = clear_active;
    base = clear_active ? previous_clear_begin : clear_begin;
    start = int'(core_cycle);
    reg_write(ADDR_CTRL, enable_shadow | CTRL_SNAP);
    wait_status_clear(SNAP_BUSY, "SNAP_BUSY");
    stop = int'(core_cycle);
    reg_read(ADDR_CODEWORDS, codewords);
    reg_read(ADDR_FRAME_ERRORS, frames);
    reg_read(ADDR_PARITY_ERRORS, parity);
    loose = loose || clear_active || generation != clear_generation;
    if (loose) begin
      low_codewords = 0;
      low_frames = 0;
    end else begin
      low_codewords = count_events(0, clear_end + 1, start - CODEWORD_LAG);
      low_frames = count_events(1, clear_end + 1, start - FRAME_LAG);
    end
    high_codewords = count_events(0, base - CODEWORD_LAG, stop);
    high_frames = count_events(1, base - FRAME_LAG, stop);
    if (exact && !loose) begin
      low_codewords = count_events(0, clear_end + 1, stop);
      low_frames = count_events(1, clear_end + 1, stop);
    end
    $display("snapshot: CODEWORDS %0d in %0d..%0d, FRAME_ERRORS %0d in %0d..%0d, PARITY_ERRORS %0d, core cycles %0d to %0d",
             codewords, low_codewords, high_codewords, frames, low_frames, high_frames, parity, start, stop);
    if (int'(codewords) < low_codewords || int'(codewords) > high_codewords)
      fail($sformatf("CODEWORDS snapshot %0d outside %0d..%0d", codewords, low_codewords, high_codewords));
    if (int'(frames) < low_frames || int'(frames) > high_frames)
      fail($sformatf("FRAME_ERRORS snapshot %0d outside %0d..%0d", frames, low_frames, high_frames));
    if (parity != 0)
      fail($sformatf("PARITY_ERRORS snapshot %0d with intact ingress memories", parity));
    if (!loose && generation == snapshot_generation && (codewords < snapshot_codewords || frames < snapshot_frames))
      fail("a snapshot went backwards with no clear or reset between");
    snapshot_generation = generation;
    snapshot_codewords = codewords;
    snapshot_frames = frames;
  endtask

  // Clear the counters and record the window
  task automatic clear_counters();
    clear_window_open();
    reg_write(ADDR_CTRL, enable_shadow | CTRL_CLEAR);
    wait_status_clear(CLEAR_BUSY, "CLEAR_BUSY");
    clear_window_close();
    $display("clear: requested at core cycle %0d, done by %0d", clear_begin, clear_end);
  endtask

  // Move a reset pin at a random phase after an edge
  task automatic core_pin(input logic level, input real low, input real high);
    @(posedge core_clk);
    #(core_period * random_phase(low, high));
    core_rst_n = level;
  endtask

  task automatic fab_pin(input logic level, input real low, input real high);
    @(posedge fab_clk);
    #(fab_period * random_phase(low, high));
    fab_rst_n = level;
  endtask

  // Assert a core reset in mid-traffic
  task automatic core_reset_assert();
    core_pin(1'b0, 0.05, 0.9);
    stream_abort = 1'b1;
    clear_window_open();
    $display("core_rst_n falls at %0.3f ns", $realtime);
  endtask

  task automatic core_reset_release();
    flush_expected();
    for (int n = 0; n < 8; n++)
      staged_shadow[n] = 32'h0;
    frame_position = 0;
    core_pin(1'b1, 0.05, 0.9);
    $display("core_rst_n rises at %0.3f ns", $realtime);
    stream_abort = 1'b0;
    clear_window_close();
  endtask

  // Bring both domains out of power-up reset
  task automatic power_up(input int order);
    logic [31:0] status;
    int polls;
    fab_wait(12);
    ports_armed = 1'b1;
    fab_wait(12);
    case (order)
      1: begin
        fab_pin(1'b1, 0.05, 0.45);
        fab_wait(random_range(2, 12));
        core_pin(1'b1, 0.05, 0.9);
      end
      2: begin
        core_pin(1'b1, 0.05, 0.9);
        fab_wait(random_range(2, 12));
        fab_pin(1'b1, 0.05, 0.45);
      end
      default: begin
        fork
          core_pin(1'b1, 0.05, 0.9);
          fab_pin(1'b1, 0.05, 0.45);
        join
      end
    endcase
    fab_wait(8);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while ((status & CORE_RESET) != 0 && polls < 50);
    if (status != 32'h0)
      fail($sformatf("STATUS reads %08h after power-up", status));
    reg_read(ADDR_CONFIG, status);
    if (status[1:0] != 2'(SURV))
      fail($sformatf("CONFIG gives SURV %0d, the bench expects %0d", status[1:0], SURV));
    clear_window_close();
    $display("power-up done at core cycle %0d", core_cycle);
  endtask

  task automatic start_decoding(input int rec);
    commit_record_mask(rec);
    set_enable(1'b1);
  endtask

  task automatic set_egress(input int mode, input int percent, input int burst);
    egress_mode = mode;
    egress_percent = percent;
    egress_burst = burst;
  endtask

  task automatic set_ingress(input int percent, input int gap);
    ingress_gap_percent = percent;
    ingress_gap_max = gap;
  endtask

  task automatic run_plan_checked();
    bit aborted;
    run_plan(aborted);
    if (aborted)
      fail("the stream stopped early");
  endtask

  // Measure the interval between codewords
  task automatic intervals(input int first, input int last, output int shortest, output int longest);
    shortest = 1 << 30;
    longest = 0;
    for (int n = first; n <= last; n++) begin
      int gap;
      gap = done_cycle[n] - done_cycle[n - 1];
      if (gap < shortest)
        shortest = gap;
      if (gap > longest)
        longest = gap;
    end
  endtask

  // Tests

  // Back-to-back codewords with both streams always ready
  task automatic test_workload();
    int first;
    int count;
    int shortest;
    int longest;
    bit aborted;
    first = load_cases("workload.hex");
    count = record_count - first;
    for (int r = first + 1; r < record_count; r++)
      if (!same_mask(first, r))
        fail("workload codewords do not share one mask");
    power_up(0);
    start_decoding(first);
    set_egress(0, 100, 1);
    for (int r = first; r < record_count; r++)
      expect_record(r, MODE_EXACT, 0);
    for (int r = first; r < record_count; r++)
      for (int b = 0; b < 64; b++) begin
        send_beat(record_beat[r][b], b == 63, aborted);
        if (aborted)
          fail("the workload stream stopped");
      end
    s_axis_tvalid = 1'b0;
    wait_outputs();
    intervals(3, count - 1, shortest, longest);
    $display("cycles between codewords after the first two: %0d to %0d, interface rate %0d", shortest, longest, SCHEDULE_CYCLES);
    if (longest > ALLOWED_CYCLES)
      fail($sformatf("%0d cycles per codeword, more than the %0d allowed", longest, ALLOWED_CYCLES));
    if (longest != SCHEDULE_CYCLES)
      $display("NOTE the measured %0d cycles per codeword differ from the interface rate of %0d", longest, SCHEDULE_CYCLES);
    $display("FIGURE cycles_per_codeword %0d", longest);
    snapshot_check(1'b1);
  endtask

  // Random back-pressure on both streams
  task automatic test_random();
    int first;
    first = load_cases("random.hex");
    power_up(0);
    set_enable(1'b1);
    randomize_high = 1'b1;
    substitute_minimum = 1'b1;
    set_ingress(40, 6);
    set_egress(1, 60, 1);
    plan_clear();
    for (int r = first; r < first + 8; r++)
      plan_normal(r);
    run_plan_checked();

    // Stall the egress long enough to fill the ingress
    set_egress(3, 0, 1);
    set_ingress(10, 3);
    plan_clear();
    for (int r = first + 8; r < first + 14; r++)
      plan_normal(r);
    fork
      run_plan_checked();
      begin
        core_wait(4 * SCHEDULE_CYCLES);
        if (!stream_running)
          $display("NOTE the stream finished during the egress stall");
        set_egress(2, 0, 40);
      end
    join

    set_ingress(60, 12);
    set_egress(1, 25, 1);
    plan_clear();
    for (int r = first + 14; r < record_count; r++)
      plan_normal(r);
    run_plan_checked();
    wait_outputs();
    snapshot_check(1'b1);
  endtask

  // Short and long frames
  task automatic test_framing();
    int first;
    first = load_cases("random.hex");
    power_up(0);
    set_enable(1'b1);
    randomize_high = 1'b1;
    set_ingress(20, 4);
    set_egress(1, 70, 1);
    plan_clear();
    plan_normal(first);
    plan_add(first + 1, 21, 20);
    plan_normal(first + 2);
    plan_add(first + 3, 64, -1);
    plan_normal(first + 4);
    plan_add(first + 5, 1, 0);
    plan_add(first + 6, 63, 62);
    plan_normal(first + 17);
    plan_add(first + 7, 70, 69);
    plan_add(first + 8, 64, -1);
    plan_normal(first + 8);
    plan_normal(first + 20);
    plan_add(first + 9, 64, -1);
    plan_add(first + 10, 64, -1);
    plan_normal(first + 11);
    run_plan_checked();
    if (frame_position != 0)
      fail("the framing plan does not end on a codeword boundary");
    snapshot_check(1'b0);
    wait_outputs();
    $display("framing: %0d frame errors sent, %0d codewords decoded", frame_error_count, done_count);
    snapshot_check(1'b1);
  endtask

  // Register access
  task automatic test_ahb();
    int first;
    logic [31:0] data;
    logic [31:0] pattern [8];
    bit aborted;
    logic [11:0] unlisted [12];
    first = load_cases("random.hex");
    power_up(2);

    // Check reset values
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(ADDR_CTRL, 32'h0, "CTRL");
    reg_check(ADDR_STATUS, 32'h0, "STATUS");
    reg_check(ADDR_CONFIG, 32'(SURV) | (32'(SCAN_CHAINS) << 8), "CONFIG");
    reg_check(ADDR_CODEWORDS, 32'h0, "CODEWORDS");
    reg_check(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS");
    reg_check(ADDR_PARITY_ERRORS, 32'h0, "PARITY_ERRORS");
    for (int n = 0; n < 8; n++)
      reg_check(ADDR_MASK + 12'(4 * n), 32'h0, "MASK");

    // Write and read every mask word
    for (int n = 0; n < 8; n++) begin
      pattern[n] = random32();
      reg_write(ADDR_MASK + 12'(4 * n), pattern[n]);
    end
    for (int n = 0; n < 8; n++)
      reg_check(ADDR_MASK + 12'(4 * n), pattern[n], "MASK");
    for (int n = 0; n < 8; n++) begin
      reg_write(ADDR_MASK + 12'(4 * n), ~pattern[n]);
      reg_check(ADDR_MASK + 12'(4 * n), ~pattern[n], "MASK");
    end

    // Ignore address bits 1 and 0
    reg_check(12'h003, ID_VALUE, "ID through byte offset 3");
    reg_check(12'h00E, 32'(SURV) | (32'(SCAN_CHAINS) << 8), "CONFIG through byte offset 2");
    reg_write(12'h021, 32'h1357_9BDF);
    reg_check(ADDR_MASK, 32'h1357_9BDF, "MASK0 written at 021");
    reg_write(12'h03E, 32'h2468_ACE0);
    reg_check(12'h03C, 32'h2468_ACE0, "MASK7 written at 03E");
    for (int n = 0; n < 8; n++)
      pattern[n] = (n == 0) ? 32'h1357_9BDF : ((n == 7) ? 32'h2468_ACE0 : ~pattern[n]);

    // Leave read-only registers alone
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_write(ADDR_CODEWORDS, 32'hFFFF_FFFF);
    reg_write(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF);
    reg_write(ADDR_PARITY_ERRORS, 32'hFFFF_FFFF);
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    reg_check(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_check(ADDR_CONFIG, 32'(SURV) | (32'(SCAN_CHAINS) << 8), "CONFIG after a write");
    reg_check(ADDR_CODEWORDS, 32'h0, "CODEWORDS after a write");
    reg_check(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a write");
    reg_check(ADDR_PARITY_ERRORS, 32'h0, "PARITY_ERRORS after a write");

    // Read zero from unlisted offsets and ignore writes there
    unlisted = '{12'h01C, 12'h040, 12'h044, 12'h07C, 12'h0FC, 12'h100, 12'h420, 12'h804, 12'h820, 12'h83C, 12'hC08, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_check(unlisted[i], 32'h0, "unlisted offset");
    end
    for (int n = 0; n < 8; n++)
      reg_check(ADDR_MASK + 12'(4 * n), pattern[n], "MASK after writes to unlisted offsets");
    reg_check(ADDR_CTRL, 32'h0, "CTRL after writes to unlisted offsets");
    reg_check(ADDR_STATUS, 32'h0, "STATUS after writes to unlisted offsets");

    // Answer other sizes with a two-cycle ERROR and no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_single(1'b1, ADDR_MASK + 12'h8, 3'(size), 32'hDEAD_BEEF);
      if (!sequence_error[0] || sequence_waits[0] != 1)
        fail($sformatf("write of size %0d: %s after %0d wait states, expected a two-cycle ERROR", size, sequence_error[0] ? "ERROR" : "OKAY", sequence_waits[0]));
      ahb_single(1'b0, ADDR_ID, 3'(size), 32'h0);
      if (!sequence_error[0] || sequence_waits[0] != 1)
        fail($sformatf("read of size %0d: %s after %0d wait states, expected a two-cycle ERROR", size, sequence_error[0] ? "ERROR" : "OKAY", sequence_waits[0]));
      ahb_single(1'b1, ADDR_CTRL, 3'(size), CTRL_ENABLE | CTRL_COMMIT | CTRL_CLEAR | CTRL_SNAP);
      reg_check(ADDR_STATUS, 32'h0, "STATUS after a CTRL write of the wrong size");
    end
    reg_check(ADDR_MASK + 12'h8, pattern[2], "MASK2 after writes of the wrong size");
    reg_check(ADDR_CTRL, 32'h0, "CTRL after writes of the wrong size");

    // Ignore deselected, idle and busy transfers
    fab_align();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = ADDR_MASK;
    @(negedge fab_clk);
    ahb_hwdata = 32'h0BAD_0001;
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_IDLE;
    @(negedge fab_clk);
    ahb_hwdata = 32'h0BAD_0002;
    ahb_htrans = HTRANS_BUSY;
    @(negedge fab_clk);
    ahb_hwdata = 32'h0BAD_0003;
    ahb_drive_idle();
    @(negedge fab_clk);
    reg_check(ADDR_MASK, pattern[0], "MASK0 after deselected, idle and busy transfers");

    // Hold an address phase through a foreign wait state
    fab_align();
    hready_override = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = ADDR_MASK + 12'h4;
    ahb_hwdata = 32'h0BAD_0004;
    @(negedge fab_clk);
    @(negedge fab_clk);
    ahb_htrans = HTRANS_IDLE;
    ahb_hsel = 1'b0;
    hready_override = 1'b0;
    @(negedge fab_clk);
    reg_check(ADDR_MASK + 12'h4, pattern[1], "MASK1 after an address phase with ahb_hready low");

    // Pipeline a write and a read of one address
    sequence_count = 6;
    sequence_write = '{1, 0, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    sequence_address = '{ADDR_MASK + 12'h14, ADDR_MASK + 12'h14, ADDR_MASK + 12'h18, ADDR_MASK + 12'h14,
                         ADDR_MASK + 12'h18, ADDR_MASK + 12'h14, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    sequence_size = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2};
    sequence_wdata = '{32'hA1A1_0005, 0, 32'hB2B2_0006, 32'hC3C3_0005, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    ahb_run_sequence();
    for (int i = 0; i < 6; i++)
      if (sequence_error[i] || sequence_waits[i] != 0)
        fail($sformatf("pipelined transfer %0d: response %s after %0d wait states", i, sequence_error[i] ? "ERROR" : "OKAY", sequence_waits[i]));
    if (sequence_rdata[1] !== 32'hA1A1_0005)
      fail($sformatf("read right after a write returns %08h, expected A1A10005", sequence_rdata[1]));
    if (sequence_rdata[4] !== 32'hB2B2_0006)
      fail($sformatf("pipelined read of MASK6 returns %08h", sequence_rdata[4]));
    if (sequence_rdata[5] !== 32'hC3C3_0005)
      fail($sformatf("pipelined read of MASK5 returns %08h", sequence_rdata[5]));

    // Read CTRL fields
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    reg_check(ADDR_CTRL, CTRL_ENABLE, "CTRL with ENABLE");
    reg_write(ADDR_CTRL, 32'h0);
    reg_check(ADDR_CTRL, 32'h0, "CTRL after ENABLE cleared");

    // Show every busy bit right after a request
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT | CTRL_CLEAR | CTRL_SNAP);
    reg_read(ADDR_STATUS, data);
    if ((data & (COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY)) != (COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY))
      fail($sformatf("STATUS %08h right after COMMIT, CLEAR and SNAP", data));
    reg_check(ADDR_CTRL, CTRL_ENABLE, "CTRL reads its W1 bits as zero");
    wait_status_clear(COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY, "busy bits");

    // Show every busy bit to a read pipelined behind the request
    sequence_count = 2;
    sequence_write[0] = 1'b1;
    sequence_address[0] = ADDR_CTRL;
    sequence_size[0] = 3'd2;
    sequence_wdata[0] = CTRL_ENABLE | CTRL_COMMIT | CTRL_CLEAR | CTRL_SNAP;
    sequence_write[1] = 1'b0;
    sequence_address[1] = ADDR_STATUS;
    sequence_size[1] = 3'd2;
    ahb_run_sequence();
    if ((sequence_rdata[1] & (COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY)) != (COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY))
      fail($sformatf("STATUS %08h read in the cycle after COMMIT, CLEAR and SNAP", sequence_rdata[1]));
    wait_status_clear(COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY, "busy bits");
    reg_check(ADDR_CTRL, CTRL_ENABLE, "CTRL after the requests");
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after writing zero to the W1 bits");
    enable_shadow = CTRL_ENABLE;
    for (int n = 0; n < 8; n++)
      staged_shadow[n] = pattern[n];
    snapshot_check(1'b1);

    // Keep a mask write out of a commit in progress
    set_egress(1, 80, 1);
    for (int n = 0; n < 8; n++)
      reg_write(ADDR_MASK + 12'(4 * n), record_mask[first + 17][n]);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    reg_write(ADDR_MASK + 12'h0, ~record_mask[first + 17][0]);
    reg_write(ADDR_MASK + 12'h4, record_mask[first + 17][1] ^ 32'h0000_0100);
    reg_read(ADDR_STATUS, data);
    if ((data & COMMIT_BUSY) == 0)
      $display("NOTE the commit finished before the mask writes that follow it");
    wait_status_clear(COMMIT_BUSY, "COMMIT_BUSY");
    expect_record(first + 17, MODE_EXACT, 0);
    send_frame(first + 17, 64, 63, 0, 0, aborted);

    // Merge a mask write into a queued commit
    for (int n = 0; n < 8; n++)
      reg_write(ADDR_MASK + 12'(4 * n), record_mask[first + 19][n]);
    reg_write(ADDR_MASK + 12'hC, record_mask[first + 19][3] ^ 32'h0001_0000);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    reg_write(ADDR_MASK + 12'hC, record_mask[first + 19][3]);
    reg_read(ADDR_STATUS, data);
    if ((data & COMMIT_BUSY) == 0)
      fail("COMMIT_BUSY fell before the queued commit ran");
    wait_status_clear(COMMIT_BUSY, "COMMIT_BUSY");
    expect_record(first + 19, MODE_EXACT, 0);
    send_frame(first + 19, 64, 63, 0, 0, aborted);

    // Refuse first beats while ENABLE is 0
    for (int n = 0; n < 8; n++)
      staged_shadow[n] = record_mask[first + 19][n];
    set_enable(1'b0);
    commit_record_mask(first + 21);
    core_wait(8);
    s_axis_tdata = record_beat[first + 21][0];
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b1;
    repeat (60) begin
      @(negedge core_clk);
      if (s_axis_tready)
        fail("s_axis_tready high for a first beat while ENABLE is 0");
    end

    // Finish a started codeword after ENABLE falls
    set_enable(1'b1);
    expect_record(first + 21, MODE_EXACT, 0);
    fork
      send_frame(first + 21, 64, 63, 0, 0, aborted);
      begin
        wait (frame_position >= 5);
        set_enable(1'b0);
      end
    join
    if (aborted)
      fail("a started codeword stopped when ENABLE fell");
    wait_outputs();
    set_enable(1'b1);
    snapshot_check(1'b1);
  endtask

  // Mask commits of different K under egress back-pressure
  task automatic test_commit();
    int first;
    first = load_cases("mixed_k.hex");
    power_up(0);
    set_enable(1'b1);
    randomize_high = 1'b1;
    set_ingress(30, 8);
    set_egress(2, 0, 300);
    plan_clear();
    for (int r = first; r < record_count; r++)
      plan_normal(r);
    for (int r = record_count - 1; r >= first; r -= 3)
      plan_normal(r);
    run_plan_checked();
    wait_outputs();
    snapshot_check(1'b1);
  endtask

  // K of 0 and 256, saturated LLRs and long frozen runs
  task automatic test_saturated();
    int first;
    int middle;
    first = load_cases("k0_k256.hex");
    middle = load_cases("saturated.hex");
    power_up(1);
    set_enable(1'b1);
    randomize_high = 1'b1;
    substitute_minimum = 1'b1;
    set_ingress(15, 3);
    set_egress(1, 50, 1);
    plan_clear();
    for (int r = first; r < record_count; r++)
      plan_normal(r);
    plan_normal(first);
    run_plan_checked();
    wait_outputs();
    snapshot_check(1'b1);
  endtask

  // Worst-case slot reads against the workload's rate
  task automatic test_clash();
    int first;
    int clash;
    int total;
    int shortest;
    int longest;
    int clash_shortest;
    int clash_longest;
    bit aborted;
    first = load_cases("workload.hex");
    clash = load_cases("clash.hex");
    power_up(0);
    start_decoding(first);
    set_egress(0, 100, 1);
    plan_clear();
    for (int r = first; r < first + 4; r++)
      plan_normal(r);
    for (int r = clash; r < record_count; r++)
      plan_normal(r);
    run_plan_checked();
    wait_outputs();
    total = done_count;
    intervals(3, 3, shortest, longest);
    intervals(4, total - 1, clash_shortest, clash_longest);
    $display("cycles between workload codewords %0d, between clash codewords %0d to %0d", longest, clash_shortest, clash_longest);
    if (clash_longest != longest || clash_shortest != longest)
      fail($sformatf("clash codewords take %0d to %0d cycles against %0d for the workload", clash_shortest, clash_longest, longest));
    if (clash_longest > ALLOWED_CYCLES)
      fail($sformatf("%0d cycles per codeword, more than the %0d allowed", clash_longest, ALLOWED_CYCLES));
    snapshot_check(1'b1);
  endtask

  // Core reset alone in mid-traffic
  task automatic core_reset_trigger(input int kind);
    int waited;
    int blocked;
    waited = 0;
    blocked = 0;
    case (kind)
      0: begin
        core_wait(random_range(5, 60));
        while (!(s_axis_tvalid && s_axis_tready) && waited < 4000) begin
          @(negedge core_clk);
          waited++;
        end
      end
      1: begin
        set_egress(3, 0, 1);
        while (m_axis_tvalid !== 1'b1 && waited < 8000) begin
          @(negedge core_clk);
          waited++;
        end
        core_wait(random_range(0, 20));
      end
      2: begin
        set_egress(1, 30, 1);
        while (!(got_count > 0 && m_axis_tvalid === 1'b1) && waited < 8000) begin
          @(negedge core_clk);
          waited++;
        end
      end
      3: core_wait(random_range(900, 1800));
      default: begin
        set_egress(3, 0, 1);
        while (blocked < 4 && waited < 12000) begin
          @(negedge core_clk);
          waited++;
          blocked = (s_axis_tvalid && !s_axis_tready) ? blocked + 1 : 0;
        end
        core_wait(random_range(0, 6));
      end
    endcase
    $display("core reset %0d: ingress tvalid %b tready %b, egress tvalid %b tready %b, %0d words of a codeword sent",
             kind, s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready, got_count);
    core_reset_assert();
  endtask

  task automatic test_core_reset();
    int first;
    bit aborted;
    logic [31:0] status;
    first = load_cases("workload.hex");
    power_up(0);
    start_decoding(first);
    set_ingress(20, 4);
    for (int it = 0; it < 5; it++) begin
      set_egress(1, 70, 1);
      plan_clear();
      for (int r = 0; r < 6; r++)
        plan_normal(first + (3 * it + r) % 16);
      fork
        run_plan(aborted);
        core_reset_trigger(it);
      join
      if (!aborted)
        $display("NOTE the stream ended before core reset %0d", it);

      // Check the fab side while the core is in reset
      fab_wait(8);
      reg_read(ADDR_STATUS, status);
      if ((status & CORE_RESET) == 0)
        fail($sformatf("STATUS %08h misses CORE_RESET during a core reset", status));
      reg_check(ADDR_CTRL, CTRL_ENABLE, "CTRL during a core reset");
      reg_check(ADDR_MASK + 12'h10, record_mask[first][4], "MASK4 during a core reset");
      if (it == 1) begin
        reg_write(ADDR_CTRL, enable_shadow | CTRL_COMMIT);
        fab_wait(6);
        reg_read(ADDR_STATUS, status);
        if ((status & COMMIT_BUSY) == 0)
          fail("COMMIT_BUSY fell while the core was in reset");
      end
      set_egress(1, 70, 1);
      core_wait(random_range(4, 30));

      // Present a first beat for the fourth edge
      if (it != 1) begin
        core_align();
        s_axis_tdata = record_beat[first + it][0];
        s_axis_tlast = 1'b0;
        s_axis_tvalid = 1'b1;
        expect_fourth_edge_beat = 1'b1;
      end
      core_reset_release();

      if (it != 1) begin
        expect_zero_word();
        send_beat(record_beat[first + it][0], 1'b0, aborted);
        expect_fourth_edge_beat = 1'b0;
        if (core_edges_high != 4)
          fail($sformatf("the first beat after core reset was accepted on edge %0d", core_edges_high));
        for (int b = 1; b < 64; b++)
          send_beat(record_beat[first + it][b], b == 63, aborted);
        s_axis_tvalid = 1'b0;
        commit_record_mask(first);
      end else begin
        wait_status_clear(COMMIT_BUSY, "COMMIT_BUSY after the core reset");
        for (int n = 0; n < 8; n++)
          staged_shadow[n] = record_mask[first][n];
      end
      reg_read(ADDR_STATUS, status);
      if ((status & CORE_RESET) != 0)
        fail("CORE_RESET stays set after the core reset");

      // Decode again
      plan_clear();
      plan_normal(first + (10 + it) % 16);
      plan_normal(first + (12 + it) % 16);
      run_plan_checked();
      wait_outputs();
      snapshot_check(1'b1);
    end
  endtask

  // Fab reset alone in mid-traffic
  task automatic fab_reset_iteration(input int it, input int new_record);
    int delay;
    commit_refused[it] = 1'b0;
    for (int n = 0; n < 8; n++)
      reg_write(ADDR_MASK + 12'(4 * n), record_mask[new_record][n]);
    case (it % 3)
      0: begin

        // Reset during the handshake and write during the reset
        reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        delay = random_range(0, 4);
        fab_wait(delay);
        fab_pin(1'b0, 0.05, 0.95);
        enable_shadow = 32'h0;
        $display("fab reset %0d: fab_rst_n falls %0d fab cycles after the commit", it, delay);
        fab_wait(3);
        fork
          begin
            fab_wait(random_range(3, 8));
            fab_pin(1'b1, 0.05, 0.45);
          end
          ahb_single(1'b1, ADDR_MASK + 12'h8, 3'd2, 32'h5A5A_0000 | it);
        join
        $display("fab reset %0d: write during the reset answered %s after %0d wait states", it, sequence_error[0] ? "ERROR" : "OKAY", sequence_waits[0]);
        if (!sequence_error[0])
          fail("a write issued during fab reset is answered OKAY");
        if (sequence_in_reset[0])
          fail("a write issued during fab reset completes before fab_rst_n rises");
        fab_wait(4);
        reg_check(ADDR_MASK + 12'h8, 32'h0, "MASK2 after a write during fab reset");
      end
      1: begin

        // Reset during the handshake and write in the first cycles after it
        reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        delay = random_range(0, 4);
        fab_wait(delay);
        fab_pin(1'b0, 0.05, 0.95);
        enable_shadow = 32'h0;
        $display("fab reset %0d: fab_rst_n falls %0d fab cycles after the commit", it, delay);
        fab_wait(random_range(3, 8));
        fab_pin(1'b1, 0.05, 0.45);
        delay = (it < 3) ? 0 : random_range(1, 4);
        fab_wait(delay);
        ahb_single(1'b1, ADDR_MASK + 12'h8, 3'd2, 32'hA5A5_0000 | it);
        $display("fab reset %0d: write %0d cycles after fab_rst_n rises answered %s after %0d wait states", it, delay, sequence_error[0] ? "ERROR" : "OKAY", sequence_waits[0]);
        if (delay == 0 && !sequence_error[0])
          fail("a write in the first cycle after fab_rst_n rises is performed while the domain is in reset");
        if (sequence_error[0] && sequence_waits[0] < 1)
          fail("an ERROR response without a wait cycle");
        fab_wait(4);
        reg_check(ADDR_MASK + 12'h8, sequence_error[0] ? 32'h0 : (32'hA5A5_0000 | it), "MASK2 after a write right after fab reset");
      end
      default: begin

        // Let the reset race the commit write itself
        delay = random_range(0, 5);
        fab_align();
        fork
          begin
            fab_wait(delay);
            ahb_single(1'b1, ADDR_CTRL, 3'd2, CTRL_ENABLE | CTRL_COMMIT);
          end
          begin
            #(fab_period * random_phase(0.02, 0.98));
            fab_rst_n = 1'b0;
            enable_shadow = 32'h0;
            fab_wait(random_range(4, 8));
            fab_pin(1'b1, 0.05, 0.45);
          end
        join
        $display("fab reset %0d: commit write %0d cycles into the reset answered %s after %0d wait states",
                 it, delay, sequence_error[0] ? "ERROR" : "OKAY", sequence_waits[0]);
        commit_refused[it] = sequence_error[0];
        fab_wait(4);
      end
    endcase
  endtask

  task automatic test_fab_reset();
    int first;
    int old_record;
    int new_record;
    bit aborted;
    bit pre_aborted;
    int news;
    int olds;
    first = load_cases("random.hex");
    power_up(0);
    set_egress(1, 70, 1);
    news = 0;
    olds = 0;
    set_enable(1'b1);
    for (int it = 0; it < 6; it++) begin
      old_record = first + 16 + (2 * it) % 8;
      new_record = first + 17 + (2 * it) % 8;

      // Start a slow codeword bound to the old mask
      commit_record_mask(old_record);
      set_ingress(100, 12);
      expect_record(old_record, MODE_EXACT, 0);
      fork
        send_frame(old_record, 64, 63, 0, 0, pre_aborted);
        begin
          wait (frame_position >= 3);
          fab_reset_iteration(it, new_record);

          // Check the reset values
          reg_check(ADDR_CTRL, 32'h0, "CTRL after fab reset");
          reg_check(ADDR_MASK, 32'h0, "MASK0 after fab reset");
          reg_check(ADDR_CODEWORDS, 32'h0, "CODEWORDS after fab reset");
          wait_status_clear(COMMIT_BUSY | CLEAR_BUSY | SNAP_BUSY | CORE_RESET, "STATUS after fab reset");
        end
      join
      if (pre_aborted)
        fail("a started codeword stopped after fab reset cleared ENABLE");

      // Refuse the next first beat until ENABLE is set again
      core_align();
      s_axis_tdata = record_beat[new_record][0];
      s_axis_tlast = 1'b0;
      s_axis_tvalid = 1'b1;
      repeat (40) begin
        @(negedge core_clk);
        if (s_axis_tready)
          fail("s_axis_tready high for a first beat while ENABLE is 0 after fab reset");
      end
      set_enable(1'b1);

      // Decode both codewords with the mask the core holds now
      set_ingress(10, 3);
      expect_record(new_record, MODE_RECORD, 2 * it);
      send_frame(new_record, 64, 63, 0, 0, aborted);
      expect_record(old_record, MODE_RECORD, 2 * it + 1);
      send_frame(old_record, 64, 63, 0, 0, aborted);
    end
    wait_outputs();
    for (int it = 0; it < 6; it++) begin
      if (commit_refused[it] && slot_match[2 * it])
        fail($sformatf("a commit refused with ERROR in fab reset %0d still changed the staged mask", it));
      if (slot_match[2 * it] && !slot_match[2 * it + 1])
        news++;
      else if (!slot_match[2 * it] && slot_match[2 * it + 1])
        olds++;
      else
        fail($sformatf("after fab reset %0d the staged mask is neither the old nor the new one", it));
    end
    $display("fab reset during commit: %0d took the new mask, %0d kept the old one", news, olds);
    snapshot_check(1'b1);
  endtask

  // Counter clear and core reset while software takes snapshots
  task automatic test_counters();
    int first;
    bit aborted;
    bit reset_passed;
    logic [31:0] data;
    logic [31:0] status;
    first = load_cases("workload.hex");
    power_up(0);
    start_decoding(first);
    set_ingress(30, 6);
    set_egress(1, 60, 1);

    // Take snapshots and clears during traffic
    plan_clear();
    plan_normal(first);
    plan_add(first + 1, 30, 29);
    plan_normal(first + 2);
    plan_normal(first + 3);
    plan_add(first + 4, 64, -1);
    plan_normal(first + 5);
    plan_normal(first + 6);
    fork
      run_plan_checked();
      begin
        int round;
        round = 0;
        fab_wait(20);
        while (stream_running || expect_pending() > 0) begin
          if (round % 4 == 3)
            clear_counters();
          snapshot_check(1'b0);
          fab_wait(random_range(10, 300));
          round++;
        end
      end
    join
    wait_outputs();
    snapshot_check(1'b1);

    // Clear then snapshot with no event between
    clear_counters();
    snapshot_check(1'b1);
    if (snapshot_codewords != 0 || snapshot_frames != 0)
      fail("counters are not zero after CLEAR and SNAP");

    // Clear and snapshot in one write
    plan_clear();
    plan_normal(first + 7);
    plan_add(first + 8, 5, 4);
    run_plan_checked();
    wait_outputs();
    snapshot_check(1'b1);
    clear_window_open();
    reg_write(ADDR_CTRL, enable_shadow | CTRL_CLEAR | CTRL_SNAP);
    wait_status_clear(CLEAR_BUSY | SNAP_BUSY, "CLEAR_BUSY and SNAP_BUSY");
    clear_window_close();
    reg_read(ADDR_CODEWORDS, data);
    if (data != 0 && data != 1)
      fail($sformatf("CODEWORDS %0d after SNAP with CLEAR, expected 1 before the clear or 0 after", data));
    reg_read(ADDR_FRAME_ERRORS, status);
    if (!((data == 0 && status == 0) || (data == 1 && status == 1)))
      fail($sformatf("snapshot of CODEWORDS %0d and FRAME_ERRORS %0d is not one consistent snapshot", data, status));
    $display("SNAP with CLEAR holds the counters %s the clear", data == 0 ? "after" : "before");
    snapshot_check(1'b1);

    // Read a counter while its snapshot is in flight
    plan_clear();
    plan_normal(first + 9);
    run_plan_checked();
    wait_outputs();
    reg_write(ADDR_CTRL, enable_shadow | CTRL_SNAP);
    reg_read(ADDR_CODEWORDS, data);
    if (data != 0 && data != 1)
      fail($sformatf("CODEWORDS %0d during a snapshot, expected the old 0 or the new 1", data));
    wait_status_clear(SNAP_BUSY, "SNAP_BUSY");
    reg_check(ADDR_CODEWORDS, 32'h1, "CODEWORDS after the snapshot");
    snapshot_codewords = 1;

    // Reset the core while snapshots run
    plan_clear();
    for (int r = 10; r < 15; r++)
      plan_normal(first + r);
    reset_passed = 1'b0;
    fork
      run_plan(aborted);
      begin
        core_wait(random_range(1500, 3500));
        core_reset_assert();
        core_wait(random_range(10, 60));
        fab_wait(12);
        core_reset_release();
        reset_passed = 1'b1;
      end
      begin
        fab_wait(random_range(5, 40));
        while (!reset_passed) begin
          snapshot_check(1'b0);
          fab_wait(random_range(5, 100));
        end
      end
    join
    wait_outputs();
    commit_record_mask(first);

    // Snapshot during a core reset completes after it
    plan_clear();
    plan_normal(first + 15);
    run_plan_checked();
    wait_outputs();
    snapshot_check(1'b1);
    core_reset_assert();
    fab_wait(8);
    reg_write(ADDR_CTRL, enable_shadow | CTRL_SNAP);
    fab_wait(6);
    reg_read(ADDR_STATUS, status);
    if ((status & (SNAP_BUSY | CORE_RESET)) != (SNAP_BUSY | CORE_RESET))
      fail($sformatf("STATUS %08h during a core reset with a snapshot queued", status));
    reg_check(ADDR_CODEWORDS, snapshot_codewords, "CODEWORDS keeps its snapshot during a core reset");
    core_reset_release();
    wait_status_clear(SNAP_BUSY, "SNAP_BUSY after a core reset");
    reg_check(ADDR_CODEWORDS, 32'h0, "CODEWORDS from a snapshot after a core reset");
    reg_check(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS from a snapshot after a core reset");
    snapshot_codewords = 0;
    snapshot_frames = 0;
    snapshot_generation = clear_generation;
    commit_record_mask(first);
    plan_clear();
    plan_normal(first + 1);
    plan_add(first + 2, 64, -1);
    plan_normal(first + 3);
    run_plan_checked();
    wait_outputs();
    snapshot_check(1'b1);
  endtask

  // Power-up with both resets, released in either order
  task automatic test_power_up();
    int first;
    logic [31:0] status;
    first = load_cases("workload.hex");
    fab_wait(12);
    ports_armed = 1'b1;
    fab_wait(12);

    // Release the core first and access the slave while only the fab is in reset
    core_pin(1'b1, 0.05, 0.9);
    fab_wait(random_range(4, 10));
    fork
      ahb_single(1'b1, ADDR_MASK, 3'd2, 32'h1234_5678);
      begin
        fab_wait(random_range(4, 10));
        fab_pin(1'b1, 0.05, 0.45);
      end
    join
    if (!sequence_error[0] || sequence_in_reset[0])
      fail("a write held over fab reset at power-up is not answered ERROR after the reset");
    fab_wait(4);
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(ADDR_MASK, 32'h0, "MASK0 after a write during fab reset");
    reg_check(ADDR_CTRL, 32'h0, "CTRL after power-up");
    reg_check(ADDR_STATUS, 32'h0, "STATUS after power-up");
    reg_check(ADDR_CODEWORDS, 32'h0, "CODEWORDS after power-up");
    clear_window_close();

    // Assert both resets again and release the fab domain first
    fork
      core_pin(1'b0, 0.05, 0.9);
      fab_pin(1'b0, 0.05, 0.95);
    join
    clear_window_open();
    fab_wait(random_range(12, 20));
    fab_pin(1'b1, 0.05, 0.45);
    fab_wait(4);
    reg_read(ADDR_STATUS, status);
    if (status != CORE_RESET)
      fail($sformatf("STATUS %08h with only the core in reset", status));
    reg_check(ADDR_ID, ID_VALUE, "ID with the core in reset");
    for (int n = 0; n < 8; n++)
      reg_check(ADDR_MASK + 12'(4 * n), 32'h0, "MASK after power-up");
    core_pin(1'b1, 0.05, 0.9);
    fab_wait(6);
    wait_status_clear(CORE_RESET, "CORE_RESET");
    clear_window_close();

    // Decode after power-up
    start_decoding(first);
    set_egress(1, 80, 1);
    plan_clear();
    plan_normal(first);
    plan_normal(first + 1);
    run_plan_checked();
    wait_outputs();
    snapshot_check(1'b1);
  endtask

  // Four-state check of the control outputs after reset
  task automatic check_known(input string when);
    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast) ||
        $isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
      fail($sformatf("control output unknown %s: tready %b tvalid %b tlast %b hreadyout %b hresp %b", when,
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp));
  endtask

  task automatic test_xcheck();
    int first;
    bit aborted;
    first = load_cases("workload.hex");
    fab_wait(10);
    check_known("during reset");
    power_up(0);
    check_known("after reset");
    fork
      begin
        commit_record_mask(first);
        set_enable(1'b1);
        set_egress(1, 50, 1);
        expect_record(first, MODE_EXACT, 0);
        send_frame(first, 64, 63, 0, 0, aborted);
        core_wait(200);
      end
      begin
        repeat (600) begin
          @(negedge core_clk);
          check_known("after reset");
        end
      end
    join
  endtask

  // Run the chosen test
  initial begin
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len() * 7919);
    if (random_state == 0)
      random_state = 32'h1;
    record_count = 0;
    ingress_gap_percent = 0;
    ingress_gap_max = 1;
    randomize_high = 1'b0;
    substitute_minimum = 1'b0;
    stream_abort = 1'b0;
    stream_running = 1'b0;
    frame_position = 0;
    beats_accepted = 0;
    frame_error_count = 0;
    plan_size = 0;
    enable_shadow = 32'h0;
    ahb_lock = 1'b0;
    clear_generation = 0;
    clear_active = 1'b1;
    clear_begin = 0;
    clear_end = 0;
    previous_clear_begin = 0;
    snapshot_generation = 0;
    snapshot_codewords = 0;
    snapshot_frames = 0;
    foreach (staged_shadow[n])
      staged_shadow[n] = 32'h0;
    foreach (slot_match[n]) begin
      slot_match[n] = 1'b0;
      slot_done[n] = 1'b0;
    end

    // Hold both resets from power-up
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'h0;
    s_axis_tlast = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 32'h0;

    $display("test %s, seed %0d, SURV %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, SURV, core_period, fab_period);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "framing": test_framing();
      "ahb": test_ahb();
      "commit": test_commit();
      "saturated": test_saturated();
      "clash": test_clash();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "counters": test_counters();
      "power_up": test_power_up();
      "xcheck": test_xcheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_outputs();

    // Give the bound monitors two cycles for their own end-of-run checks
    run_ending = 1'b1;
    core_wait(2);
    errors += monitor_failures;

    $display("%0d codewords checked, %0d beats sent, %0d frame errors, %0d core cycles", done_count, beats_accepted, frame_error_count, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
