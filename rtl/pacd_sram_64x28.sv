// SRAM wrapper, 64x28

module pacd_sram_64x28 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic macro_clk;

  // Gate the macro clock
  pacd_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x28 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (macro_clk),
    .ce_in   (ce_in)
  );

endmodule
