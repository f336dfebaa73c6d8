// Channel register

module pacd_channel (
  input  logic              clk,
  input  logic              rst,

  // Load port
  input  logic              ld_valid,
  input  logic [5:0]        ld_index,
  input  logic [23:0]       ld_data,
  input  logic              ld_done,
  input  logic [255:0]      ld_mask,

  // Decoder side
  output logic [255:0][5:0] channel,
  output logic [255:0]      channel_mask,
  input  logic              dec_take,
  input  logic              ch_release,
  output logic              ch_empty,
  output logic              ch_full
);

  logic                  full_q;
  logic                  in_use_q;
  logic [255:0][5:0]     llr_q;
  logic [255:0]          mask_q;
  logic                  loading;

  assign ch_empty = !full_q && !in_use_q;
  assign ch_full = full_q;
  assign loading = ld_valid && ch_empty;

  // Track empty, full and in use
  always_ff @(posedge clk) begin
    if (rst) begin
      full_q <= 1'b0;
      in_use_q <= 1'b0;
    end
    else if (ch_empty) begin
      full_q <= ld_done;
    end
    else if (full_q) begin
      full_q <= !dec_take;
      in_use_q <= dec_take;
    end
    else begin
      in_use_q <= !ch_release;
    end
  end

  // Write four LLRs a cycle
  for (genvar beat = 0; beat < 64; beat++) begin : g_beat
    always_ff @(posedge clk) begin
      if (loading && ld_index == 6'(beat)) begin
        llr_q[4 * beat +: 4] <= ld_data;
      end
    end
  end

  // Bind the mask with the last beat
  always_ff @(posedge clk) begin
    if (ld_done && ch_empty) begin
      mask_q <= ld_mask;
    end
  end

  assign channel = llr_q;
  assign channel_mask = mask_q;

endmodule
