// Mask reload testbench with crossing skew

`timescale 1ns / 1ps

module tb_crossing_skew;

  localparam int SURV = 1;
  localparam int SCAN_CHAINS = 32;

  // Clocks of the 1g10 grade
  localparam realtime CORE_PERIOD = 0.909;
  localparam realtime CORE_HIGH = 0.455;
  localparam realtime FAB_PERIOD = 2.5;

  // First-beat edges and reload bound after a core reset, from the interface
  localparam int FIRST_EDGE = 4;
  localparam int HELD_FIRST_EDGE = 6;
  localparam realtime RELOAD_BOUND = 3 * FAB_PERIOD + 10 * CORE_PERIOD;

  // A first beat may still be accepted this long after the fab edge that clears CTRL.ENABLE: the
  // crossing's bound, three edges of a synchronizer that resolves late and the ingress's two registers
  localparam realtime ENABLE_SETTLE = 10.0;

  // Held mask, as far as the model knows
  localparam int HELD_NONE = 0;
  localparam int HELD_MAYBE = 1;
  localparam int HELD_YES = 2;

  // Register offsets
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CONFIG = 12'h00C;
  localparam logic [11:0] MASK0 = 12'h020;

  typedef logic [255:0] mask_t;

  localparam mask_t ZERO = '0;

  // Ports and wiring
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
  logic         core_enable;
  logic [255:0] staged_mask;
  logic         frame_error;
  logic         parity_error;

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

  // Mirror the reset scheme of the top
  pacd_sync #(.WIDTH(1)) u_core_reset_sync (.clk(core_clk), .d(core_rst_n), .q(core_rst_sync_n));
  assign core_close = !core_rst_sync_n;
  always_ff @(posedge core_clk) core_rst <= core_close;

  pacd_sync #(.WIDTH(1)) u_fab_reset_sync (.clk(fab_clk), .d(fab_rst_n), .q(fab_rst_sync_n));
  assign fab_close = !fab_rst_sync_n;
  always_ff @(posedge fab_clk) fab_rst <= fab_close;

  assign ahb_hready = ahb_hreadyout;

  pacd_ahb #(
    .SURV        (SURV),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_ahb (
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .fab_close       (fab_close),
    .core_reset_seen (core_reset_seen),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .ctrl_enable     (ctrl_enable),
    .mask_words      (mask_words),
    .commit_request  (commit_request),
    .clear_request   (clear_request),
    .snap_request    (snap_request),
    .commit_busy     (commit_busy),
    .clear_busy      (clear_busy),
    .snap_busy       (snap_busy),
    .snap_load       (snap_load),
    .snap_counters   (snap_counters)
  );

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
    .enable          (core_enable),
    .staged_mask     (staged_mask),
    .codeword_done   (1'b0),
    .frame_error     (frame_error),
    .parity_error    (parity_error)
  );

  pacd_ingress u_ingress (
    .clk           (core_clk),
    .test_enable   (1'b0),
    .rst           (core_rst),
    .port_close    (core_close),
    .enable        (core_enable),
    .staged_mask   (staged_mask),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .ld_valid      (ld_valid),
    .ld_index      (ld_index),
    .ld_data       (ld_data),
    .ld_done       (ld_done),
    .ld_mask       (ld_mask),
    .ch_empty      (ch_empty),
    .frame_error   (frame_error),
    .parity_error  (parity_error)
  );

  // Random numbers, one stream for each process, so that a seed gives the same run whatever order the
  // simulator runs the processes in
  int unsigned seed = 1;
  longint unsigned scenario_state;
  longint unsigned source_state;
  longint unsigned channel_state;
  longint unsigned payload_state;

  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic longint unsigned start_state(longint unsigned salt);
    longint unsigned mixed;
    mixed = (longint'(seed) * 64'h9e37_79b9_7f4a_7c15) ^ (salt * 64'hbf58_476d_1ce4_e5b9);
    mixed ^= mixed >> 31;
    mixed *= 64'h94d0_49bb_1331_11eb;
    mixed ^= mixed >> 29;
    return (mixed == 0) ? 64'd1 : mixed;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(next_random(scenario_state) % longint'(limit));
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic realtime random_time(realtime low, realtime high);
    return low + (high - low) * real'(random_below(1_000_001)) / 1.0e6;
  endfunction

  function automatic logic [31:0] random_word();
    return 32'(next_random(scenario_state) >> 17);
  endfunction

  // Clocks, with a fab_clk low phase stretched on request to move the phase between the domains
  realtime fab_stretch = 0.0;

  task automatic run_core_clock(realtime phase);
    #(phase);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  endtask

  task automatic run_fab_clock(realtime phase);
    #(phase);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2 + fab_stretch);
      fab_stretch = 0.0;
    end
  endtask

  // Checks and counts
  int errors = 0;
  int errors_shown = 0;
  int scenario = 0;
  string scenario_name = "power-up";
  bit break_check = 1'b0;
  int revision = -1;
  string first_error = "";

  task automatic fail(string message);
    errors++;
    if (first_error == "") begin
      first_error = $sformatf("%0.3f ns: %s", $realtime, message);
    end
    if (errors_shown < 12) begin
      errors_shown++;
      $display("crossing_skew: ERROR at %0.3f ns, scenario %0d (%s): %s", $realtime, scenario, scenario_name, message);
    end
  endtask

  // Staged mask model
  mask_t image = '0;
  mask_t allowed[$];
  mask_t outstanding[$];
  mask_t last_commit[$];
  mask_t held_set[$];
  bit legal[mask_t];
  string origin[mask_t];
  int held_state = HELD_NONE;
  int commits = 0;
  bit commit_open = 1'b0;
  int commit_core_resets = 0;
  int commit_fab_resets = 0;
  bit zero_since_commit = 1'b0;
  bit zero_possible = 1'b0;
  bit zero_at_enable = 1'b0;
  bit enable_written = 1'b0;
  realtime enable_off_deadline = 0.0;
  int core_resets = 0;
  int fab_resets = 0;
  realtime fab_reset_time = -1.0e6;
  bit held_rule = 1'b0;
  int reset_fab_resets = 0;

  function automatic bit contains(const ref mask_t set[$], input mask_t value);
    foreach (set[k]) begin
      if (set[k] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void add_to(ref mask_t set[$], input mask_t value);
    if (!contains(set, value)) begin
      set.push_back(value);
    end
  endfunction

  function automatic void add_all(ref mask_t set[$], input mask_t more[$]);
    foreach (more[k]) begin
      add_to(set, more[k]);
    end
  endfunction

  function automatic string describe(mask_t value);
    if (origin.exists(value)) begin
      return origin[value];
    end
    return $sformatf("a mask no commit sampled (%0d bits set)", $countones(value));
  endfunction

  function automatic string describe_set(const ref mask_t set[$]);
    string text = "";
    foreach (set[k]) begin
      text = {text, (k == 0) ? "" : ", ", describe(set[k])};
    end
    return text;
  endfunction

  // Note a mask that a commit can sample
  function automatic void note_candidate(mask_t value, string label);
    legal[value] = 1'b1;
    if (!origin.exists(value)) begin
      origin[value] = label;
    end
    add_to(last_commit, value);
    add_to(outstanding, value);
    add_to(allowed, value);
    add_to(held_set, value);
  endfunction

  function automatic void note_commit_write();
    commits++;
    last_commit.delete();
    commit_open = 1'b1;
    commit_core_resets = core_resets;
    commit_fab_resets = fab_resets;
    zero_since_commit = 1'b0;
    if (held_state == HELD_NONE) begin
      held_state = HELD_MAYBE;
    end
    note_candidate(image, $sformatf("the mask of commit %0d", commits));
  endfunction

  function automatic void note_mask_write(int word, logic [31:0] value);
    image[32 * word +: 32] = value;
    if (commit_open) begin
      note_candidate(image, $sformatf("the mask of commit %0d with a later MASKn write", commits));
    end
  endfunction

  function automatic void note_enable_write(bit value);
    if (value && !enable_written && zero_at_enable) begin
      add_to(allowed, ZERO);
      zero_at_enable = 1'b0;
    end
    if (!value && enable_written) begin
      enable_off_deadline = $realtime + FAB_PERIOD + ENABLE_SETTLE;
    end
    enable_written = value;
  endfunction

  // Take the commit as landed once COMMIT_BUSY reads 0
  function automatic void note_commit_done();
    if (!commit_open || commit_fab_resets != fab_resets) begin
      return;
    end
    allowed = last_commit;
    if (zero_since_commit) begin
      add_to(allowed, ZERO);
    end
    held_set = last_commit;
    held_state = HELD_YES;
    outstanding.delete();
    commit_open = 1'b0;
    if (commit_core_resets == core_resets) begin
      zero_possible = 1'b0;
      zero_at_enable = 1'b0;
    end
  endfunction

  // A core reset clears the staged mask, and revision 1 reloads a held mask before the next first beat
  function automatic void note_core_reset();
    core_resets++;
    reset_fab_resets = fab_resets;
    zero_possible = 1'b1;
    // Take the revision 0 rule under +break, a wrong reference that must fail
    held_rule = revision == 1 && held_state == HELD_YES && !break_check;
    if (held_rule) begin
      allowed = held_set;
      add_all(allowed, outstanding);
    end
    else begin
      allowed.delete();
      allowed.push_back(ZERO);
      add_all(allowed, outstanding);
      zero_since_commit = 1'b1;
    end
  endfunction

  // A fab reset withdraws the handshakes, forgets the held mask and clears the registers
  function automatic void note_fab_reset();
    fab_resets++;
    fab_reset_time = $realtime;
    add_all(allowed, outstanding);
    outstanding.delete();
    commit_open = 1'b0;
    held_state = HELD_NONE;
    held_set.delete();
    image = '0;
    if (enable_written) begin
      enable_off_deadline = $realtime + FAB_PERIOD + ENABLE_SETTLE;
    end
    enable_written = 1'b0;
    zero_at_enable = zero_possible;
  endfunction

  always @(posedge fab_close) begin
    note_fab_reset();
  end

  // Crossing skew on the payload wires, which pass no synchronizer: each bit reaches the staged mask
  // after its own path delay, and the bench writes back the bits that the core sampled before they
  // arrived
  int payload_races = 0;
`ifdef CROSSING_SKEW
  localparam bit SKEW = 1'b1;
  int unsigned bound_ps = 909;
  int unsigned late_percent = 50;
  realtime payload_arrival[256];
  mask_t payload_now = '0;
  mask_t payload_before = '0;

  initial begin
    foreach (payload_arrival[b]) begin
      payload_arrival[b] = 0.0;
    end
  end

  always @(u_cdc.commit_payload) begin
    mask_t value;
    value = u_cdc.commit_payload;
    for (int b = 0; b < 256; b++) begin
      if (value[b] != payload_now[b]) begin
        payload_before[b] = payload_now[b];
        payload_arrival[b] = $realtime + real'(next_random(payload_state) % longint'(bound_ps + 1)) * 1ps;
      end
    end
    payload_now = value;
  end

  always @(posedge core_clk) begin
    mask_t captured;
    if (u_cdc.seen[0] && !core_rst) begin
      captured = payload_now;
      for (int b = 0; b < 256; b++) begin
        if ($realtime < payload_arrival[b]) begin
          captured[b] = payload_before[b];
        end
      end
      if (captured != payload_now) begin
        payload_races++;
        #0.01;
        u_cdc.staged_mask = captured;
      end
    end
  end
