// Sequencer bench

module tb_pacd_control;
  import pacd_pkg::*;

  parameter int SURV = 2;
  parameter int STEADY = 4;
  parameter int STRESSED = 8;

  localparam int NPATH = 16 * SURV;
  localparam int CW = (SURV == 2) ? 2 : 1;
  localparam int SEARCH_CYCLES = NPATH / 2;
  localparam int TRACEBACK_CYCLES = 600;

  logic                      clk;
  logic                      rst;

  // Channel register
  logic                      ld_valid;
  logic [5:0]                ld_index;
  logic [23:0]               ld_data;
  logic                      ld_done;
  logic [255:0]              ld_mask;
  logic [255:0][5:0]         channel;
  logic [255:0]              channel_mask;
  logic                      dec_take;
  logic                      ch_release;
  logic                      ch_empty;
  logic                      ch_full;

  // Sequencer outputs and model inputs
  logic [1:0]                dsel_free;
  logic                      trellis_init;
  logic                      step;
  logic                      frozen;
  logic                      search;
  logic                      search_done;
  logic [4:0]                best_path;
  logic                      call_start;
  tree_call_t                call_kind;
  logic                      save_c;
  logic                      call_done;
  leaf_op_t [NPATH-1:0]      leaf_op_copies;
  logic [NPATH-1:0][3:0]     bit_index_copies;
  leaf_op_t                  leaf_op;
  logic [3:0]                bit_index;

  assign leaf_op = leaf_op_copies[0];
  assign bit_index = bit_index_copies[0];
  logic                      load_save_a;
  logic                      ptr_init;
  logic [4:0]                ptr_own;
  logic                      ptr128_zero;
  logic                      dec_we;
  logic                      dec_sel;
  logic [7:0]                dec_addr;
  logic                      tb_start;
  logic                      tb_sel;
  logic [4:0]                tb_best_path;
  logic [255:0]              tb_mask;
  logic                      tb_ready;
  logic                      busy;

  // Tree and banks
  logic [NPATH-1:0][4:0]     ptr128;
  logic [NPATH-1:0][4:0]     ptr64;
  logic [NPATH-1:0][4:0]     ptr32;
  logic [NPATH-1:0][4:0]     ptr_b;
  logic [NPATH-1:0][4:0]     ptr_c;
  logic [7:0]                bank_ce;
  logic [7:0]                bank_we;
  logic [7:0][5:0]           bank_addr;
  logic [7:0][255:0]         bank_wdata;
  logic [7:0][255:0]         bank_rdata;
  logic [NPATH-1:0][15:0]    leaf_bits;
  logic [NPATH-1:0][15:0]    leaf_sum_a;
  logic [NPATH-1:0]          leaf_load;
  logic [3:0][95:0]          leaf_data;
  logic [NPATH-1:0][CW-1:0]  choice;

  pacd_control #(
    .SURV(SURV)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .ch_full     (ch_full),
    .dec_take    (dec_take),
    .ch_release  (ch_release),
    .channel_mask(channel_mask),
    .dsel_free   (dsel_free),
    .trellis_init(trellis_init),
    .step        (step),
    .frozen      (frozen),
    .search      (search),
    .search_done (search_done),
    .best_path   (best_path),
    .call_start  (call_start),
    .call_kind   (call_kind),
    .save_c      (save_c),
    .call_done   (call_done),
    .leaf_op     (leaf_op_copies),
    .bit_index   (bit_index_copies),
    .load_save_a (load_save_a),
    .ptr_init    (ptr_init),
    .ptr_own     (ptr_own),
    .ptr128_zero (ptr128_zero),
    .dec_we      (dec_we),
    .dec_sel     (dec_sel),
    .dec_addr    (dec_addr),
    .tb_start    (tb_start),
    .tb_sel      (tb_sel),
    .tb_best_path(tb_best_path),
    .tb_mask     (tb_mask),
    .tb_ready    (tb_ready),
    .busy        (busy)
  );

  pacd_channel u_channel (
    .clk         (clk),
    .rst         (rst),
    .ld_valid    (ld_valid),
    .ld_index    (ld_index),
    .ld_data     (ld_data),
    .ld_done     (ld_done),
    .ld_mask     (ld_mask),
    .channel     (channel),
    .channel_mask(channel_mask),
    .dec_take    (dec_take),
    .ch_release  (ch_release),
    .ch_empty    (ch_empty),
    .ch_full     (ch_full)
  );

  pacd_tree #(
    .SURV(SURV)
  ) u_tree (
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
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata),
    .leaf_bits  (leaf_bits),
    .leaf_sum_a (leaf_sum_a),
    .leaf_load  (leaf_load),
    .leaf_data  (leaf_data)
  );

  pacd_banks #(
    .SURV(SURV)
  ) u_banks (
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

  assign leaf_bits = '0;
  assign leaf_sum_a = '0;
  assign choice = '0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // One cycle of the expected schedule
  typedef struct {
    bit          call_start;
    tree_call_t  kind;
    bit          save_c;
    logic [4:0]  own;
    bit          release_channel;
    leaf_op_t    op;
    logic [3:0]  bit_index;
    bit          step;
    int          block;
  } plan_entry_t;

  plan_entry_t   plan [$];
  int            plan_issue;
  int            plan_drain;
  int            plan_leaf;
  int            plan_calls;

  string         mutation;
  int unsigned   random_state;
  int            errors;
  int            cycle;

  // Bench view of the decoder
  typedef enum {BENCH_IDLE, BENCH_DECODE, BENCH_SEARCH, BENCH_HANDOVER} bench_phase_t;
  bench_phase_t  bench_phase;
  int            codeword_cycle;
  int            codewords_taken;
  int            last_take;
  int            steady_period;
  logic [255:0]  codeword_mask;
  int            codeword_sel;
  int            next_sel;
  logic [4:0]    expected_best;
  int            handover_sel;
  logic [255:0]  handover_mask;
  logic [4:0]    handover_best;
  bit            expect_take;
  bit            expect_tb_start;
  logic [255:0]  mask_queue [$];
  bit            stressed;

  // Models of ingress, trellis search and traceback
  int            ingress_beat;
  int            ingress_wait;
  int            search_countdown;
  int            traceback_countdown;
  bit [1:0]      decision_busy;
  bit            traceback_sel;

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
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Issue cycles of a call, from the call table
  function automatic int issue_cycles(input tree_call_t kind);
    case (kind)
      F128: return 2;
      G128: return 2 * NPATH;
      F16, G16: return NPATH / 4;
      default: return NPATH;
    endcase
  endfunction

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

  // Calls of one block, from the tree phase table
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

  // Build the cycle plan of one codeword
  function automatic void build_plan();
    tree_call_t kinds [4];
    plan_entry_t entry;
    plan_entry_t quiet;
    leaf_op_t ops [22];
    int bits [22];
    int count;
    int length;
    bit release_next;
    ops = '{LEAF_F8, LEAF_F4C, LEAF_STEP, LEAF_STEP, LEAF_STEP, LEAF_STEP, LEAF_G4C, LEAF_STEP, LEAF_STEP, LEAF_STEP, LEAF_STEP,
            LEAF_G8, LEAF_F4C, LEAF_STEP, LEAF_STEP, LEAF_STEP, LEAF_STEP, LEAF_G4C, LEAF_STEP, LEAF_STEP, LEAF_STEP, LEAF_STEP};
    bits = '{0, 0, 0, 1, 2, 3, 4, 4, 5, 6, 7, 8, 8, 8, 9, 10, 11, 12, 12, 13, 14, 15};
    plan.delete();
    plan_issue = 0;
    plan_drain = 0;
    plan_leaf = 0;
    plan_calls = 0;
    release_next = 1'b0;
    quiet.call_start = 1'b0;
    quiet.kind = F128;
    quiet.save_c = 1'b0;
    quiet.own = '0;
    quiet.release_channel = 1'b0;
    quiet.op = LEAF_IDLE;
    quiet.bit_index = '0;
    quiet.step = 1'b0;
    for (int block = 0; block < 16; block++) begin
      quiet.block = block;
      count = block_calls(block, kinds);
      for (int i = 0; i < count; i++) begin
        length = issue_cycles(kinds[i]) + 3;
        plan_issue += issue_cycles(kinds[i]);
        plan_drain += 3;
        plan_calls++;
        for (int t = 0; t < length; t++) begin
          entry = quiet;
          if (t == 0) begin
            entry.release_channel = release_next;
            release_next = 1'b0;
            entry.call_start = 1'b1;
            entry.kind = kinds[i];
            entry.save_c = (block == 4);
            entry.own = owned_sets(kinds[i], block == 4);
          end
          plan.push_back(entry);
        end
        release_next = (kinds[i] == G128);
      end
      for (int position = 0; position < 22; position++) begin
        entry = quiet;
        entry.op = ops[position];
        entry.bit_index = 4'(bits[position]);
        entry.step = (ops[position] == LEAF_STEP);
        plan.push_back(entry);
        plan_leaf++;
      end
    end
  endfunction

  // Advance one clock
  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  // Compare the sequencer's outputs with the plan at this cycle
  task automatic check_plan();
    plan_entry_t entry;
    bit in_body;
    int index;
    in_body = (bench_phase == BENCH_DECODE) && (codeword_cycle < plan.size());
    if (in_body) begin
      entry = plan[codeword_cycle];
    end
    else begin
      entry.call_start = 1'b0;
      entry.kind = F128;
      entry.save_c = 1'b0;
      entry.own = '0;
      entry.release_channel = 1'b0;
      entry.op = LEAF_IDLE;
      entry.bit_index = '0;
      entry.step = 1'b0;
      entry.block = 0;
    end
    if (call_start !== entry.call_start) fail($sformatf("call_start %b, expected %b at codeword cycle %0d", call_start, entry.call_start, codeword_cycle));
    if (entry.call_start && call_kind !== entry.kind) fail($sformatf("call %s, expected %s", call_kind.name(), entry.kind.name()));
    if (entry.call_start && entry.kind == G64 && save_c !== entry.save_c) fail($sformatf("save_c %b in block %0d", save_c, entry.block));
    if (ptr_own !== entry.own) fail($sformatf("ptr_own %b, expected %b", ptr_own, entry.own));
    if (leaf_op_copies !== {NPATH{leaf_op}} || bit_index_copies !== {NPATH{bit_index}}) fail("leaf op copies differ");
    if (leaf_op !== entry.op) fail($sformatf("leaf op %s, expected %s at codeword cycle %0d", leaf_op.name(), entry.op.name(), codeword_cycle));
    if (entry.op != LEAF_IDLE && bit_index !== entry.bit_index) fail($sformatf("bit index %0d, expected %0d", bit_index, entry.bit_index));
    if (step !== entry.step) fail($sformatf("step %b, expected %b", step, entry.step));
    if (dec_we !== entry.step) fail($sformatf("dec_we %b, expected %b", dec_we, entry.step));
    if (entry.step) begin
      index = 16 * entry.block + int'(entry.bit_index);
      if (int'(dec_addr) != index) fail($sformatf("dec_addr %0d, expected %0d", dec_addr, index));
      if (frozen !== !codeword_mask[index]) fail($sformatf("frozen %b at step %0d", frozen, index));
      if (int'(dec_sel) != codeword_sel) fail($sformatf("dec_sel %0d, expected %0d", dec_sel, codeword_sel));
    end
    if (ch_release !== entry.release_channel) fail($sformatf("ch_release %b, expected %b", ch_release, entry.release_channel));
    if (|leaf_load && ^leaf_data === 1'bx) fail("leaf data unknown at a load");
    if (|leaf_load && load_save_a !== 1'(entry.block % 2)) fail($sformatf("load_save_a %b in block %0d", load_save_a, entry.block));
    if (search !== (bench_phase == BENCH_DECODE && codeword_cycle == plan.size())) fail($sformatf("search %b at codeword cycle %0d", search, codeword_cycle));
    if (bench_phase == BENCH_DECODE && !busy) fail("busy low while decoding");
    if (dec_take !== expect_take) fail($sformatf("dec_take %b, expected %b", dec_take, expect_take));
    if (trellis_init !== expect_take || ptr_init !== expect_take || ptr128_zero !== expect_take) begin
      fail("trellis_init, ptr_init and ptr128_zero must come with dec_take");
    end
    if (tb_start !== expect_tb_start) fail($sformatf("tb_start %b, expected %b", tb_start, expect_tb_start));
    if (tb_start) begin
      if (int'(tb_sel) != handover_sel) fail($sformatf("tb_sel %0d, expected %0d", tb_sel, handover_sel));
      if (tb_best_path !== handover_best) fail($sformatf("tb_best_path %0d, expected %0d", tb_best_path, handover_best));
      if (tb_mask !== handover_mask) fail("tb_mask differs from the codeword's mask");
    end
  endtask

  // Start a codeword in the bench view
  task automatic begin_codeword();
    if (mask_queue.size() == 0) begin
      fail("dec_take without a loaded codeword");
      codeword_mask = '0;
    end
    else begin
      codeword_mask = mask_queue.pop_front();
    end
    codeword_sel = next_sel;
    next_sel = 1 - next_sel;
    decision_busy[codeword_sel] = 1'b1;
    if (codewords_taken > 0) begin
      if (codewords_taken < STEADY) begin
        if (steady_period == 0) steady_period = cycle - last_take;
        if (cycle - last_take != steady_period) fail($sformatf("period %0d, first was %0d", cycle - last_take, steady_period));
      end
      $display("  codeword %0d taken at cycle %0d, %0d cycles after the previous", codewords_taken, cycle, cycle - last_take);
    end
    last_take = cycle;
    codewords_taken++;
    bench_phase = BENCH_DECODE;
    codeword_cycle = 0;
  endtask

  // Drive the ingress model for the next edge
  task automatic drive_ingress();
    logic [255:0] mask;
    logic [7:0] flipped;
    ld_valid = 1'b0;
    ld_done = 1'b0;
    if (ingress_beat < 0) begin
      if (ch_empty) begin
        if (ingress_wait > 0) begin
          ingress_wait--;
        end
        else begin
          ingress_beat = 0;
        end
      end
    end
    if (ingress_beat >= 0 && !(stressed && pick(0, 3) == 0)) begin
      ld_valid = 1'b1;
      ld_index = 6'(ingress_beat);
      for (int n = 0; n < 4; n++) begin
        ld_data[6 * n +: 6] = 6'(pick(-31, 31));
      end
      if (ingress_beat == 63) begin
        mask = {draw(), draw(), draw(), draw(), draw(), draw(), draw(), draw()};
        mask_queue.push_back(mask);
        if (mutation == "mask") begin
          flipped = 8'(pick(0, 255));
          mask[flipped] = !mask[flipped];
          mutation = "";
        end
        ld_done = 1'b1;
        ld_mask = mask;
        ingress_beat = -1;
        ingress_wait = stressed ? pick(0, 1500) : 0;
      end
      else begin
        ingress_beat++;
      end
    end
  endtask

  // Drive the trellis search and traceback models for the next edge
  task automatic drive_models();
    search_done = 1'b0;
    if (search) begin
      search_countdown = SEARCH_CYCLES;
    end
    else if (search_countdown > 0) begin
      search_countdown--;
      if (search_countdown == 0) begin
        search_done = 1'b1;
        expected_best = 5'(pick(0, NPATH - 1));
        best_path = expected_best;
      end
    end
    if (tb_start) begin
      traceback_sel = tb_sel;
      traceback_countdown = stressed ? pick(1, 3000) : TRACEBACK_CYCLES;
    end
    if (traceback_countdown > 0) begin
      traceback_countdown--;
      if (traceback_countdown == 0) begin
        decision_busy[traceback_sel] = 1'b0;
      end
    end
    tb_ready = (traceback_countdown == 0) && !(stressed && pick(0, 7) == 0);
    dsel_free = ~decision_busy;
  endtask

  initial begin
    bit handing;
    int limit;

    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    random_state = random_state * 32'd2654435761 + 32'd1;
    if (!$value$plusargs("break=%s", mutation)) mutation = "";
    errors = 0;
    cycle = 0;
    codewords_taken = 0;
    last_take = 0;
    steady_period = 0;
    next_sel = 0;
    codeword_sel = 0;
    bench_phase = BENCH_IDLE;
    codeword_cycle = 0;
    expect_take = 1'b0;
    expect_tb_start = 1'b0;
    stressed = 1'b0;
    ingress_beat = -1;
    ingress_wait = 0;
    search_countdown = 0;
    traceback_countdown = 0;
    decision_busy = 2'b00;
    traceback_sel = 0;
    expected_best = '0;
    handover_sel = 0;
    handover_mask = '0;
    handover_best = '0;
    codeword_mask = '0;

    rst = 1'b1;
    ld_valid = 1'b0;
    ld_index = '0;
    ld_data = '0;
    ld_done = 1'b0;
    ld_mask = '0;
    search_done = 1'b0;
    best_path = '0;
    tb_ready = 1'b1;
    dsel_free = 2'b11;
    build_plan();
    $display("control bench: SURV=%0d, %0d calls, %0d issue cycles, %0d drain cycles, %0d leaf cycles, %0d search cycles",
             SURV, plan_calls, plan_issue, plan_drain, plan_leaf, SEARCH_CYCLES);
    tick();
    tick();
    rst = 1'b0;

    limit = (STEADY + STRESSED) * 6000;
    while (codewords_taken < STEADY + STRESSED + 1 && cycle < limit) begin
      stressed = (codewords_taken >= STEADY);
      check_plan();
      drive_ingress();
      drive_models();

      // Mirror the start and hand-over rules
      handing = ((bench_phase == BENCH_SEARCH) && search_done && tb_ready) || ((bench_phase == BENCH_HANDOVER) && tb_ready);
      expect_take = ((bench_phase == BENCH_IDLE) || handing) && ch_full && dsel_free[next_sel];
      expect_tb_start = handing;
      if (handing) begin
        handover_sel = codeword_sel;
        handover_mask = codeword_mask;
        handover_best = expected_best;
      end
      if (bench_phase == BENCH_DECODE) begin
        codeword_cycle++;
        if (codeword_cycle > plan.size()) bench_phase = BENCH_SEARCH;
      end
      else if (bench_phase == BENCH_SEARCH && search_done) begin
        bench_phase = tb_ready ? BENCH_IDLE : BENCH_HANDOVER;
      end
      else if (bench_phase == BENCH_HANDOVER && tb_ready) begin
        bench_phase = BENCH_IDLE;
      end

      tick();
      if (dec_take) begin
        begin_codeword();
      end
    end

    if (codewords_taken < STEADY + STRESSED + 1) fail($sformatf("only %0d codewords started in %0d cycles", codewords_taken, cycle));
    $display("control bench: %0d codewords, %0d cycles a codeword with every input ready", codewords_taken - 1, steady_period);
    $display("control bench: split %0d issue + %0d drain + %0d leaf + 1 search start + %0d search, hand-over with the next dec_take",
             plan_issue, plan_drain, plan_leaf, SEARCH_CYCLES);
    if (steady_period != plan_issue + plan_drain + plan_leaf + 1 + SEARCH_CYCLES) begin
      fail($sformatf("steady period %0d does not match the schedule", steady_period));
    end
    if (errors == 0) begin
      $display("control bench: PASS");
    end
    else begin
      $display("control bench: FAIL with %0d errors", errors);
      $fatal(1, "control bench failed");
    end
    $finish;
  end

endmodule
