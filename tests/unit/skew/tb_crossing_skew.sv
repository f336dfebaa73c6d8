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

  // The core can still see a commit request that a fab reset withdrew this long after the fab domain
  // sees the reset: two fab_clk edges until the request falls, then the crossing's bound and three
  // edges of a synchronizer that resolves late
  localparam realtime WITHDRAWN_SETTLE = 2 * FAB_PERIOD + 4 * CORE_PERIOD;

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
  logic         codeword_event = 1'b0;
  logic         frame_event = 1'b0;
  logic         parity_event = 1'b0;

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
    .codeword_done   (codeword_event),
    .frame_error     (frame_event),
    .parity_error    (parity_event)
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
  longint unsigned event_state;
  longint unsigned snapshot_state;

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
  realtime withdrawn_until[mask_t];
  mask_t released[$];
  realtime release_after = 0.0;
  int withdrawn_releases = 0;
  int withdrawn_taken = 0;
  realtime latest_taken = 0.0;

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

  // A core reset clears the staged mask, and revisions 1 and 2 reload a held mask before the next first beat
  function automatic void note_core_reset();
    core_resets++;
    reset_fab_resets = fab_resets;
    zero_possible = 1'b1;
    released.delete();
    // Take the revision 0 rule under +break, a wrong reference that must fail
    held_rule = revision >= 1 && held_state == HELD_YES && !break_check;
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

  // Allow the mask of a commit that a fab reset withdrew after a core reset too, where the core leaves
  // the reset while it can still see the request. The core then takes the payload, whose register has
  // no reset and still holds that whole mask.
  function automatic void note_withdrawn(mask_t value, realtime deadline);
    if (!withdrawn_until.exists(value) || withdrawn_until[value] < deadline) begin
      withdrawn_until[value] = deadline;
    end
  endfunction

  function automatic void note_core_release();
    released.delete();
    foreach (withdrawn_until[value]) begin
      if ($realtime <= withdrawn_until[value] + 0.001) begin
        add_to(allowed, value);
        released.push_back(value);
      end
    end
    if (released.size() > 0) begin
      withdrawn_releases++;
      release_after = $realtime - fab_reset_time;
    end
  endfunction

  // A fab reset withdraws the handshakes, forgets the held mask and clears the registers
  function automatic void note_fab_reset();
    mask_t expired[$];
    fab_resets++;
    fab_reset_time = $realtime;
    add_all(allowed, outstanding);

    // Drop the withdrawn commits of earlier resets
    foreach (withdrawn_until[value]) begin
      if (withdrawn_until[value] < $realtime) begin
        expired.push_back(value);
      end
    end
    foreach (expired[k]) begin
      withdrawn_until.delete(expired[k]);
    end
    foreach (outstanding[k]) begin
      note_withdrawn(outstanding[k], $realtime + WITHDRAWN_SETTLE);
    end
    released.delete();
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
  int snapshot_races = 0;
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

  // Give the snapshot payload the same skew on its way to the fab registers
  realtime snapshot_arrival[96];
  logic [95:0] snapshot_now;
  logic [95:0] snapshot_before;

  initial begin
    foreach (snapshot_arrival[b]) begin
      snapshot_arrival[b] = 0.0;
    end
    #0.002;
    snapshot_now = u_cdc.snap_counters;
    snapshot_before = snapshot_now;
  end

  always @(u_cdc.snap_counters) begin
    logic [95:0] value;
    value = u_cdc.snap_counters;
    for (int b = 0; b < 96; b++) begin
      if (value[b] !== snapshot_now[b]) begin
        snapshot_before[b] = snapshot_now[b];
        snapshot_arrival[b] = $realtime + real'(next_random(snapshot_state) % longint'(bound_ps + 1)) * 1ps;
      end
    end
    snapshot_now = value;
  end

  always @(posedge fab_clk) begin
    logic [95:0] captured;
    if (snap_load && !fab_rst) begin
      captured = snapshot_now;
      for (int b = 0; b < 96; b++) begin
        if ($realtime < snapshot_arrival[b]) begin
          captured[b] = snapshot_before[b];
        end
      end
      if (captured !== snapshot_now) begin
        snapshot_races++;
        #0.01;
        u_ahb.counter = captured;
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
      if (staged_mask != ZERO && contains(released, staged_mask)) begin
        withdrawn_taken++;
        if (release_after > latest_taken) begin
          latest_taken = release_after;
        end
        released.delete();
      end
    end
  end

  // Whole payloads the staged mask may hold while a reload meets a second core reset: zero, the reload's
  // payload and the mask of the COMMIT queued behind it
  bit reload_check = 1'b0;
  mask_t reload_payloads[$];
  mask_t reload_checked = '0;

  always @(negedge core_clk) begin
    if (reload_check && staged_mask != reload_checked) begin
      reload_checked = staged_mask;
      if (!contains(reload_payloads, staged_mask)) begin
        fail($sformatf("staged mask holds %s, not the whole payload of the reload or of the queued commit",
            describe(staged_mask)));
      end
    end
  end

  // Note the start of the reload, the COMMIT queued behind it and where the second reset meets it
  bit reload_watch = 1'b0;
  bit reload_started = 1'b0;
  bit queue_watch = 1'b0;
  bit second_reset_armed = 1'b0;
  bit second_reset_before = 1'b0;
  int core_edges = 0;
  int acknowledge_edge = -1;
  realtime acknowledge_time = 0.0;
  realtime second_fall_time = 0.0;
  int reload_idle_reads = 0;
  int reload_queued_commits = 0;
  int reload_falls_before = 0;
  int reload_falls_after = 0;
  int reload_resets_before = 0;
  int reload_resets_after = 0;
  int reload_resets_late = 0;

  always @(posedge commit_busy) begin
    if (reload_watch) begin
      reload_watch = 1'b0;
      reload_started = 1'b1;
    end
  end

  always @(posedge fab_clk) begin
    if (queue_watch && commit_request) begin
      queue_watch = 1'b0;
      if (commit_busy) begin
        reload_queued_commits++;
      end
    end
  end

  // Count the second reset's first core edge from the edge that acknowledges the reload, or would have
  always @(posedge core_clk) begin
    core_edges++;
    if (reload_check && acknowledge_edge < 0 && u_cdc.request_seen[0] && !core_rst) begin
      acknowledge_edge = core_edges;
      acknowledge_time = $realtime;
    end
    if (second_reset_armed && core_rst && !second_reset_before) begin
      second_reset_armed = 1'b0;
      if (acknowledge_edge < 0) begin
        reload_resets_before++;
      end
      else if (core_edges - acknowledge_edge <= 4) begin
        reload_resets_after++;
      end
      else begin
        reload_resets_late++;
      end
    end
    second_reset_before = core_rst;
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
    rise_alone = revision >= 1 && held_state == HELD_YES && !commit_open && enable_written && !fab_close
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

    // Bind one whole payload, and never zero while a mask is held
    if (reload_check && (!contains(reload_payloads, bound) || (revision >= 1 && bound == ZERO))) begin
      fail($sformatf("first beat binds %s, not the whole payload of the reload or of the queued commit",
          describe(bound)));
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
    else if (core_rst_before) begin
      note_core_release();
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
  bit write_clean = 1'b0;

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
    write_clean = 1'b0;
    if (commit_when_idle && address == CTRL && data[1]) begin
      wait_commit_idle(clean);
      if (!clean) begin
        idle_commits_dropped++;
        return;
      end
    end
    image_before = image;
    access(1'b1, address, data, unused, clean);
    write_clean = clean;
    if (!clean) begin
      if (address == CTRL && data[1]) begin
        legal[image_before] = 1'b1;
        add_to(allowed, image_before);
        note_withdrawn(image_before, fab_reset_time + WITHDRAWN_SETTLE);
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
  int kind_counts[8];
  int kind_failures[8];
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

  // Second core reset as the core acknowledges a reload. Software read STATUS just before the reload
  // started, saw COMMIT_BUSY at 0 and wrote MASKn and COMMIT, so the COMMIT is queued behind the reload.
  task automatic core_reset_at_reload_acknowledge();
    logic [31:0] status;
    bit clean;
    bit idle;
    bit long_first;
    mask_t queued;
    int commits_before;

    // Allow zero and the held mask, and the queued mask once it is written
    reload_payloads.delete();
    reload_payloads.push_back(ZERO);
    add_all(reload_payloads, held_set);
    reload_checked = ~staged_mask;
    reload_check = 1'b1;
    reload_started = 1'b0;
    reload_watch = 1'b1;
    acknowledge_edge = -1;
    commits_before = commits;
    queued = image;
    long_first = chance(30);

    fork
      // Reset the core, then again a few core cycles around the reload's acknowledge
      begin
        core_reset_pulse(long_first ? random_time(12.0, 30.0) : random_time(1.0, 6.0));
        fork
          wait (reload_started);
          #100.0;
        join_any
        disable fork;
        #(random_time(0.0, 5.0));
        second_reset_armed = 1'b1;
        second_fall_time = $realtime;

        // Hold the pin low past the synchronizer's worst latency (4.55 ns), so that the reset reaches the
        // core before the pin rises. The first-beat edge count starts at that rise.
        core_reset_pulse(random_time(5.0, 14.0));
      end

      // Read STATUS as the reload is about to start, then write MASKn and COMMIT
      begin
        fork
          wait (core_rst);
          #20.0;
        join_any
        disable fork;
        repeat (random_below(3)) @(posedge fab_clk);
        access(1'b0, STATUS, '0, status, clean);
        idle = clean && !status[0];
        if (idle) begin
          reload_idle_reads++;
        end
        else begin
          wait_commit_done();
        end
        write_masks(1 + random_below(2));
        queued = image;
        add_to(reload_payloads, queued);
        queue_watch = idle;
        write_register(CTRL, 32'h3);
        wait_commit_done();
      end
    join
    #(random_time(20.0, 60.0));

    // Place the second reset's falling pin against the acknowledge
    if (acknowledge_edge >= 0) begin
      if (second_fall_time < acknowledge_time) begin
        reload_falls_before++;
      end
      else begin
        reload_falls_after++;
      end
    end

    // Expect the queued mask once COMMIT_BUSY has read 0, as a later reload sends the same payload
    if (revision >= 1 && commits != commits_before && !commit_open && staged_mask != queued) begin
      fail($sformatf("staged mask holds %s after the queued commit, not %s", describe(staged_mask),
          describe(queued)));
    end
    reload_check = 1'b0;
    reload_watch = 1'b0;
    queue_watch = 1'b0;
    second_reset_armed = 1'b0;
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

  // Counter events from the bench, each at random in every core cycle, so that the three counters
  // move apart and a snapshot mixed from two payloads is unlikely to match a held triple
  always @(negedge core_clk) begin
    {codeword_event, frame_event, parity_event} = 3'(next_random(event_state) >> 40);
  end

  // Every counter triple held while a snapshot scenario runs, with the last time it was held
  localparam realtime BUSY_BOUND = 200.0;
  localparam logic [11:0] CODEWORDS = 12'h010;

  bit short_fab_reset = 1'b0;
  bit snapshot_watch = 1'b0;
  realtime snapshot_held[logic [95:0]];
  int snapshot_checks = 0;
  int mixed_snapshots = 0;
  int stale_snapshots = 0;
  int withdrawn_snapshots = 0;
  int stuck_busy = 0;
  realtime worst_busy = 0.0;

  always @(negedge core_clk) begin
    if (snapshot_watch) begin
      snapshot_held[{u_cdc.parity_errors, u_cdc.frame_errors, u_cdc.codewords}] = $realtime;
    end
  end

  // Count a snapshot handshake that a fab reset withdraws
  always @(posedge fab_close) begin
    if (snapshot_watch && snap_busy) begin
      withdrawn_snapshots++;
    end
  end

  function automatic logic [31:0] snapshot_request();
    logic [31:0] data;
    data = 32'h9;
    data[1] = chance(30) && !commit_when_idle;
    data[2] = chance(30);
    return data;
  endfunction

  // SNAP right after a fab reset of 8 to 12 fab_clk cycles at a random phase, with a core reset that
  // ends near it, and once more a few cycles later. The snapshot read once the busy bits fall must be a
  // triple the counters held together after the last SNAP write.
  task automatic snapshot_after_fab_reset();
    realtime fab_fall;
    realtime fab_rise;
    realtime core_fall;
    realtime core_rise;
    realtime early_write;
    realtime written;
    realtime second_write;
    realtime last_write;
    bit early;
    bit late_first;
    int late_edges;
    int gap_edges;
    logic [31:0] requests[3];
    logic [31:0] status;
    logic [31:0] counts[3];
    logic [95:0] snapshot;
    bit clean;
    bit counts_clean;

    snapshot_held.delete();
    snapshot_watch = 1'b1;
    written = -1.0;

    // Draw the timing, with the fab reset at a random phase
    #(random_time(0.0, FAB_PERIOD));
    fab_fall = $realtime + random_time(12.0, 30.0);
    fab_rise = fab_fall + (short_fab_reset ? random_time(0.3, 7.5) : random_time(8.0 * FAB_PERIOD, 12.0 * FAB_PERIOD));
    core_rise = random_time(fab_fall - 6.0, fab_rise + 12.0);
    core_fall = core_rise - random_time(2.0, 40.0);
    if (core_fall < $realtime) begin
      core_fall = $realtime;
    end
    early = chance(75);
    early_write = fab_fall - random_time(0.0, 15.0);
    if (early_write < $realtime) begin
      early_write = $realtime;
    end
    late_first = chance(20);
    late_edges = 1 + random_below(2);
    gap_edges = random_below(6);
    foreach (requests[k]) begin
      requests[k] = snapshot_request();
    end

    fork
      begin
        #(core_fall - $realtime);
        core_rst_n = 1'b0;
        #(core_rise - $realtime);
        core_rst_n = 1'b1;
      end
      begin
        #(fab_fall - $realtime);
        fab_rst_n = 1'b0;
        #(fab_rise - $realtime);
        fab_rst_n = 1'b1;
      end
      begin
        // Start a snapshot that the fab reset withdraws
        if (early) begin
          #(early_write - $realtime);
          write_register(CTRL, requests[0]);
        end

        // Write as soon as the fab domain leaves reset, then again a few cycles later
        if ($realtime < fab_rise) begin
          #(fab_rise - $realtime);
        end
        for (int edges = 0; edges < 4 && !fab_close; edges++) begin
          @(posedge fab_clk);
        end
        wait (!fab_close);
        if (late_first) begin
          repeat (late_edges) @(posedge fab_clk);
        end
        written = $realtime;
        write_register(CTRL, requests[1]);
        if (!write_clean) begin
          written = -1.0;
        end
        repeat (gap_edges) @(posedge fab_clk);
        second_write = $realtime;
        write_register(CTRL, requests[2]);
        if (write_clean) begin
          written = second_write;
        end
        last_write = $realtime;
      end
    join

    // Wait for COMMIT_BUSY, CLEAR_BUSY and SNAP_BUSY to read 0
    status = 32'hf;
    while (1) begin
      access(1'b0, STATUS, '0, status, clean);
      if (clean && status[2:0] == 3'b000) begin
        break;
      end
      if ($realtime - last_write > BUSY_BOUND) begin
        stuck_busy++;
        fail($sformatf("STATUS reads %b in bits 2 to 0 %0.3f ns after the last write", status[2:0],
            $realtime - last_write));
        break;
      end
    end
    if ($realtime - last_write > worst_busy) begin
      worst_busy = $realtime - last_write;
    end

    // Read the snapshot and look it up among the triples held
    if (clean && status[2:0] == 3'b000) begin
      note_commit_done();
      counts_clean = 1'b1;
      for (int k = 0; k < 3; k++) begin
        access(1'b0, CODEWORDS + 12'(4 * k), '0, counts[k], clean);
        counts_clean &= clean;
      end
      snapshot = {counts[2], counts[1], counts[0]};
      if (!counts_clean) begin
        fail("a counter read was answered ERROR");
      end
      else if (written < 0.0) begin
        fail("no SNAP write was answered OKAY after the fab reset");
      end
      else begin
        snapshot_checks++;
        if (!snapshot_held.exists(snapshot)) begin
          mixed_snapshots++;
          fail($sformatf("mixed snapshot, CODEWORDS %0d, FRAME_ERRORS %0d and PARITY_ERRORS %0d were never held together",
              counts[0], counts[1], counts[2]));
        end
        else if (snapshot_held[snapshot] < written) begin
          stale_snapshots++;
          fail($sformatf("stale snapshot, CODEWORDS %0d, FRAME_ERRORS %0d and PARITY_ERRORS %0d were last held %0.3f ns before the SNAP write",
              counts[0], counts[1], counts[2], written - snapshot_held[snapshot]));
        end
      end
    end
    snapshot_watch = 1'b0;
    #(random_time(20.0, 50.0));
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
  string kind_names[8] = '{"core reset alone", "commit near a core reset", "fab reset during the reload",
                           "commit after a fab reset", "fab reset during a commit", "core reset at an acknowledge",
                           "core reset at a reload acknowledge", "snapshot after a fab reset"};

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
    if ($test$plusargs("short_fab_reset")) begin
      short_fab_reset = 1'b1;
      $display("crossing_skew: fab reset pulses of 0.3 to 7.5 ns in '%s', under the 8 cycles allowed", kind_names[7]);
    end
    if ($test$plusargs("break")) begin
      break_check = 1'b1;
      $display("crossing_skew: broken reference selected, this run must fail");
    end
    scenario_state = start_state(1);
    source_state = start_state(2);
    channel_state = start_state(3);
    payload_state = start_state(4);
    event_state = start_state(5);
    snapshot_state = start_state(6);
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
    if (!clean || config_value[31:16] > 16'd2) begin
      $fatal(1, "crossing_skew: CONFIG reads %h, no known revision", config_value);
    end
    revision = int'(config_value[31:16]);
    $display("crossing_skew: CONFIG gives revision %0d", revision);

    settle();
    for (scenario = 1; scenario <= scenarios; scenario++) begin
      errors_before = errors;
      first_error = "";
      kind = random_below(8);
      kind_counts[kind]++;
      scenario_name = kind_names[kind];
      case (kind)
        0: core_reset_alone();
        1: commit_near_core_reset();
        2: fab_reset_during_reload();
        3: commit_after_fab_reset();
        4: fab_reset_during_commit();
        5: core_reset_at_acknowledge();
        6: core_reset_at_reload_acknowledge();
        default: snapshot_after_fab_reset();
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
    if (revision >= 1 && (held_first_beats == 0 || timed_first_beats == 0 || waiting_fab_resets == 0)) begin
      fail("no first beat after a reload, or no fab reset met a core waiting for its reload");
    end
    if (first_cycle_commits == 0 && !commit_when_idle) begin
      fail("no COMMIT came in the first fab_clk cycle after a fab reset");
    end
    if (snapshot_checks == 0 || withdrawn_snapshots == 0) begin
      fail("no snapshot was checked after a fab reset, or no fab reset withdrew a snapshot");
    end
    if (revision >= 1 && (reload_idle_reads == 0 || reload_falls_before == 0 || reload_falls_after == 0
        || reload_resets_after == 0 || (reload_queued_commits == 0 && !commit_when_idle))) begin
      fail("no COMMIT was queued behind a reload after a STATUS read of 0, or no second reset met its acknowledge");
    end

    $display("crossing_skew: scenarios by kind: %0d, %0d, %0d, %0d, %0d, %0d, %0d, %0d", kind_counts[0], kind_counts[1],
        kind_counts[2], kind_counts[3], kind_counts[4], kind_counts[5], kind_counts[6], kind_counts[7]);
    $display("crossing_skew: %0d first beats checked, %0d after a reload, %0d timed (worst %0.3f ns, bound %0.3f ns)",
        first_beats, held_first_beats, timed_first_beats, worst_latency, RELOAD_BOUND + latency_allowance);
    $display("crossing_skew: %0d channel loads, %0d staged mask changes, %0d fab resets met a waiting core, %0d first-cycle commits, %0d payload races",
        loaded_checks, staged_changes, waiting_fab_resets, first_cycle_commits, payload_races);
    $display("crossing_skew: %0d STATUS reads of 0 before a reload, %0d COMMITs queued behind it, %0d second resets falling before its acknowledge and %0d after",
        reload_idle_reads, reload_queued_commits, reload_falls_before, reload_falls_after);
    $display("crossing_skew: second resets reaching the core %0d at or before the acknowledge, %0d 1 to 4 core edges after it, %0d later",
        reload_resets_before, reload_resets_after, reload_resets_late);
    $display("crossing_skew: %0d snapshots checked, %0d mixed, %0d stale, %0d with busy bits stuck, %0d withdrawn by a fab reset, %0d snapshot payload races, busy bits fell %0.3f ns after the last write at worst (bound %0.3f ns)",
        snapshot_checks, mixed_snapshots, stale_snapshots, stuck_busy, withdrawn_snapshots, snapshot_races, worst_busy,
        BUSY_BOUND);
    $display("crossing_skew: %0d core resets left while a withdrawn commit could still be seen, %0d took its mask, the latest %0.3f ns after the fab reset (bound %0.3f ns)",
        withdrawn_releases, withdrawn_taken, latest_taken, WITHDRAWN_SETTLE);
    $display("crossing_skew: failed scenarios by kind: %0d, %0d, %0d, %0d, %0d, %0d, %0d, %0d", kind_failures[0], kind_failures[1],
        kind_failures[2], kind_failures[3], kind_failures[4], kind_failures[5], kind_failures[6], kind_failures[7]);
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