`else
  localparam bit SKEW = 1'b0;
`endif

  // Check the staged mask after each change, once any write-back of the edge has landed
  mask_t staged_checked = '0;
  int staged_changes = 0;

  always @(negedge core_clk) begin
    if (revision >= 0 && staged_mask != staged_checked) begin
      staged_checked = staged_mask;
      staged_changes++;
      if (!legal.exists(staged_mask)) begin
        fail($sformatf("staged mask holds %s, a mix of committed masks", describe(staged_mask)));
      end
    end
  end

  // Drive the stream, always valid, with one codeword in ten cut short
  int source_beat = 0;
  int source_length = 64;
  bit source_accepted = 1'b0;

  task automatic next_source_codeword();
    source_beat = 0;
    source_length = 64;
    if (next_random(source_state) % 10 == 0) begin
      source_length = 1 + int'(next_random(source_state) % 63);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_rst) begin
      next_source_codeword();
    end
    else if (source_accepted) begin
      source_beat++;
      if (source_beat >= source_length) begin
        next_source_codeword();
      end
    end
    source_accepted = 1'b0;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = 32'(next_random(source_state) >> 17);
    s_axis_tlast = source_beat == source_length - 1;
  end

  // Channel stand-in
  int channel_hold = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      ch_empty <= 1'b1;
      channel_hold = 0;
    end
    else if (ld_done) begin
      ch_empty <= 1'b0;
      channel_hold = 4 + int'(next_random(channel_state) % 30);
    end
    else if (!ch_empty) begin
      if (channel_hold > 0) begin
        channel_hold--;
      end
      else begin
        ch_empty <= 1'b1;
      end
    end
  end

  // First-beat checks
  int port_beat = 0;
  mask_t codeword_mask;
  mask_t loaded[$];
  bit after_reset = 1'b0;
  bit core_rst_before = 1'b0;
  int rise_edges = 0;
  realtime rise_time = 0.0;
  bit rise_alone = 1'b0;
  int rise_commits = 0;
  int rise_fab_resets = 0;
  int first_beats = 0;
  int held_first_beats = 0;
  int timed_first_beats = 0;
  realtime worst_latency = 0.0;
  int loaded_checks = 0;
  realtime latency_allowance = 0.0;

  // Leave untimed a first beat accepted after a new reset pulse starts and before it reaches the
  // ingress, which belongs to the reset before
  always @(negedge core_rst_n) begin
    after_reset = 1'b0;
  end

  always @(posedge core_rst_n) begin
    rise_time = $realtime;
    rise_edges = 0;
    rise_alone = revision == 1 && held_state == HELD_YES && !commit_open && enable_written && !fab_close
        && $realtime > fab_reset_time + 50.0;
    rise_commits = commits;
    rise_fab_resets = fab_resets;
  end

  task automatic check_first_beat(mask_t bound);
    bit held;
    first_beats++;
    if (!contains(allowed, bound)) begin
      fail($sformatf("first beat binds %s, where the specification allows %s", describe(bound), describe_set(allowed)));
    end
    if (!enable_written && $realtime > enable_off_deadline) begin
      fail("first beat accepted while CTRL.ENABLE is 0");
    end

    // Time the first beat after a core reset. A fab reset since then forgets the held mask, and the
    // first beat may come as in revision 0.
    if (after_reset) begin
      after_reset = 1'b0;
      held = held_rule && fab_resets == reset_fab_resets;
      if (bound != ZERO) begin
        zero_possible = 1'b0;
      end
      if (held) begin
        held_first_beats++;
      end
      if (rise_edges < (held ? HELD_FIRST_EDGE : FIRST_EDGE)) begin
        fail($sformatf("first beat at edge %0d after core_rst_n rose", rise_edges));
      end
      if (held && rise_alone && commits == rise_commits && fab_resets == rise_fab_resets && enable_written) begin
        timed_first_beats++;
        if ($realtime - rise_time > worst_latency) begin
          worst_latency = $realtime - rise_time;
        end
        if ($realtime - rise_time > RELOAD_BOUND + latency_allowance + 0.001) begin
          fail($sformatf("first beat %0.3f ns after core_rst_n rose, over the bound of %0.3f ns",
              $realtime - rise_time, RELOAD_BOUND + latency_allowance));
        end
      end
    end

    // Keep to one mask once no commit can still land
    if (outstanding.size() == 0 && $realtime > fab_reset_time + 30.0) begin
      allowed.delete();
      allowed.push_back(bound);
    end
  endtask

  always @(posedge core_clk) begin
    bit last;
    rise_edges++;

    // Check the mask of a codeword loaded into the channel, also at the edge a core reset starts
    if (ld_done && revision >= 0) begin
      loaded_checks++;
      if (loaded.size() == 0) begin
        fail("a codeword reached the channel that the bench did not send whole");
      end
      else if (ld_mask != loaded.pop_front()) begin
        fail($sformatf("codeword reached the channel with %s, not the mask its first beat bound", describe(ld_mask)));
      end
    end

    if (core_rst) begin
      if (!core_rst_before) begin
        note_core_reset();
      end
      port_beat = 0;
      loaded.delete();
      after_reset = 1'b1;
    end
    core_rst_before = core_rst;

    if (s_axis_tvalid && s_axis_tready) begin
      source_accepted = 1'b1;
      if (port_beat == 0) begin
        codeword_mask = staged_mask;
        if (revision >= 0) begin
          check_first_beat(staged_mask);
        end
      end
      last = s_axis_tlast || port_beat == 63;
      if (s_axis_tlast && port_beat == 63) begin
        loaded.push_back(codeword_mask);
      end
      port_beat = last ? 0 : port_beat + 1;
    end
  end

  // Bus master
  int first_cycle_commits = 0;
  bit commit_when_idle = 1'b0;

  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                        output bit clean);
    int resets_before;
    bit closed;
    resets_before = fab_resets;
    @(negedge fab_clk);
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
    end
    closed = fab_close;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    closed |= fab_close;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
      closed |= fab_close;
    end
    read_data = ahb_hrdata;
    clean = !ahb_hresp && !closed && fab_resets == resets_before;
  endtask

  // Write a register and note the write in the model. A write that a fab reset met has no effect,
  // but a commit in it may have started and been withdrawn.
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit clean;
    mask_t image_before;

    // Queue no commit behind another where software waits for COMMIT_BUSY first. Such software drops
    // the commit where COMMIT_BUSY stays 1, as it does while the core is held in reset.
    if (commit_when_idle && address == CTRL && data[1]) begin
      wait_commit_idle(clean);
      if (!clean) begin
        idle_commits_dropped++;
        return;
      end
    end
    image_before = image;
    access(1'b1, address, data, unused, clean);
    if (!clean) begin
      if (address == CTRL && data[1]) begin
        legal[image_before] = 1'b1;
        add_to(allowed, image_before);
      end
      return;
    end
    if (address == CTRL) begin
      if (data[1]) begin
        note_commit_write();
      end
      note_enable_write(data[0]);
    end
    else if (address >= MASK0 && address < MASK0 + 12'h20) begin
      note_mask_write(int'(address - MASK0) / 4, data);
    end
  endtask

  task automatic write_masks(int words);
    for (int k = 0; k < words; k++) begin
      write_register(MASK0 + 12'(4 * random_below(8)), random_word());
    end
  endtask

  // Read STATUS until COMMIT_BUSY is 0, for 300 reads at most
  int idle_commits_dropped = 0;

  task automatic wait_commit_idle(output bit idle);
    logic [31:0] status;
    bit clean;
    idle = 1'b0;
    for (int polls = 0; polls < 300; polls++) begin
      access(1'b0, STATUS, '0, status, clean);
      if (clean && !status[0]) begin
        note_commit_done();
        idle = 1'b1;
        return;
      end
    end
  endtask

  // Read STATUS until COMMIT_BUSY is 0, or until a fab reset withdraws the commit
  task automatic wait_commit_done();
    logic [31:0] status;
    bit clean;
    int resets_before;
    resets_before = fab_resets;
    for (int polls = 0; polls < 300; polls++) begin
      access(1'b0, STATUS, '0, status, clean);
      if (fab_resets != resets_before) begin
        return;
      end
      if (clean && !status[0]) begin
        note_commit_done();
        return;
      end
    end
    fail("STATUS.COMMIT_BUSY stayed 1 for 300 reads");
  endtask

  // Resets
  task automatic core_reset_pulse(realtime width);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_pulse(realtime width);
    fab_rst_n = 1'b0;
    #(width);
    fab_rst_n = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    while (core_close || core_rst || fab_close || fab_rst || !core_rst_n || !fab_rst_n) begin
      @(posedge fab_clk);
    end
    repeat (2) @(posedge fab_clk);
  endtask

  // Commit a fresh mask with ENABLE set, from both domains out of reset
  task automatic settle();
    scenario_name = "settle";
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_out_of_reset();
    fab_stretch = random_time(0.0, FAB_PERIOD);
    write_masks(1 + random_below(8));
    write_register(CTRL, 32'h3);
    wait_commit_done();
    if (held_state != HELD_YES || !enable_written) begin
      fail("the settling commit did not complete");
    end
    #(random_time(20.0, 80.0));
  endtask

  // Scenarios
  int kind_counts[6];
  int kind_failures[6];
  int waiting_fab_resets = 0;

  // Core reset in mid-traffic, sometimes one edge long, sometimes twice, with mask writes that are
  // not committed
  task automatic core_reset_alone();
    fork
      begin
        if (chance(50)) begin
          #(random_time(0.0, 30.0));
          write_masks(1 + random_below(3));
        end
      end
      begin
        #(random_time(0.0, 10.0));
        core_reset_pulse(chance(30) ? random_time(0.05, 1.0) : random_time(1.0, 60.0));
        // Start a second reset once the first has left the core, so that each first beat follows one
        // reset pulse
        if (chance(25)) begin
          repeat (6) @(posedge core_clk);
          wait (!core_rst);
          #(random_time(0.0, 15.0));
          core_reset_pulse(random_time(2.0, 20.0));
        end
      end
    join
    #(random_time(30.0, 80.0));
  endtask

  // COMMIT and mask writes before, during and just after a core reset
  task automatic commit_near_core_reset();
    fork
      begin
        #(random_time(0.0, 40.0));
        core_reset_pulse(random_time(0.3, 40.0));
      end
      begin
        #(random_time(0.0, 50.0));
        write_masks(1 + random_below(4));
        write_register(CTRL, 32'h3);
        if (chance(40)) begin
          write_masks(1 + random_below(2));
        end
        if (chance(30)) begin
          write_register(CTRL, 32'h3);
        end
        wait_commit_done();
      end
    join
    #(random_time(20.0, 60.0));
  endtask

  // Fab reset while the core waits for its reload, inside or after a core reset
  task automatic fab_reset_during_reload();
    realtime core_width;
    realtime fab_start;
    bit short_reset;
    short_reset = chance(70);
    core_width = short_reset ? random_time(0.05, 6.0) : random_time(10.0, 40.0);
    fab_start = short_reset ? random_time(0.0, 18.0) : core_width + random_time(-10.0, 6.0);
    if (fab_start < 0.0) begin
      fab_start = 0.0;
    end
    fork
      core_reset_pulse(core_width);
      begin
        #(fab_start);
        fab_reset_pulse(random_time(0.3, 8.0));
      end
    join
    wait_out_of_reset();
    #(random_time(5.0, 40.0));
    if (chance(60)) begin
      write_masks(1 + random_below(8));
      write_register(CTRL, 32'h3);
      wait_commit_done();
    end
    else begin
      write_register(CTRL, 32'h1);
    end
    #(random_time(30.0, 60.0));
  endtask

  // COMMIT in the first fab_clk cycles after a fab reset that meets a core reset with a handshake
  // waiting in the core
  task automatic commit_after_fab_reset();
    realtime edge_time;
    realtime fab_fall;
    realtime fab_rise;
    realtime core_rise;
    core_rst_n = 1'b0;
    #(random_time(20.0, 40.0));
    if (chance(50)) begin
      write_masks(1 + random_below(4));
      write_register(CTRL, chance(50) ? 32'h3 : 32'h2);
    end
    #(random_time(5.0, 20.0));

    // Straddle one fab edge with the reset pulse, or a few
    @(posedge fab_clk);
    edge_time = $realtime + FAB_PERIOD;
    fab_fall = edge_time - random_time(0.05, 2.45);
    fab_rise = edge_time + (chance(85) ? random_time(0.05, 2.45) : random_time(2.5, 8.0));
    core_rise = edge_time + random_time(4.0, 10.0);
    fork
      begin
        #(fab_fall - $realtime);
        fab_rst_n = 1'b0;
        #(fab_rise - $realtime);
        fab_rst_n = 1'b1;
      end
      begin
        #(core_rise - $realtime);
        core_rst_n = 1'b1;
      end
      begin
        fork
          wait (fab_close);
          #20.0;
        join_any
        disable fork;
        if (fab_close) begin
          wait (!fab_close);
          if (chance(85)) begin
            first_cycle_commits++;
          end
          else begin
            repeat (1 + random_below(2)) @(posedge fab_clk);
          end
        end
        write_register(CTRL, chance(50) ? 32'h3 : 32'h2);
        wait_commit_done();
      end
    join
    wait_out_of_reset();
    if (chance(50)) begin
      write_masks(1 + random_below(8));
      write_register(CTRL, 32'h3);
      wait_commit_done();
    end
    else begin
      write_register(CTRL, 32'h1);
    end
    #(random_time(20.0, 50.0));
  endtask

  // Core reset around the acknowledge of a commit, with a second commit of another mask written
  // right behind it
  task automatic core_reset_at_acknowledge();
    write_masks(1 + random_below(4));
    write_register(CTRL, 32'h3);
    fork
      begin
        write_masks(1);
        write_register(CTRL, 32'h3);
        wait_commit_done();
      end
      begin
        #(random_time(0.0, 12.0));
        core_reset_pulse(random_time(2.0, 12.0));
      end
    join
    #(random_time(20.0, 60.0));
  endtask

  // Fab reset during a commit handshake in mid-traffic
  task automatic fab_reset_during_commit();
    write_masks(1 + random_below(8));
    fork
      write_register(CTRL, 32'h3);
      begin
        #(random_time(0.0, 12.0));
        fab_reset_pulse(random_time(0.3, 6.0));
      end
    join
    wait_out_of_reset();
    #(random_time(5.0, 30.0));
    if (chance(50)) begin
      write_register(CTRL, 32'h1);
    end
    else begin
      write_masks(1 + random_below(8));
      write_register(CTRL, 32'h3);
      wait_commit_done();
    end
    #(random_time(30.0, 60.0));
  endtask

  // Count a fab reset that meets a core waiting for its reload
  always @(posedge fab_close) begin
    if (held_rule && (after_reset || core_rst)) begin
      waiting_fab_resets++;
    end
  end

  // Run
  int scenarios = 400;
  int failed_scenarios = 0;
  int scenario_errors = 0;
  string kind_names[6] = '{"core reset alone", "commit near a core reset", "fab reset during the reload",
                           "commit after a fab reset", "fab reset during a commit", "core reset at an acknowledge"};

  initial begin
    logic [31:0] config_value;
    bit clean;
    int errors_before;
    int kind;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scenarios=%d", scenarios));
`ifdef CROSSING_SKEW
    // Allow one more edge at each crossing of the reload's path (the reset pin, the core's request
    // for its mask and the reload's request) where the synchronizers can resolve late
    void'($value$plusargs("crossing_bound_ps=%d", bound_ps));
    void'($value$plusargs("late_percent=%d", late_percent));
    if (late_percent > 0) begin
      latency_allowance = 2 * CORE_PERIOD + FAB_PERIOD;
    end
`endif
    if ($test$plusargs("commit_when_idle")) begin
      commit_when_idle = 1'b1;
      $display("crossing_skew: every COMMIT waits for STATUS.COMMIT_BUSY to read 0");
    end
    if ($test$plusargs("break")) begin
      break_check = 1'b1;
      $display("crossing_skew: broken reference selected, this run must fail");
    end
    scenario_state = start_state(1);
    source_state = start_state(2);
    channel_state = start_state(3);
    payload_state = start_state(4);
    $display("crossing_skew: seed %0d, %0d scenarios, crossing skew %s", seed, scenarios, SKEW ? "on" : "off");

    // Start the clocks at random phases and power up with both resets
    fork
      run_core_clock(random_time(0.0, CORE_PERIOD));
      run_fab_clock(random_time(0.0, FAB_PERIOD));
    join_none
    legal[ZERO] = 1'b1;
    origin[ZERO] = "the zero mask";
    allowed.push_back(ZERO);
    #(random_time(20.0, 40.0));
    fab_rst_n = 1'b1;
    #(random_time(0.0, 10.0));
    core_rst_n = 1'b1;
    wait_out_of_reset();

    // Take the revision from CONFIG
    access(1'b0, CONFIG, '0, config_value, clean);
    if (!clean || (config_value[31:16] != 16'd0 && config_value[31:16] != 16'd1)) begin
      $fatal(1, "crossing_skew: CONFIG reads %h, no known revision", config_value);
    end
    revision = int'(config_value[31:16]);
    $display("crossing_skew: CONFIG gives revision %0d", revision);

    settle();
    for (scenario = 1; scenario <= scenarios; scenario++) begin
      errors_before = errors;
      first_error = "";
      kind = random_below(6);
      kind_counts[kind]++;
      scenario_name = kind_names[kind];
      case (kind)
        0: core_reset_alone();
        1: commit_near_core_reset();
        2: fab_reset_during_reload();
        3: commit_after_fab_reset();
        4: fab_reset_during_commit();
        default: core_reset_at_acknowledge();
      endcase
      settle();
      scenario_errors += errors - errors_before;
      if (errors != errors_before) begin
        failed_scenarios++;
        kind_failures[kind]++;
        if (failed_scenarios <= 40) begin
          $display("crossing_skew: scenario %0d (%s) failed, first at %s", scenario, kind_names[kind], first_error);
        end
      end
      if (scenario % 100 == 0) begin
        $display("crossing_skew: %0d scenarios run, %0d failed", scenario, failed_scenarios);
      end
    end
    scenario = scenarios;

    // Fail a run that never reached the cases it is for
    if (first_beats == 0 || loaded_checks == 0 || staged_changes == 0) begin
      fail("no first beat, channel load or staged mask change was checked");
    end
    if (revision == 1 && (held_first_beats == 0 || timed_first_beats == 0 || waiting_fab_resets == 0)) begin
      fail("no first beat after a reload, or no fab reset met a core waiting for its reload");
    end
    if (first_cycle_commits == 0 && !commit_when_idle) begin
      fail("no COMMIT came in the first fab_clk cycle after a fab reset");
    end

    $display("crossing_skew: scenarios by kind: %0d, %0d, %0d, %0d, %0d, %0d", kind_counts[0], kind_counts[1],
        kind_counts[2], kind_counts[3], kind_counts[4], kind_counts[5]);
    $display("crossing_skew: %0d first beats checked, %0d after a reload, %0d timed (worst %0.3f ns, bound %0.3f ns)",
        first_beats, held_first_beats, timed_first_beats, worst_latency, RELOAD_BOUND + latency_allowance);
    $display("crossing_skew: %0d channel loads, %0d staged mask changes, %0d fab resets met a waiting core, %0d first-cycle commits, %0d payload races",
        loaded_checks, staged_changes, waiting_fab_resets, first_cycle_commits, payload_races);
    $display("crossing_skew: failed scenarios by kind: %0d, %0d, %0d, %0d, %0d, %0d", kind_failures[0], kind_failures[1],
        kind_failures[2], kind_failures[3], kind_failures[4], kind_failures[5]);
    if (commit_when_idle) begin
      $display("crossing_skew: %0d commits dropped while COMMIT_BUSY stayed 1", idle_commits_dropped);
    end
    $display("crossing_skew: %0d errors outside the scenarios", errors - scenario_errors);
    $display("crossing_skew: %0d scenarios, %0d failed", scenarios, failed_scenarios);
    if (errors == 0) begin
      $display("crossing_skew: PASS");
    end
    else begin
      $fatal(1, "crossing_skew: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
