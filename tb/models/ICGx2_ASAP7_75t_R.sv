// Behavioural model, ICGx2_ASAP7_75t_R

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_low;

  // Hold the enable in a latch that is open while CLK is low. A gate fed by another gated clock sees
  // its enable change while its own clock is stopped low, and must pass the new value at the next edge.
  always_latch begin
    if (!CLK)
      enable_low = ENA | SE;
  end

  assign GCLK = CLK & enable_low;

endmodule
