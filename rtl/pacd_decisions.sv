// Decision storage

module pacd_decisions #(
  parameter int  SURV = 2,
  localparam int NPATH = 16 * SURV,
  localparam int CW = (SURV == 2) ? 2 : 1,
  localparam int USED = NPATH * CW
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst,
  input  logic        we,
  input  logic        sel,
  input  logic [7:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic        rsel,
  input  logic [7:0]  raddr,
  output logic [63:0] rdata
);

  logic             write_valid;
  logic             write_sel;
  logic [7:0]       write_addr;
  logic [USED-1:0]  write_data;
  logic             read_sel;
  logic [1:0]       sram_ce;
  logic [1:0]       sram_we;
  logic [1:0][7:0]  sram_addr;
  logic [63:0]      sram_wdata;
  logic [1:0][63:0] sram_rdata;

  // Register the write once
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= we;
    end
  end

  always_ff @(posedge clk) begin
    if (we) begin
      write_sel <= sel;
      write_addr <= waddr;
      write_data <= wdata[USED-1:0];
    end
  end

  // Pad the unused paths with zeros
  assign sram_wdata = 64'(write_data);

  if (USED < 64) begin : g_unused
    logic unused_wdata;
    assign unused_wdata = ^wdata[63:USED];
  end

  // Steer the write and the read
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      sram_ce[n] = (write_valid && write_sel == 1'(n)) || (re && rsel == 1'(n));
      sram_we[n] = write_valid && write_sel == 1'(n);
      sram_addr[n] = sram_we[n] ? write_addr : raddr;
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_sram
    pacd_sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce_in       (sram_ce[n]),
      .we_in       (sram_we[n]),
      .addr_in     (sram_addr[n]),
      .wd_in       (sram_wdata),
      .rd_out      (sram_rdata[n])
    );
  end

  // Select the read data one cycle after the read
  always_ff @(posedge clk) begin
    if (re) begin
      read_sel <= rsel;
    end
  end

  assign rdata = sram_rdata[read_sel];

endmodule
