// Leaf array bench

module tb_pacd_leaf_array;

  import pacd_pkg::*;

  parameter int SURV = 2;
  parameter int BLOCKS = 160;

  localparam int NPATH = 16 * SURV;
  localparam int CW = (SURV == 2) ? 2 : 1;
  localparam int SW = (SURV == 2) ? 4 : 1;
  localparam int NCAND = 2 * SURV;

  logic                     clk;
  logic                     rst;
  leaf_op_t                 op;
  logic [3:0]               bit_index;
  logic [NPATH-1:0]         load;
  logic                     load_save_a;
  logic [3:0][95:0]         load_data;
  logic [NPATH-1:0][CW-1:0] choice;
  logic [NPATH-1:0][SW-1:0] select;
  logic [NPATH-1:0][4:0]    pen0;
  logic [NPATH-1:0][4:0]    pen1;
  logic [NPATH-1:0][15:0]   bits;
  logic [NPATH-1:0][15:0]   sum_a;

  pacd_leaf_array #(
    .SURV(SURV)
  ) dut (
    .clk        (clk),
    .clock_enable(1'b1),
    .test_enable(1'b0),
    .rst        (rst),
    .op         ({NPATH{op}}),
    .bit_index  ({NPATH{bit_index}}),
    .load       (load),
    .load_save_a(load_save_a),
    .load_data  (load_data),
    .select     (select),
    .pen0       (pen0),
    .pen1       (pen1),
    .bits       (bits),
    .sum_a      (sum_a)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Reference state of every path
  int          model_llr [NPATH][16];
  bit [15:0]   model_bits [NPATH];
  bit [15:0]   model_sum_a [NPATH];

  string       mutation;
  int unsigned random_state;
  int          errors;
  int          steps;
  int          loads;
  int          idle_cycles;
  int          saturations;
  int          zero_lambdas;

  // One bench cycle
  typedef enum logic [1:0] {
    ACTION_IDLE,
    ACTION_LOAD,
    ACTION_OP,
    ACTION_STEP
  } action_kind_t;

  typedef struct packed {
    action_kind_t kind;
    leaf_op_t     op;
    logic [3:0]   index;
    logic [2:0]   group;
    logic [3:0]   lanes;
    logic         odd;
  } action_t;

  action_t     schedule [$];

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

  // Draw a channel-like LLR
  function automatic int random_llr();
    case (draw() % 8)
      0: return 31;
      1: return -31;
      2: return pick(-2, 2);
      default: return pick(-31, 31);
    endcase
  endfunction

  function automatic int f_model(input int a, input int b);
    int smaller;
    smaller = (a < 0 ? -a : a) < (b < 0 ? -b : b) ? (a < 0 ? -a : a) : (b < 0 ? -b : b);
    return ((a < 0) != (b < 0)) ? -smaller : smaller;
  endfunction

  function automatic int g_model(input int a, input int b, input bit s);
    int sum;
    if (mutation == "gsign") s = !s;
    sum = s ? b - a : b + a;
    if (sum > 31 || sum < -31) saturations++;
    return (sum > 31) ? 31 : (sum < -31) ? -31 : sum;
  endfunction

  // Transform bits first to first + size - 1 of a block
  function automatic bit [15:0] transform_model(input bit [15:0] value, input int first, input int size);
    bit [15:0] result;
    result = '0;
    for (int n = 0; n < size; n++) begin
      for (int k = 0; k < size; k++) begin
        bit covers;
        covers = (mutation == "partial") ? ((k & n) == k) : ((k & n) == n);
        if (covers) result[n] = result[n] ^ value[first + k];
      end
    end
    return result;
  endfunction

  // Decode the LLR of bit j by plain successive cancellation
  function automatic int lambda_model(input int p, input int j);
    int values [16];
    int size;
    int offset;
    for (int n = 0; n < 16; n++) values[n] = model_llr[p][n];
    size = 16;
    offset = 0;
    while (size > 1) begin
      int half;
      half = size / 2;
      if (j - offset < half) begin
        for (int n = 0; n < half; n++) values[n] = f_model(values[n], values[n + half]);
      end else begin
        bit [15:0] beta;
        beta = transform_model(model_bits[p], offset, half);
        for (int n = 0; n < half; n++) values[n] = g_model(values[n], values[n + half], beta[n]);
        offset = offset + half;
      end
      size = half;
    end
    return values[0];
  endfunction

  // Compare bits and partial sums
  function automatic void check_paths(input string where);
    for (int p = 0; p < NPATH; p++) begin
      if (bits[p] !== model_bits[p]) begin
        fail($sformatf("%s path %0d bits %h expected %h", where, p, bits[p], model_bits[p]));
      end
      if (sum_a[p] !== model_sum_a[p]) begin
        fail($sformatf("%s path %0d sum_a %h expected %h", where, p, sum_a[p], model_sum_a[p]));
      end
    end
  endfunction

  // Compare the penalties that bit j reads
  function automatic void check_pens(input int j);
    for (int p = 0; p < NPATH; p++) begin
      int lambda;
      logic [4:0] want0;
      logic [4:0] want1;
      lambda = lambda_model(p, j);
      if (lambda == 0) zero_lambdas++;
      want0 = (lambda < 0) ? 5'(-lambda) : 5'd0;
      want1 = (lambda >= 0) ? 5'(lambda) : 5'd0;
      if (pen0[p] !== want0 || pen1[p] !== want1) begin
        fail($sformatf("path %0d bit %0d pens %0d/%0d expected %0d/%0d (lambda %0d)", p, j, pen0[p], pen1[p],
                       want0, want1, lambda));
      end
    end
  endfunction

  // Put garbage on the inputs that a cycle ignores
  function automatic void scramble();
    op = LEAF_IDLE;
    load = '0;
    bit_index = 4'(draw());
    load_save_a = 1'(draw());
    for (int m = 0; m < 4; m++) load_data[m] = {draw(), draw(), draw()};
    for (int p = 0; p < NPATH; p++) begin
      choice[p] = CW'(draw());
      select[p] = SW'(draw());
    end
  endfunction

  // Drive the select of the drawn choices, one-hot at two survivors and the choice itself at one
  function automatic void drive_select();
    for (int p = 0; p < NPATH; p++) begin
      select[p] = (SURV == 2) ? SW'(1 << int'(choice[p])) : SW'(choice[p]);
    end
  endfunction

  function automatic void add(input action_kind_t kind, input leaf_op_t kind_op, input int index, input int group,
                              input bit [3:0] lanes, input bit odd);
    action_t action;
    if (draw() % 5 == 0) begin
      action = '0;
      action.kind = ACTION_IDLE;
      schedule.push_back(action);
    end
    action.kind = kind;
    action.op = kind_op;
    action.index = 4'(index);
    action.group = 3'(group);
    action.lanes = lanes;
    action.odd = odd;
    schedule.push_back(action);
  endfunction

  // Plan the loads and the leaf phase of one block
  function automatic void plan_block(input bit odd_block);
    int order [4*SURV];
    for (int group = 0; group < 4 * SURV; group++) order[group] = group;
    for (int group = 4 * SURV - 1; group > 0; group--) begin
      int other;
      int swap;
      other = pick(0, group);
      swap = order[group];
      order[group] = order[other];
      order[other] = swap;
    end
    for (int position = 0; position < 4 * SURV; position++) begin
      bit [3:0] lanes;
      lanes = (draw() % 3 == 0) ? 4'(draw()) : 4'hf;
      if (lanes != 0) add(ACTION_LOAD, LEAF_IDLE, 0, order[position], lanes, odd_block);
      if (lanes != 4'hf) add(ACTION_LOAD, LEAF_IDLE, 0, order[position], ~lanes, odd_block);
    end
    add(ACTION_OP, LEAF_F8, 0, 0, 0, 0);
    add(ACTION_OP, LEAF_F4C, 0, 0, 0, 0);
    for (int j = 0; j < 16; j++) begin
      if (j == 4 || j == 12) add(ACTION_OP, LEAF_G4C, j, 0, 0, 0);
      if (j == 8) begin
        add(ACTION_OP, LEAF_G8, 8, 0, 0, 0);
        add(ACTION_OP, LEAF_F4C, 8, 0, 0, 0);
      end
      add(ACTION_STEP, LEAF_STEP, j, 0, 0, 0);
    end
  endfunction

  // Run one cycle and update the reference
  task automatic run(input action_t action);
    int        parent [NPATH];
    bit        value [NPATH];
    int        next_llr [NPATH][16];
    bit [15:0] next_bits [NPATH];
    bit [15:0] next_sum_a [NPATH];
    int        j;

    scramble();
    j = int'(action.index);
    case (action.kind)
      ACTION_LOAD: begin
        load_save_a = action.odd;
        for (int m = 0; m < 4; m++) begin
          if (action.lanes[m]) begin
            int p;
            p = 4 * int'(action.group) + m;
            load[p] = 1'b1;
            for (int n = 0; n < 16; n++) begin
              model_llr[p][n] = random_llr();
              load_data[m][6*n +: 6] = 6'(model_llr[p][n]);
            end
            if (action.odd) model_sum_a[p] = transform_model(model_bits[p], 0, 16);
          end
        end
        loads++;
      end
      ACTION_OP: begin
        op = action.op;
        bit_index = action.index;
      end
      ACTION_STEP: begin
        op = LEAF_STEP;
        bit_index = action.index;
        drive_select();
      end
      default: idle_cycles++;
    endcase
    #1;

    // Follow each child's choice
    if (action.kind == ACTION_STEP) begin
      check_pens(j);
      for (int p = 0; p < NPATH; p++) begin
        int n;
        int c;
        int q;
        n = p / SURV;
        c = int'(choice[p]);
        q = 2 * (n % 8) + c / SURV;
        parent[p] = SURV * q + c % SURV;
        value[p] = 1'((n / 8) ^ (q / 8) ^ ((q / 4) % 2) ^ (q % 2));
      end
      for (int p = 0; p < NPATH; p++) begin
        for (int n = 0; n < 16; n++) next_llr[p][n] = model_llr[parent[p]][n];
        next_bits[p] = model_bits[parent[p]];
        next_bits[p][j] = value[p];
        next_sum_a[p] = model_sum_a[parent[p]];
      end
      for (int p = 0; p < NPATH; p++) begin
        for (int n = 0; n < 16; n++) model_llr[p][n] = next_llr[p][n];
        model_bits[p] = next_bits[p];
        model_sum_a[p] = next_sum_a[p];
      end
      steps++;
    end

    @(posedge clk);
    #1;
    check_paths("after cycle");
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("mutate=%s", mutation)) mutation = "none";
    random_state = 32'h85ebca6b ^ seed;
    errors = 0;
    steps = 0;
    loads = 0;
    idle_cycles = 0;
    saturations = 0;
    zero_lambdas = 0;
    $display("leaf array bench SURV=%0d seed=%0d mutation=%s", SURV, seed, mutation);

    // Reset
    rst = 1'b1;
    scramble();
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    for (int p = 0; p < NPATH; p++) begin
      for (int n = 0; n < 16; n++) model_llr[p][n] = 0;
      model_bits[p] = '0;
      model_sum_a[p] = '0;
      if (pen0[p] !== 5'd0 || pen1[p] !== 5'd0) fail("penalties not cleared by reset");
    end
    check_paths("after reset");

    // Decode blocks in the leaf phase order
    for (int block = 0; block < BLOCKS; block++) begin
      plan_block(block % 2 == 1);
      while (schedule.size() > 0) begin
        run(schedule.pop_front());
      end
      if (block % 20 == 19) begin
        $display("  block %0d of %0d, %0d steps, %0d errors", block + 1, BLOCKS, steps, errors);
      end
    end

    $display("steps %0d, load cycles %0d, idle %0d, saturations %0d, zero lambdas %0d", steps, loads, idle_cycles,
             saturations, zero_lambdas);

    // Require the corner cases to have occurred
    if (saturations == 0 || zero_lambdas == 0) fail("saturation or zero LLR not covered");

    if (errors == 0) begin
      $display("PASS tb_pacd_leaf_array SURV=%0d", SURV);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_pacd_leaf_array SURV=%0d with %0d errors", SURV, errors);
    end
  end

endmodule
