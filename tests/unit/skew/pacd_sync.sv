// Synchronizer with crossing skew

module pacd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  // Bound of every crossing path, one core_clk period of the 1g10 grade
  int unsigned bound_ps = 909;
  int unsigned late_percent = 50;
  int unsigned seed = 1;
  longint unsigned instance_hash;

  // Step a xorshift generator kept apart for each bit, so that the draws do not depend on the
  // order in which the simulator runs the processes
  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic longint unsigned start_state(longint unsigned salt);
    longint unsigned mixed;
    mixed = instance_hash ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15) ^ (salt * 64'hbf58_476d_1ce4_e5b9);
    mixed ^= mixed >> 31;
    mixed *= 64'h94d0_49bb_1331_11eb;
    mixed ^= mixed >> 29;
    return (mixed == 0) ? 64'd1 : mixed;
  endfunction

  // Name the instance by its path, so that each one draws its own sequence
  initial begin
    string path;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("crossing_bound_ps=%d", bound_ps));
    void'($value$plusargs("late_percent=%d", late_percent));
    path = $sformatf("%m");
    instance_hash = 64'hcbf2_9ce4_8422_2325;
    for (int k = 0; k < path.len(); k++) begin
      instance_hash = (instance_hash ^ longint'(path[k])) * 64'h0000_0100_0000_01b3;
    end
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic            arrived;
    logic            sample;
    logic            sample_before;
    logic            late;
    logic            out;
    realtime         due;
    longint unsigned delay_state;
    longint unsigned edge_state;

    // Seed one step after time 0, once the instance's hash and the input's first value are set
    initial begin
      due = 0.0;
      late = 1'b0;
      #0.001;
      delay_state = start_state(64'(2 * b + 1));
      edge_state = start_state(64'(2 * b + 2));
      arrived = d[b];
      sample = d[b];
      sample_before = d[b];
      out = d[b];
    end

    // Delay each change of the input by a random path delay, in order, as a transport delay
    always @(d[b]) begin
      realtime delay;
      realtime arrival;
      logic    value;
      value = d[b];
      delay = real'(next_random(delay_state) % longint'(bound_ps + 1)) * 1ps;
      arrival = $realtime + delay;
      if (arrival < due) begin
        arrival = due;
      end
      due = arrival;
      fork
        begin
          #(arrival - $realtime);
          arrived = value;
        end
      join_none
    end

    // Pass a change in two edges, or in three where the first stage resolves late. A change that
    // is held back lands at the next edge, and no sample is ever lost or passed out of order.
    always @(posedge clk) begin
      if (late && sample_before != out) begin
        out <= sample_before;
      end
      else if (sample != out && next_random(edge_state) % 100 < longint'(late_percent)) begin
        late <= 1'b1;
      end
      else begin
        out <= sample;
        late <= 1'b0;
      end
      sample_before <= sample;
      sample <= arrived;
    end

    assign q[b] = out;
  end

endmodule
