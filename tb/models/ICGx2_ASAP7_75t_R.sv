// Behavioural model, ICGx2_ASAP7_75t_R

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_low;

  // Take the enable at the falling edge instead of through a transparent latch.
  // A cycle-based simulator such as Verilator skips the latch when nothing else
  // wakes on the falling edge, and both forms agree for enables that settle
  // while the clock is high.
  always_ff @(negedge CLK) begin
    enable_low <= ENA | SE;
  end

  assign GCLK = CLK & enable_low;

endmodule
