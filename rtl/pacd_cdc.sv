// Clock domain crossings

module pacd_cdc (
  input  logic         fab_clk,
  input  logic         fab_rst,
  input  logic         ctrl_enable,
  input  logic [255:0] mask_words,
  input  logic         commit_request,
  input  logic         clear_request,
  input  logic         snap_request,
  output logic         commit_busy,
  output logic         clear_busy,
  output logic         snap_busy,
  output logic         snap_load,
  output logic [95:0]  snap_counters,
  output logic         core_reset_seen,
  input  logic         clk,
  input  logic         rst,
  output logic         enable,
  output logic [255:0] staged_mask,
  input  logic         codeword_done,
  input  logic         frame_error,
  input  logic         parity_error
);

  localparam int COMMIT = 0;
  localparam int CLEAR = 1;
  localparam int SNAP = 2;

  logic [2:0]   fab_pulse;
  logic [2:0]   pending;
  logic [2:0]   request;
  logic [2:0]   acknowledge_seen;
  logic [2:0]   start;
  logic [255:0] commit_payload;

  logic [2:0]  request_seen;
  logic [2:0]  acknowledge;
  logic [2:0]  seen;
  logic [31:0] codewords;
  logic [31:0] frame_errors;
  logic [31:0] parity_errors;

  // Queue the requests one deep
  assign fab_pulse = {snap_request, clear_request, commit_request};
  assign start = (pending | fab_pulse) & ~request & ~acknowledge_seen;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      pending <= 3'b000;
      request <= 3'b000;
    end
    else begin
      pending <= (pending | fab_pulse) & ~start;
      request <= (request | start) & ~(request & acknowledge_seen);
    end
  end

  assign commit_busy = pending[COMMIT] | request[COMMIT] | acknowledge_seen[COMMIT];
  assign clear_busy = pending[CLEAR] | request[CLEAR] | acknowledge_seen[CLEAR];
  assign snap_busy = pending[SNAP] | request[SNAP] | acknowledge_seen[SNAP];

  // Hold the mask payload while the commit handshake runs
  always_ff @(posedge fab_clk) begin
    if (start[COMMIT]) begin
      commit_payload <= mask_words;
    end
  end

  // Load the snapshot when its acknowledge arrives
  assign snap_load = request[SNAP] & acknowledge_seen[SNAP];

  // Synchronize into the fab domain
  pacd_sync #(
    .WIDTH (3)
  ) u_acknowledge_sync (
    .clk (fab_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  pacd_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (fab_clk),
    .d   (rst),
    .q   (core_reset_seen)
  );

  // Synchronize into the core domain
  pacd_sync #(
    .WIDTH (3)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  pacd_sync #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (enable)
  );

  // Acknowledge each request the cycle it is seen
  assign seen = request_seen & ~acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 3'b000;
    end
    else begin
      acknowledge <= request_seen;
    end
  end

  // Stage the committed mask
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_mask <= 256'd0;
    end
    else if (seen[COMMIT]) begin
      staged_mask <= commit_payload;
    end
  end

  // Count the events, clear first
  always_ff @(posedge clk) begin
    if (rst || seen[CLEAR]) begin
      codewords <= 32'd0;
      frame_errors <= 32'd0;
      parity_errors <= 32'd0;
    end
    else begin
      codewords <= codewords + 32'(codeword_done);
      frame_errors <= frame_errors + 32'(frame_error);
      parity_errors <= parity_errors + 32'(parity_error);
    end
  end

  // Copy the counters into the snapshot payload
  always_ff @(posedge clk) begin
    if (seen[SNAP]) begin
      snap_counters <= {parity_errors, frame_errors, codewords};
    end
  end

endmodule
