// Tree engine and bank bench

module tb_pacd_tree;
  import pacd_pkg::*;

  parameter int SURV = 2;
  parameter int BATCHES = 300;

  localparam int NPATH = 16 * SURV;
  localparam int CW = (SURV == 2) ? 2 : 1;
  localparam int NGROUP = NPATH / 4;

  logic                      clk;
  logic                      rst;

  // Tree controls
  logic                      call_start;
  tree_call_t                call_kind;
  logic                      save_c;
  logic                      call_done;
  logic [255:0][5:0]         channel;
  logic [NPATH-1:0][15:0]    leaf_bits;
  logic [NPATH-1:0][15:0]    leaf_sum_a;
  logic [NPATH-1:0]          leaf_load;
  logic [3:0][95:0]          leaf_data;

  // Pointers
  logic [NPATH-1:0][4:0]     ptr128;
  logic [NPATH-1:0][4:0]     ptr64;
  logic [NPATH-1:0][4:0]     ptr32;
  logic [NPATH-1:0][4:0]     ptr_b;
  logic [NPATH-1:0][4:0]     ptr_c;
  logic                      step;
  logic [NPATH-1:0][CW-1:0]  choice;
  logic                      ptr_init;
  logic [4:0]                ptr_own;
  logic                      ptr128_zero;

  // Bank ports of the tree, of the bench, and at the banks
  logic [7:0]                tree_ce;
  logic [7:0]                tree_we;
  logic [7:0][5:0]           tree_addr;
  logic [7:0][255:0]         tree_wdata;
  logic                      bench_owns;
  logic [7:0]                bench_ce;
  logic [7:0]                bench_we;
  logic [7:0][5:0]           bench_addr;
  logic [7:0][255:0]         bench_wdata;
  logic [7:0]                bank_ce;
  logic [7:0]                bank_we;
  logic [7:0][5:0]           bank_addr;
  logic [7:0][255:0]         bank_wdata;
  logic [7:0][255:0]         bank_rdata;

  assign bank_ce = bench_owns ? bench_ce : tree_ce;
  assign bank_we = bench_owns ? bench_we : tree_we;
  assign bank_addr = bench_owns ? bench_addr : tree_addr;
  assign bank_wdata = bench_owns ? bench_wdata : tree_wdata;

  pacd_tree #(
    .SURV(SURV)
  ) dut_tree (
    .clk        (clk),
    .rst        (rst),
    .call_start (call_start),
    .call_kind  (call_kind),
    .save_c     (save_c),
    .call_done  (call_done),
    .channel    (channel),
    .ptr128     (ptr128),
    .ptr64      (ptr64),
    .ptr32      (ptr32),
    .ptr_b      (ptr_b),
    .ptr_c      (ptr_c),
    .bank_ce    (tree_ce),
    .bank_we    (tree_we),
    .bank_addr  (tree_addr),
    .bank_wdata (tree_wdata),
    .bank_rdata (bank_rdata),
    .leaf_bits  (leaf_bits),
    .leaf_sum_a (leaf_sum_a),
    .leaf_load  (leaf_load),
    .leaf_data  (leaf_data)
  );

  pacd_banks #(
    .SURV(SURV)
  ) dut_banks (
    .clk         (clk),
    .test_enable (1'b0),
    .rst         (rst),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata),
    .ptr128      (ptr128),
    .ptr64       (ptr64),
    .ptr32       (ptr32),
    .ptr_b       (ptr_b),
    .ptr_c       (ptr_c),
    .step        (step),
    .choice      (choice),
    .ptr_init    (ptr_init),
    .ptr_own     (ptr_own),
    .ptr128_zero (ptr128_zero)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Reference state
  logic [255:0]  shadow [8][64];
  int            model_pointer [5][NPATH];
  int            call_pointer [5][NPATH];
  logic [95:0]   expected_leaf [NPATH];
  bit            leaf_seen [NPATH];

  string         mutation;
  int unsigned   random_state;
  int            errors;
  int            calls_run [8];
  int            back_to_back;
  int            steps_run;
  int            group_spread [5];
  int            cycle;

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

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = draw();
    end
    return word;
  endfunction

  // Word of 32 LLRs in -31..31 with junk above bit 191
  function automatic logic [255:0] random_llr_word();
    logic [255:0] word;
    word = random_word();
    for (int n = 0; n < 32; n++) begin
      word[6 * n +: 6] = 6'(pick(-31, 31));
    end
    return word;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Reference arithmetic
  function automatic int llr(input logic [255:0] word, input int n);
    return int'($signed(word[6 * n +: 6]));
  endfunction

  function automatic int magnitude_of(input int x);
    return (x < 0) ? -x : x;
  endfunction

  function automatic int ref_f(input int a, input int b);
    int least;
    least = (magnitude_of(a) < magnitude_of(b)) ? magnitude_of(a) : magnitude_of(b);
    return ((a < 0) != (b < 0)) ? -least : least;
  endfunction

  function automatic int ref_g(input int a, input int b, input int s);
    int sum;
    sum = (s != 0) ? (b - a) : (b + a);
    if (sum > 31) sum = 31;
    if (sum < -31) sum = -31;
    return sum;
  endfunction

  function automatic int ref_node(input bit g_call, input int a, input int b, input int s);
    return g_call ? ref_g(a, b, s) : ref_f(a, b);
  endfunction

  // Polar transform by its recursive definition
  function automatic void transform(inout bit v [], input int first, input int size);
    if (size > 1) begin
      transform(v, first, size / 2);
      transform(v, first + size / 2, size / 2);
      for (int j = 0; j < size / 2; j++) begin
        v[first + j] = v[first + j] ^ v[first + size / 2 + j];
      end
    end
  endfunction

  // Partial sums of path p at sizes 16 to 128
  function automatic void partial_sums(input int p, output bit beta16 [16], output bit beta32 [32], output bit beta64 [64], output bit beta128 [128]);
    bit v [];
    logic [255:0] row_b;
    logic [255:0] row_c;
    int slot_b;
    int slot_c;
    v = new [16];
    for (int j = 0; j < 16; j++) begin
      v[j] = leaf_bits[p][j];
    end
    transform(v, 0, 16);
    for (int j = 0; j < 16; j++) begin
      beta16[j] = v[j];
      beta32[j] = leaf_sum_a[p][j] ^ v[j];
      beta32[16 + j] = v[j];
    end
    slot_b = call_pointer[3][p];
    row_b = shadow[6][slot_b / 8];
    for (int j = 0; j < 32; j++) begin
      beta64[j] = row_b[32 * (slot_b % 8) + j] ^ beta32[j];
      beta64[32 + j] = beta32[j];
    end
    slot_c = call_pointer[4][p];
    row_c = shadow[7][slot_c / 4];
    for (int j = 0; j < 64; j++) begin
      beta128[j] = row_c[64 * (slot_c % 4) + j] ^ beta64[j];
      beta128[64 + j] = beta64[j];
    end
  endfunction

  // Stage-128 LLR j of a slot
  function automatic int stage128(input int slot, input int j);
    return llr(shadow[j / 32][slot], j % 32);
  endfunction

  // Apply one call to the reference banks and leaf expectations
  function automatic void reference_call(input tree_call_t kind, input bit keep_c);
    logic [255:0] next [8][64];
    bit beta16 [16];
    bit beta32 [32];
    bit beta64 [64];
    bit beta128 [128];
    bit g_call;
    int value;
    int a;
    int b;
    int slot;
    next = shadow;
    g_call = kind[0];
    case (kind)
      F128: begin
        for (int j = 0; j < 128; j++) begin
          if (j % 32 == 0) next[j / 32][0] = '0;
          value = ref_f(int'($signed(channel[j])), int'($signed(channel[j + 128])));
          next[j / 32][0][6 * (j % 32) +: 6] = 6'(value);
        end
      end
      G128: begin
        for (int p = 0; p < NPATH; p++) begin
          partial_sums(p, beta16, beta32, beta64, beta128);
          for (int j = 0; j < 128; j++) begin
            if (j % 32 == 0) next[j / 32][p] = '0;
            value = ref_g(int'($signed(channel[j])), int'($signed(channel[j + 128])), int'(beta128[j]));
            next[j / 32][p][6 * (j % 32) +: 6] = 6'(value);
          end
        end
      end
      F64, G64: begin
        for (int p = 0; p < NPATH; p++) begin
          partial_sums(p, beta16, beta32, beta64, beta128);
          slot = call_pointer[0][p];
          next[4][p] = '0;
          next[5][p] = '0;
          for (int j = 0; j < 64; j++) begin
            value = ref_node(g_call, stage128(slot, j), stage128(slot, j + 64), int'(beta64[j]));
            next[4 + j / 32][p][6 * (j % 32) +: 6] = 6'(value);
          end
          if (kind == G64 && keep_c) begin
            for (int j = 0; j < 64; j++) begin
              next[7][p / 4][64 * (p % 4) + j] = beta64[j];
            end
          end
        end
      end
      F32, G32: begin
        for (int p = 0; p < NPATH; p++) begin
          partial_sums(p, beta16, beta32, beta64, beta128);
          slot = call_pointer[1][p];
          for (int w = 0; w < 4; w++) begin
            next[w][32 + p] = '0;
          end
          for (int j = 0; j < 32; j++) begin
            a = llr(shadow[4][slot], j);
            b = llr(shadow[5][slot], j);
            value = ref_node(g_call, a, b, int'(beta32[j]));
            for (int w = 0; w < 4; w++) begin
              next[w][32 + p][6 * j +: 6] = 6'(value);
            end
          end
          if (kind == G32) begin
            for (int j = 0; j < 32; j++) begin
              next[6][p / 8][32 * (p % 8) + j] = beta32[j];
            end
          end
        end
      end
      default: begin
        for (int p = 0; p < NPATH; p++) begin
          partial_sums(p, beta16, beta32, beta64, beta128);
          slot = 32 + call_pointer[2][p];
          for (int j = 0; j < 16; j++) begin
            a = llr(shadow[p % 4][slot], j);
            b = llr(shadow[p % 4][slot], j + 16);
            value = ref_node(g_call, a, b, int'(beta16[j]));
            expected_leaf[p][6 * j +: 6] = 6'(value);
          end
        end
      end
    endcase
    shadow = next;
  endfunction

  // Issue cycles of a call
  function automatic int issue_cycles(input tree_call_t kind);
    case (kind)
      F128: return 2;
      G128: return 2 * NPATH;
      F16, G16: return NPATH / 4;
      default: return NPATH;
    endcase
  endfunction

  // Pointer sets that a call rewrites
  function automatic logic [4:0] owned_sets(input tree_call_t kind, input bit keep_c);
    case (kind)
      G128: return 5'b00001;
      F64: return 5'b00010;
      G64: return {keep_c, 4'b0010};
      F32: return 5'b00100;
      G32: return 5'b01100;
      default: return 5'b00000;
    endcase
  endfunction

  // Parent of candidate c of child p
  function automatic int parent_path(input int p, input int c);
    return SURV * (2 * ((p / SURV) % 8) + c / SURV) + c % SURV;
  endfunction

  // Update the pointer model after an edge
  function automatic void model_pointers(input bit do_step, input bit do_init, input logic [4:0] own, input bit zero);
    int next [5][NPATH];
    for (int set = 0; set < 5; set++) begin
      for (int p = 0; p < NPATH; p++) begin
        next[set][p] = model_pointer[set][p];
        if (do_step) next[set][p] = model_pointer[set][parent_path(p, int'(choice[p]))];
        if (do_init || own[set]) next[set][p] = p;
        if (set == 0 && zero) next[set][p] = 0;
      end
    end
    model_pointer = next;
  endfunction

  task automatic check_pointers(input string where);
    logic [NPATH-1:0][4:0] seen [5];
    seen[0] = ptr128;
    seen[1] = ptr64;
    seen[2] = ptr32;
    seen[3] = ptr_b;
    seen[4] = ptr_c;
    for (int set = 0; set < 5; set++) begin
      for (int p = 0; p < NPATH; p++) begin
        if (int'(seen[set][p]) != model_pointer[set][p]) begin
          fail($sformatf("%s: pointer set %0d path %0d is %0d, expected %0d", where, set, p, seen[set][p], model_pointer[set][p]));
        end
      end
    end
  endtask

  // Advance one clock and watch the tree
  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  task automatic watch_cycle();
    if (|(dut_tree.read_ce & dut_tree.write_en_q)) begin
      fail($sformatf("bank read and write in one cycle, read %b write %b", dut_tree.read_ce, dut_tree.write_en_q));
    end
    for (int p = 0; p < NPATH; p++) begin
      if (leaf_load[p]) begin
        if (leaf_seen[p]) fail($sformatf("path %0d loaded twice", p));
        leaf_seen[p] = 1'b1;
        if (leaf_data[p % 4] !== expected_leaf[p]) begin
          fail($sformatf("leaf data of path %0d is %h, expected %h", p, leaf_data[p % 4], expected_leaf[p]));
        end
      end
    end
  endtask

  // Bench writes and reads every bank row through the ports
  task automatic fill_banks();
    bench_owns = 1'b1;
    for (int row = 0; row < 64; row++) begin
      for (int bank = 0; bank < 8; bank++) begin
        shadow[bank][row] = (bank < 6) ? random_llr_word() : random_word();
        bench_ce[bank] = 1'b1;
        bench_we[bank] = 1'b1;
        bench_addr[bank] = 6'(row);
        bench_wdata[bank] = shadow[bank][row];
      end
      tick();
    end
    bench_ce = '0;
    bench_we = '0;
    bench_owns = 1'b0;
  endtask

  task automatic compare_banks(input string where);
    int mismatches;
    mismatches = 0;
    bench_owns = 1'b1;
    bench_we = '0;
    for (int row = 0; row < 64; row++) begin
      bench_ce = '1;
      bench_addr = {8{6'(row)}};
      tick();
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_rdata[bank] !== shadow[bank][row]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s: bank %0d row %0d is %h, expected %h", where, bank, row, bank_rdata[bank], shadow[bank][row]));
          end
        end
      end
    end
    bench_ce = '0;
    bench_owns = 1'b0;
    if (mismatches > 4) fail($sformatf("%s: %0d bank words differ in all", where, mismatches));
  endtask

  // Step the pointers with random choices
  task automatic random_steps(input int count);
    for (int i = 0; i < count; i++) begin
      step = 1'b1;
      for (int p = 0; p < NPATH; p++) begin
        choice[p] = CW'(pick(0, 2 * SURV - 1));
      end
      model_pointers(1'b1, 1'b0, 5'd0, 1'b0);
      tick();
      step = 1'b0;
      steps_run++;
      check_pointers("after a step");
    end
  endtask

  // Count distinct stage-32 slots within each group
  function automatic void note_groups();
    int distinct;
    bit fresh;
    for (int g = 0; g < NGROUP; g++) begin
      distinct = 0;
      for (int k = 0; k < 4; k++) begin
        fresh = 1'b1;
        for (int i = 0; i < k; i++) begin
          if (call_pointer[2][4 * g + i] == call_pointer[2][4 * g + k]) fresh = 1'b0;
        end
        if (fresh) distinct++;
      end
      group_spread[distinct]++;
    end
  endfunction

  // Run one call from its start to its done pulse
  task automatic run_call(input tree_call_t kind, input bit keep_c);
    int expected_done;
    int start_cycle;
    bit done_seen;
    call_pointer = model_pointer;
    for (int p = 0; p < NPATH; p++) begin
      leaf_seen[p] = 1'b0;
    end
    reference_call(kind, keep_c);
    if (kind == F16 || kind == G16) note_groups();
    if (mutation == "leaf" && kind[0]) begin
      leaf_bits[0][15] = !leaf_bits[0][15];
      mutation = "";
    end
    call_start = 1'b1;
    call_kind = kind;
    save_c = keep_c;
    ptr_own = owned_sets(kind, keep_c);
    ptr128_zero = (kind == F128);
    model_pointers(1'b0, 1'b0, ptr_own, ptr128_zero);
    start_cycle = cycle;
    expected_done = start_cycle + issue_cycles(kind) + 2;
    done_seen = 1'b0;
    watch_cycle();
    tick();
    call_start = 1'b0;
    ptr_own = '0;
    ptr128_zero = 1'b0;
    call_kind = tree_call_t'(pick(0, 7));
    save_c = 1'(pick(0, 1));
    while (!done_seen && cycle <= expected_done + 4) begin
      watch_cycle();
      if (call_done) begin
        done_seen = 1'b1;
        if (cycle != expected_done) begin
          fail($sformatf("%s done after %0d cycles, expected %0d", kind.name(), cycle - start_cycle + 1, issue_cycles(kind) + 3));
        end
      end
      else begin
        tick();
      end
    end
    if (!done_seen) fail($sformatf("%s never signalled done", kind.name()));
    for (int p = 0; p < NPATH; p++) begin
      if ((kind == F16 || kind == G16) != leaf_seen[p]) begin
        fail($sformatf("%s: path %0d load seen %0d", kind.name(), p, leaf_seen[p]));
      end
    end
    calls_run[kind]++;
    check_pointers("after a call");
  endtask

  // Run the tail of a call and check its quiet cycle
  task automatic end_call();
    tick();
    if (call_done) fail("call_done longer than one cycle");
    if (|tree_ce) fail("tree touches a bank after its call ended");
    if (|leaf_load) fail("leaf load after the call ended");
  endtask

  task automatic randomize_inputs();
    for (int j = 0; j < 256; j++) begin
      channel[j] = 6'(pick(-31, 31));
    end
    for (int p = 0; p < NPATH; p++) begin
      leaf_bits[p] = 16'(draw());
      leaf_sum_a[p] = 16'(draw());
    end
  endtask

  // Calls of one block in decoding order
  function automatic int block_calls(input int block, output tree_call_t kinds [4]);
    if (block % 2 == 1) begin
      kinds[0] = G16;
      return 1;
    end
    if (block == 0 || block == 8) begin
      kinds[0] = (block == 0) ? F128 : G128;
      kinds[1] = F64;
      kinds[2] = F32;
      kinds[3] = F16;
      return 4;
    end
    if (block % 4 == 2) begin
      kinds[0] = G32;
      kinds[1] = F16;
      return 2;
    end
    kinds[0] = G64;
    kinds[1] = F32;
    kinds[2] = F16;
    return 3;
  endfunction

  initial begin
    tree_call_t kinds [4];
    tree_call_t kind;
    int count;
    int block;
    bit keep_c;

    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    random_state = random_state * 32'd2654435761 + 32'd1;
    if (!$value$plusargs("break=%s", mutation)) mutation = "";
    errors = 0;
    cycle = 0;
    back_to_back = 0;
    steps_run = 0;
    for (int i = 0; i < 8; i++) calls_run[i] = 0;
    for (int i = 0; i < 5; i++) group_spread[i] = 0;

    rst = 1'b1;
    call_start = 1'b0;
    call_kind = F128;
    save_c = 1'b0;
    step = 1'b0;
    choice = '0;
    ptr_init = 1'b0;
    ptr_own = '0;
    ptr128_zero = 1'b0;
    bench_owns = 1'b0;
    bench_ce = '0;
    bench_we = '0;
    bench_addr = '0;
    bench_wdata = '0;
    randomize_inputs();
    for (int set = 0; set < 5; set++) begin
      for (int p = 0; p < NPATH; p++) begin
        model_pointer[set][p] = p;
      end
    end
    tick();
    tick();
    rst = 1'b0;
    tick();
    check_pointers("after reset");

    $display("tree bench: SURV=%0d, %0d batches", SURV, BATCHES);
    fill_banks();
    compare_banks("after fill");

    block = 0;
    for (int batch = 0; batch < BATCHES; batch++) begin
      if (batch % 50 == 0) begin
        $display("  batch %0d, cycle %0d, errors %0d", batch, cycle, errors);
      end
      if (pick(0, 9) == 0) fill_banks();
      randomize_inputs();

      // Start from own pointers now and then
      if (pick(0, 3) == 0) begin
        ptr_init = 1'b1;
        model_pointers(1'b0, 1'b1, 5'd0, 1'b0);
        tick();
        ptr_init = 1'b0;
        check_pointers("after init");
      end
      random_steps(pick(0, 6));

      // Either one block in decoding order or random calls back to back
      if (pick(0, 1) == 0) begin
        count = block_calls(block, kinds);
        keep_c = (block == 4);
        block = (block + 1) % 16;
      end
      else begin
        count = pick(1, 4);
        for (int i = 0; i < count; i++) begin
          kinds[i] = tree_call_t'(pick(0, 7));
        end
        keep_c = 1'(pick(0, 1));
      end
      for (int i = 0; i < count; i++) begin
        kind = kinds[i];
        run_call(kind, (kind == G64) ? keep_c : 1'(pick(0, 1)));
        if (i + 1 < count) begin
          back_to_back++;
          tick();
        end
      end
      end_call();
      compare_banks($sformatf("batch %0d", batch));
    end

    $display("tree bench: calls F128 %0d G128 %0d F64 %0d G64 %0d F32 %0d G32 %0d F16 %0d G16 %0d",
             calls_run[0], calls_run[1], calls_run[2], calls_run[3], calls_run[4], calls_run[5], calls_run[6], calls_run[7]);
    $display("tree bench: %0d back-to-back starts, %0d steps, groups with 1/2/3/4 distinct stage-32 slots %0d/%0d/%0d/%0d",
             back_to_back, steps_run, group_spread[1], group_spread[2], group_spread[3], group_spread[4]);
    if (group_spread[4] == 0) fail("no group had four distinct stage-32 slots");
    if (group_spread[1] + group_spread[2] + group_spread[3] == 0) fail("no group shared a stage-32 slot");
    for (int i = 0; i < 8; i++) begin
      if (calls_run[i] == 0) fail($sformatf("call kind %0d never ran", i));
    end
    if (errors == 0) begin
      $display("tree bench: PASS");
    end
    else begin
      $display("tree bench: FAIL with %0d errors", errors);
      $fatal(1, "tree bench failed");
    end
    $finish;
  end

endmodule
