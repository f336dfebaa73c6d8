// Trellis unit bench

module tb_pacd_trellis;

  parameter int SURV = 2;
  parameter int CODEWORDS = 60;

  localparam int NPATH = 16 * SURV;
  localparam int CW = (SURV == 2) ? 2 : 1;
  localparam int SW = (SURV == 2) ? 4 : 1;
  localparam int NCAND = 2 * SURV;
  localparam int NPAIR = NPATH / 2;

  logic                     clk;
  logic                     rst;
  logic                     init;
  logic                     step;
  logic                     frozen;
  logic [NPATH-1:0][4:0]    pen0;
  logic [NPATH-1:0][4:0]    pen1;
  logic [NPATH-1:0][CW-1:0] choice;
  logic [NPATH-1:0][SW-1:0] select;
  logic [63:0]              decision_word;
  logic                     search;
  logic                     search_done;
  logic [4:0]               best_path;

  pacd_trellis #(
    .SURV(SURV)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .init         (init),
    .step         (step),
    .frozen       (frozen),
    .pen0         (pen0),
    .pen1         (pen1),
    .choice       (choice),
    .select       (select),
    .decision_word(decision_word),
    .search       (search),
    .search_done  (search_done),
    .best_path    (best_path)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Reference state with exact metrics
  longint      model_metric [NPATH];
  bit          model_valid [NPATH];
  longint      next_metric [NPATH];
  bit          next_valid [NPATH];
  int          next_choice [NPATH];

  string       mutation;
  int unsigned random_state;
  int          errors;
  int          steps;
  int          frozen_steps;
  int          idle_cycles;
  int          searches;
  int          ties;
  int          search_ties;
  int          guard_hits;
  int          guard_at_320;
  int          guard_at_321;
  int          reverse_at_320;
  int          reverse_at_321;
  int          invalid_picks;
  int          widest_spread;
  int          reset_searches;

  // Draw a pseudo-random number
  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR step %0d: %s", steps, message);
    end
  endfunction

  // Rank two candidates by the specification's order
  function automatic bit precedes(input int a, input int b, input longint metric_a, input longint metric_b,
                                  input bit valid_a, input bit valid_b);
    if (valid_a != valid_b) begin
      return valid_a;
    end
    if (valid_a && metric_a != metric_b) begin
      return metric_a < metric_b;
    end
    if (mutation == "tie" && valid_a) begin
      return a > b;
    end
    return a < b;
  endfunction

  // Compute the expected survivors of one step
  task automatic model_step(input bit is_frozen);
    for (int n = 0; n < 16; n++) begin
      longint metric_of [NCAND];
      bit     valid_of [NCAND];
      int     order [NCAND];
      longint lowest;
      longint highest;
      bit     any_valid;

      for (int c = 0; c < NCAND; c++) begin
        int b;
        int q;
        int parent;
        int u;
        int v;
        b = c / SURV;
        q = 2 * (n % 8) + b;
        parent = SURV * q + c % SURV;
        u = n / 8;
        v = u ^ ((q >> 3) & 1) ^ ((q >> 2) & 1) ^ (q & 1);
        metric_of[c] = model_metric[parent] + ((v == 1) ? longint'(pen1[parent]) : longint'(pen0[parent]));
        valid_of[c] = model_valid[parent] && !(is_frozen && u == 1);
        order[c] = c;
      end

      // Check the metric spread bound
      any_valid = 0;
      lowest = 0;
      highest = 0;
      for (int c = 0; c < NCAND; c++) begin
        if (valid_of[c]) begin
          if (!any_valid || metric_of[c] < lowest) lowest = metric_of[c];
          if (!any_valid || metric_of[c] > highest) highest = metric_of[c];
          any_valid = 1;
        end
      end
      if (highest - lowest > 475) begin
        fail($sformatf("state %0d candidates spread by %0d", n, highest - lowest));
      end
      if (int'(highest - lowest) > widest_spread) begin
        widest_spread = int'(highest - lowest);
      end
      for (int a = 0; a < NCAND; a++) begin
        for (int b = a + 1; b < NCAND; b++) begin
          if (valid_of[a] && valid_of[b] && metric_of[a] == metric_of[b]) ties++;
        end
      end

      // Sort the candidates
      for (int a = 0; a < NCAND; a++) begin
        for (int b = a + 1; b < NCAND; b++) begin
          if (precedes(order[b], order[a], metric_of[order[b]], metric_of[order[a]],
                       valid_of[order[b]], valid_of[order[a]])) begin
            int swap;
            swap = order[a];
            order[a] = order[b];
            order[b] = swap;
          end
        end
      end

      next_choice[SURV*n] = order[0];
      next_metric[SURV*n] = metric_of[order[0]];
      next_valid[SURV*n] = valid_of[order[0]];
      if (!valid_of[order[0]] && order[0] != 0) fail("no valid candidate yet a nonzero pick");
      if (!valid_of[order[0]]) invalid_picks++;

      // Apply the spread guard
      if (SURV == 2) begin
        longint trail;
        bit     keep;
        trail = metric_of[order[1]] - metric_of[order[0]];
        keep = valid_of[order[1]];
        if (keep && trail == 320) guard_at_320++;
        if (keep && trail == 321) guard_at_321++;
        if (keep && trail == 320 && order[1] < order[0]) reverse_at_320++;
        if (keep && trail == 321 && order[1] < order[0]) reverse_at_321++;
        if (keep && (trail > 320 || (mutation == "guard" && trail == 320))) begin
          keep = 0;
          guard_hits++;
        end
        next_choice[SURV*n+1] = order[1];
        next_metric[SURV*n+1] = metric_of[order[1]];
        next_valid[SURV*n+1] = keep;
      end
    end
  endtask

  // Find the expected result path
  function automatic int model_search();
    int     best;
    longint lowest;
    longint highest;
    best = -1;
    lowest = 0;
    highest = 0;
    for (int p = 0; p < NPATH; p++) begin
      if (model_valid[p]) begin
        if (best < 0 || model_metric[p] < lowest || (mutation == "search" && model_metric[p] == lowest)) begin
          if (best >= 0 && model_metric[p] == lowest) search_ties++;
          best = p;
          lowest = model_metric[p];
        end else if (model_metric[p] == lowest) begin
          search_ties++;
        end
        if (model_metric[p] > highest) highest = model_metric[p];
      end
    end
    if (best >= 0 && highest - lowest > 444) begin
      fail($sformatf("valid paths spread by %0d at the search", highest - lowest));
    end
    return (best < 0) ? 0 : best;
  endfunction

  // Compare the metric and valid flops
  task automatic check_flops(input string where);
    for (int p = 0; p < NPATH; p++) begin
      if (dut.valid[p] !== model_valid[p]) begin
        fail($sformatf("%s path %0d valid %b expected %b", where, p, dut.valid[p], model_valid[p]));
      end
      if (dut.metric[p] !== 10'(model_metric[p])) begin
        fail($sformatf("%s path %0d metric %0d expected %0d", where, p, dut.metric[p], model_metric[p] % 1024));
      end
    end
  endtask

  // Drive the penalties of one cycle
  task automatic drive_penalties(input int mode);
    for (int p = 0; p < NPATH; p++) begin
      int lambda;
      case (mode)
        1: begin
          pen0[p] = 5'(pick(0, 2));
          pen1[p] = 5'(pick(0, 2));
        end
        2: begin
          pen0[p] = 5'(pick(0, 31));
          pen1[p] = 5'(pick(0, 31));
        end
        3: begin
          pen0[p] = (draw() % 2 == 0) ? 5'd0 : 5'd31;
          pen1[p] = (draw() % 2 == 0) ? 5'd0 : 5'd31;
        end
        default: begin
          lambda = (draw() % 4 == 0) ? pick(-3, 3) : pick(-31, 31);
          pen0[p] = (lambda < 0) ? 5'(-lambda) : 5'd0;
          pen1[p] = (lambda >= 0) ? 5'(lambda) : 5'd0;
        end
      endcase
    end
  endtask

  // Steer the trail of state 0 onto the guard limit
  task automatic steer_state0();
    longint trail;
    longint wanted;
    if (!(model_valid[0] && model_valid[1])) return;
    trail = model_metric[1] - model_metric[0];
    wanted = longint'(pick(320, 321)) - trail;
    pen0[0] = 5'd0;
    if (wanted >= 0 && wanted <= 31) begin
      pen0[1] = 5'(wanted);
    end else if (wanted > 31) begin
      pen0[1] = 5'(pick(16, 31));
    end
  endtask

  // Load arbitrary metrics within the spread bound into the flops
  // Offsets cluster at the guard limit so that slot 1 meets it from either side and from either candidate order.
  task automatic deposit_metrics();
    longint base;
    base = longint'(pick(0, 1023));
    for (int p = 0; p < NPATH; p++) begin
      int offset;
      case (draw() % 8)
        0: offset = 0;
        1: offset = pick(0, 3);
        2: offset = pick(286, 292);
        3: offset = pick(317, 323);
        4: offset = pick(0, 444);
        default: offset = pick(0, 40);
      endcase
      model_metric[p] = base + longint'(offset);
      model_valid[p] = (draw() % 6) != 0;
      dut.metric[p] = 10'(model_metric[p]);
      dut.valid[p] = model_valid[p];
    end
    for (int p = 0; p < NPATH; p++) begin
      if (draw() % 2 == 0) begin
        pen0[p] = (draw() % 2 == 0) ? 5'd0 : 5'(pick(0, 31));
        pen1[p] = (draw() % 2 == 0) ? 5'd0 : 5'(pick(0, 31));
      end
    end
  endtask

  // Run one step and check it
  task automatic run_step(input bit is_frozen, input int mode);
    logic [63:0]   expected_word;
    logic [SW-1:0] expected_select;
    drive_penalties(mode);
    if (mode == 4 && is_frozen && SURV == 2) steer_state0();
    if (mode == 5) deposit_metrics();
    frozen = is_frozen;
    step = 1'b1;
    #2;
    model_step(is_frozen);
    expected_word = '0;
    for (int p = 0; p < NPATH; p++) begin
      expected_word[CW*p +: CW] = CW'(next_choice[p]);
      if (int'(choice[p]) != next_choice[p]) begin
        fail($sformatf("path %0d choice %0d expected %0d", p, choice[p], next_choice[p]));
      end

      // Check the leaf select, one-hot at two survivors and the choice itself at one
      expected_select = (SURV == 2) ? SW'(1 << next_choice[p]) : SW'(next_choice[p]);
      if (select[p] !== expected_select) begin
        fail($sformatf("path %0d select %b expected %b", p, select[p], expected_select));
      end
      if (SURV == 1 && select[p] !== SW'(choice[p])) begin
        fail($sformatf("path %0d select %b differs from choice %b", p, select[p], choice[p]));
      end
    end
    if (decision_word !== expected_word) begin
      fail($sformatf("decision word %h expected %h", decision_word, expected_word));
    end
    @(posedge clk);
    #1;
    step = 1'b0;
    for (int p = 0; p < NPATH; p++) begin
      model_metric[p] = next_metric[p];
      model_valid[p] = next_valid[p];
    end
    steps++;
    if (is_frozen) frozen_steps++;
    check_flops("after step");
  endtask

  // Idle a cycle with garbage on the inputs
  task automatic run_idle();
    drive_penalties(2);
    frozen = 1'(draw());
    @(posedge clk);
    #1;
    idle_cycles++;
    check_flops("after idle");
  endtask

  // Scan for the result path and check it
  task automatic run_search();
    int expected;
    int wait_cycles;
    expected = model_search();
    search = 1'b1;
    @(posedge clk);
    #1;
    search = 1'b0;
    wait_cycles = 1;
    while (!search_done && wait_cycles < 4 * NPAIR) begin
      if (search_done) break;
      @(posedge clk);
      #1;
      wait_cycles++;
    end
    if (!search_done) begin
      fail("search_done never rose");
    end else if (wait_cycles != NPAIR) begin
      fail($sformatf("search took %0d cycles, expected %0d", wait_cycles, NPAIR));
    end
    if (int'(best_path) != expected) begin
      fail($sformatf("best path %0d expected %0d", best_path, expected));
    end
    @(posedge clk);
    #1;
    if (search_done) fail("search_done held longer than one cycle");
    if (int'(best_path) != expected) fail("best path not held");
    searches++;
  endtask

  // Reset in the middle of a result search
  // The scan must stop at the reset, so that no search_done follows it and best_path keeps its reset value.
  task automatic run_reset_in_search(input int stop);
    search = 1'b1;
    @(posedge clk);
    #1;
    search = 1'b0;
    repeat (stop) @(posedge clk);
    #1;
    rst = 1'b1;
    drive_penalties(2);
    @(posedge clk);
    #1;
    rst = 1'b0;
    for (int p = 0; p < NPATH; p++) begin
      model_metric[p] = 0;
      model_valid[p] = 0;
    end
    check_flops("after a reset in the search");
    for (int cycle = 0; cycle < 2 * NPAIR + 2; cycle++) begin
      if (search_done) fail($sformatf("search_done %0d cycles after a reset that stopped the scan at pair %0d", cycle,
                                      stop + 1));
      if (best_path !== 5'd0) fail($sformatf("best path %0d after a reset in the search", best_path));
      @(posedge clk);
      #1;
    end
    reset_searches++;
  endtask

  // Start a codeword
  task automatic run_init();
    init = 1'b1;
    drive_penalties(2);
    @(posedge clk);
    #1;
    init = 1'b0;
    for (int p = 0; p < NPATH; p++) begin
      model_metric[p] = 0;
      model_valid[p] = (p == 0);
    end
    check_flops("after init");
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("mutate=%s", mutation)) mutation = "none";
    random_state = 32'h9e3779b9 ^ seed;
    errors = 0;
    steps = 0;
    frozen_steps = 0;
    idle_cycles = 0;
    searches = 0;
    ties = 0;
    search_ties = 0;
    guard_hits = 0;
    guard_at_320 = 0;
    guard_at_321 = 0;
    reverse_at_320 = 0;
    reverse_at_321 = 0;
    invalid_picks = 0;
    widest_spread = 0;
    reset_searches = 0;
    $display("trellis bench SURV=%0d seed=%0d mutation=%s", SURV, seed, mutation);

    // Reset
    rst = 1'b1;
    init = 1'b0;
    step = 1'b0;
    frozen = 1'b0;
    search = 1'b0;
    pen0 = '0;
    pen1 = '0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    for (int p = 0; p < NPATH; p++) begin
      model_metric[p] = 0;
      model_valid[p] = 0;
    end
    check_flops("after reset");

    // Decode random codewords
    for (int k = 0; k < CODEWORDS; k++) begin
      int mode;
      int length;
      int frozen_share;
      int run_left;
      bit runs;
      mode = k % 6;
      length = (k % 4 == 3) ? pick(1, 300) : 256;
      frozen_share = pick(10, 80);
      runs = (draw() % 2) == 0 || mode == 4;
      run_left = 0;
      run_init();
      for (int i = 0; i < length; i++) begin
        bit is_frozen;
        if (run_left == 0 && runs && draw() % 24 == 0) run_left = pick(8, 90);
        if (run_left > 0) begin
          is_frozen = 1;
          run_left--;
        end else begin
          is_frozen = pick(1, 100) <= frozen_share;
        end
        if (draw() % 8 == 0) run_idle();
        run_step(is_frozen, mode);
      end
      if (mode != 5) run_search();
      if (k % 10 == 9) begin
        $display("  codeword %0d of %0d, %0d steps, %0d errors", k + 1, CODEWORDS, steps, errors);
      end
    end

    // Reset at every pair of a search, then decode again
    for (int stop = 0; stop < NPAIR - 1; stop++) begin
      int length;
      length = pick(1, 40);
      run_init();
      for (int i = 0; i < length; i++) run_step(1'(draw()), 0);
      run_reset_in_search(stop);
    end
    run_init();
    for (int i = 0; i < 256; i++) run_step(pick(1, 100) <= 40, 0);
    run_search();

    $display("steps %0d, frozen %0d, idle %0d, searches %0d, resets in a search %0d", steps, frozen_steps, idle_cycles,
             searches, reset_searches);
    $display("ties %0d, search ties %0d, invalid picks %0d, widest spread %0d", ties, search_ties, invalid_picks,
             widest_spread);
    $display("guard hits %0d, trails of exactly 320 %0d and 321 %0d, from the lower candidate %0d and %0d", guard_hits,
             guard_at_320, guard_at_321, reverse_at_320, reverse_at_321);

    // Require the corner cases to have occurred
    if (ties == 0 || search_ties == 0 || invalid_picks == 0) fail("ties or invalid picks not covered");
    if (SURV == 2 && (guard_hits == 0 || guard_at_320 == 0 || guard_at_321 == 0)) fail("guard not covered");
    if (SURV == 2 && (reverse_at_320 == 0 || reverse_at_321 == 0)) fail("guard from the lower candidate not covered");

    if (errors == 0) begin
      $display("PASS tb_pacd_trellis SURV=%0d", SURV);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_pacd_trellis SURV=%0d with %0d errors", SURV, errors);
    end
  end

endmodule
