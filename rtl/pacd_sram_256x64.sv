// SRAM wrapper, 256x64

module pacd_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic macro_clk;

  // Gate the macro clock
  pacd_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (macro_clk),
    .ce_in   (ce_in)
  );

endmodule
