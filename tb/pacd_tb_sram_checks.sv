// SRAM clock gate and read data checks

`timescale 1ns/1ps

module pacd_tb_sram_checks
  import pacd_pkg::*;
(
  input  logic core_clk,
  input  logic scan_en,
  input  logic run_ending,
  output int   failures
);

  localparam int MACROS = 12;
  localparam int FIRST_BANK = 2;
  localparam int FIRST_DECISION = 10;

  // Wrapper pins
  logic [MACROS-1:0] wrapper_clk;
  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] ce;
  logic [MACROS-1:0] we;
  logic [MACROS-1:0] test_enable;

  for (genvar b = 0; b < 2; b++) begin : g_ingress
    assign wrapper_clk[b] = dut.u_ingress.g_buffer[b].u_sram.clk;
    assign macro_clk[b] = dut.u_ingress.g_buffer[b].u_sram.u_macro.clk;
    assign ce[b] = dut.u_ingress.g_buffer[b].u_sram.ce_in;
    assign we[b] = dut.u_ingress.g_buffer[b].u_sram.we_in;
    assign test_enable[b] = dut.u_ingress.g_buffer[b].u_sram.test_enable;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign wrapper_clk[FIRST_BANK + b] = dut.u_banks.g_bank[b].u_sram.clk;
    assign macro_clk[FIRST_BANK + b] = dut.u_banks.g_bank[b].u_sram.u_macro.clk;
    assign ce[FIRST_BANK + b] = dut.u_banks.g_bank[b].u_sram.ce_in;
    assign we[FIRST_BANK + b] = dut.u_banks.g_bank[b].u_sram.we_in;
    assign test_enable[FIRST_BANK + b] = dut.u_banks.g_bank[b].u_sram.test_enable;
  end

  for (genvar b = 0; b < 2; b++) begin : g_decision
    assign wrapper_clk[FIRST_DECISION + b] = dut.u_decisions.g_sram[b].u_sram.clk;
    assign macro_clk[FIRST_DECISION + b] = dut.u_decisions.g_sram[b].u_sram.u_macro.clk;
    assign ce[FIRST_DECISION + b] = dut.u_decisions.g_sram[b].u_sram.ce_in;
    assign we[FIRST_DECISION + b] = dut.u_decisions.g_sram[b].u_sram.we_in;
    assign test_enable[FIRST_DECISION + b] = dut.u_decisions.g_sram[b].u_sram.test_enable;
  end

  // Counts per macro
  int unsigned core_cycles;
  realtime     core_rise;
  int unsigned edges [MACROS];
  int unsigned enabled_cycles [MACROS];
  int unsigned armed_cycles [MACROS];
  int unsigned reads [MACROS];
  int unsigned writes [MACROS];
  int unsigned taken [MACROS];
  int unsigned cycle_edges [MACROS];
  bit          cycle_checked [MACROS];
  bit          cycle_enabled [MACROS];
  bit          armed [MACROS];
  realtime     read_time [MACROS];

  initial begin
    failures = 0;
    core_cycles = 0;
    core_rise = -1.0;
    for (int m = 0; m < MACROS; m++) begin
      edges[m] = 0;
      enabled_cycles[m] = 0;
      armed_cycles[m] = 0;
      reads[m] = 0;
      writes[m] = 0;
      taken[m] = 0;
      cycle_edges[m] = 0;
      cycle_checked[m] = 1'b0;
      cycle_enabled[m] = 1'b0;
      armed[m] = 1'b0;
      read_time[m] = -1.0;
    end
  end

  function automatic string macro_name(input int m);
    if (m < FIRST_BANK)
      return $sformatf("u_ingress.g_buffer[%0d].u_sram", m);
    if (m < FIRST_DECISION)
      return $sformatf("u_banks.g_bank[%0d].u_sram", m - FIRST_BANK);
    return $sformatf("u_decisions.g_sram[%0d].u_sram", m - FIRST_DECISION);
  endfunction

  // Report a failure
  function automatic void fail(input string message);
    failures++;
    $display("ERROR at %0.3f ns, SRAM check: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // Count core_clk cycles, in all and since each check started
  always @(posedge core_clk) begin
    core_rise = $realtime;
    if (scan_en === 1'b0) begin
      core_cycles++;
      for (int m = 0; m < MACROS; m++)
        if (armed[m])
          armed_cycles[m]++;
    end
  end

  // Gate check
  // Each wrapper clock cycle runs from its rising edge to its falling edge, at
  // which the macro clock edges seen in it are compared with ce_in at the
  // rising edge. Checks start once ce_in and we_in are known, so that a
  // four-state run is judged from reset on.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    always @(posedge wrapper_clk[m]) begin
      cycle_checked[m] = armed[m] && test_enable[m] === 1'b0;
      cycle_enabled[m] = ce[m] === 1'b1;
      if (cycle_checked[m] && cycle_enabled[m])
        enabled_cycles[m]++;
    end

    always @(posedge macro_clk[m]) begin
      if (armed[m] && test_enable[m] === 1'b0) begin
        edges[m]++;
        cycle_edges[m]++;
        if (ce[m] !== 1'b1)
          fail($sformatf("%s: macro clock edge with ce_in %b and scan_en low", macro_name(m), ce[m]));
        else if (we[m] === 1'b0) begin
          reads[m]++;
          read_time[m] = $realtime;
        end
        else
          writes[m]++;
      end
    end

    always @(negedge wrapper_clk[m]) begin
      if (cycle_checked[m]) begin
        if (cycle_edges[m] != (cycle_enabled[m] ? 1 : 0))
          fail($sformatf("%s: %0d macro clock edges in a wrapper clock cycle with ce_in %b", macro_name(m),
                         cycle_edges[m], cycle_enabled[m]));
        if ($isunknown({ce[m], we[m]}))
          fail($sformatf("%s: ce_in %b we_in %b unknown after reset", macro_name(m), ce[m], we[m]));
      end
      cycle_edges[m] = 0;
      if (!$isunknown({ce[m], we[m], test_enable[m]}))
        armed[m] = 1'b1;
    end
  end

  // Read data check
  // Check that a consumer takes rd_out on the core_clk edge right after the
  // read, so that nothing relies on rd_out holding past its read cycle.
  function automatic void check_taken(input int m, input string consumer);
    taken[m]++;
    if (read_time[m] != core_rise)
      fail($sformatf("%s takes rd_out of %s, which was not read on the last core_clk edge (last read at %0.3f ns)",
                     consumer, macro_name(m), read_time[m]));
  endfunction

  string fault;
  string tree_call;
  logic [2:0] dec_re_seen;

  initial begin
    dec_re_seen = 3'b000;
    if (!$value$plusargs("break=%s", fault))
      fault = "";

    // Hold one macro clock gate open
    if (fault == "sram_gate")
      force dut.u_ingress.g_buffer[0].u_sram.u_gate.u_icg.enable_low = 1'b1;
  end

  // Consumers are sampled mid-cycle and take rd_out on the next rising edge
  always @(negedge core_clk) begin
    // Delay the traceback's data_ready by one cycle
    if (fault == "sram_hold") begin
      dec_re_seen = {dec_re_seen[1:0], dut.u_traceback.dec_re === 1'b1 && dut.core_rst !== 1'b1};
      if (dec_re_seen[2])
        force dut.u_traceback.data_ready = 1'b1;
      else
        force dut.u_traceback.data_ready = 1'b0;
    end

    // Ingress load of the channel
    if (dut.u_ingress.data_valid === 1'b1)
      check_taken(dut.u_ingress.data_buffer === 1'b1 ? 1 : 0, "the ingress channel load");

    // Traceback step
    if (dut.u_traceback.walk_active === 1'b1 && dut.u_traceback.data_ready === 1'b1)
      check_taken(FIRST_DECISION + (dut.u_decisions.read_sel === 1'b1 ? 1 : 0), "the traceback step");

    // Tree stage 2 operands and partial sums
    if (dut.u_tree.valid1_q === 1'b1 && (dut.decoder_enable === 1'b1 || scan_en === 1'b1)) begin
      tree_call = {"the tree (", dut.u_tree.kind1_q.name(), ")"};
      case (dut.u_tree.kind1_q)
        F64, G64, F16, G16:
          for (int b = 0; b < 4; b++)
            check_taken(FIRST_BANK + b, tree_call);
        F32, G32:
          for (int b = 4; b < 6; b++)
            check_taken(FIRST_BANK + b, tree_call);
        default: ;
      endcase
      if (dut.u_tree.kind1_q == G64 || dut.u_tree.kind1_q == G128)
        check_taken(FIRST_BANK + 6, tree_call);
      if (dut.u_tree.kind1_q == G128 && dut.u_tree.half1_q === 1'b0)
        check_taken(FIRST_BANK + 7, tree_call);
    end
    else if (dut.u_tree.valid1_q === 1'b1)
      fail("the tree holds stage 1 over a stopped decoder_clk, so it would take bank rd_out more than one core_clk cycle after the read");
  end

  // End-of-run counts
  always @(posedge run_ending) begin
    $display("SRAM accesses over %0d core_clk cycles with scan_en low", core_cycles);
    $display("     edges      reads     writes      taken   share  macro");
    for (int m = 0; m < MACROS; m++) begin
      $display("%10d %10d %10d %10d %6.2f%%  %s", edges[m], reads[m], writes[m], taken[m],
               core_cycles == 0 ? 0.0 : 100.0 * real'(edges[m]) / real'(core_cycles), macro_name(m));
      if (!armed[m])
        fail($sformatf("%s: ce_in and we_in never known, so the gate was not checked", macro_name(m)));
      if (edges[m] != enabled_cycles[m])
        fail($sformatf("%s: %0d macro clock edges against %0d wrapper clock cycles with ce_in high", macro_name(m),
                       edges[m], enabled_cycles[m]));
      if (edges[m] >= armed_cycles[m])
        fail($sformatf("%s: clocked %0d times in %0d core_clk cycles", macro_name(m), edges[m], armed_cycles[m]));
    end
  end

endmodule

bind pacd_tb_harness pacd_tb_sram_checks sram_checks (
  .core_clk   (core_clk),
  .scan_en    (scan_en),
  .run_ending (run_ending),
  .failures   (monitor_failures)
);
