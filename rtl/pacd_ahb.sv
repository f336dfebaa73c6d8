// AHB-Lite register slave

module pacd_ahb #(
  parameter int SURV = 2,
  parameter int SCAN_CHAINS = 32
) (
  input  logic         fab_clk,
  input  logic         fab_rst,
  input  logic         fab_close,
  input  logic         core_reset_seen,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ctrl_enable,
  output logic [255:0] mask_words,
  output logic         commit_request,
  output logic         clear_request,
  output logic         snap_request,
  input  logic         commit_busy,
  input  logic         clear_busy,
  input  logic         snap_busy,
  input  logic         snap_load,
  input  logic [95:0]  snap_counters
);

  localparam logic [31:0] ID_VALUE = 32'h5041_4344;
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] CONFIG = 10'h003;
  localparam logic [9:0] CODEWORDS = 10'h004;
  localparam logic [9:0] FRAME_ERRORS = 10'h005;
  localparam logic [9:0] PARITY_ERRORS = 10'h006;
  localparam logic [9:0] MASK0 = 10'h008;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    DATA   = 3'd1,
    ERROR1 = 3'd2,
    ERROR2 = 3'd3,
    HOLD   = 3'd4
  } phase_t;

  logic             address_phase;
  logic             size_ok;
  phase_t           phase;
  phase_t           phase_next;
  logic             captured_write;
  logic [9:0]       captured_offset;
  logic             write_now;
  logic             enable_next;
  logic [7:0][31:0] mask;
  logic [7:0][31:0] mask_next;
  logic [2:0][31:0] counter;
  logic [2:0][31:0] counter_next;
  logic [9:0]       read_offset;
  logic [31:0]      read_value;
  logic             unused_inputs;

  // Ignore the byte offset and the burst bit
  assign unused_inputs = ^{ahb_haddr[1:0], ahb_htrans[0]};

  // Decode the address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign size_ok = ahb_hsize == 3'd2;

  // Capture the address phase, in reset too
  always_ff @(posedge fab_clk) begin
    if (address_phase) begin
      captured_write <= ahb_hwrite;
      captured_offset <= ahb_haddr[11:2];
    end
  end

  // Step the data phase
  always_comb begin
    unique case (phase)
      HOLD: begin
        phase_next = fab_close ? HOLD : ERROR1;
      end
      ERROR1: begin
        phase_next = ERROR2;
      end
      default: begin
        if (!address_phase) begin
          phase_next = IDLE;
        end
        else if (fab_close) begin
          phase_next = HOLD;
        end
        else if (!size_ok) begin
          phase_next = ERROR1;
        end
        else begin
          phase_next = DATA;
        end
      end
    endcase

    // Clear a power-up value while both domains are in reset
    if (fab_close && core_reset_seen) begin
      phase_next = IDLE;
    end
  end

  always_ff @(posedge fab_clk) begin
    phase <= phase_next;
    ahb_hreadyout <= phase_next != HOLD && phase_next != ERROR1;
    ahb_hresp <= phase_next == ERROR1 || phase_next == ERROR2;
  end

  // Write at the end of the data phase
  assign write_now = phase == DATA && captured_write;
  assign commit_request = write_now && captured_offset == CTRL && ahb_hwdata[1];
  assign clear_request = write_now && captured_offset == CTRL && ahb_hwdata[2];
  assign snap_request = write_now && captured_offset == CTRL && ahb_hwdata[3];

  always_comb begin
    enable_next = ctrl_enable;
    if (write_now && captured_offset == CTRL) begin
      enable_next = ahb_hwdata[0];
    end
    for (int n = 0; n < 8; n++) begin
      mask_next[n] = mask[n];
      if (write_now && captured_offset == MASK0 + 10'(n)) begin
        mask_next[n] = ahb_hwdata;
      end
    end
    counter_next = snap_load ? snap_counters : counter;
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      ctrl_enable <= 1'b0;
      mask <= '0;
      counter <= '0;
    end
    else begin
      ctrl_enable <= enable_next;
      mask <= mask_next;
      counter <= counter_next;
    end
  end

  assign mask_words = mask;

  // Read the values the registers take at this edge
  assign read_offset = ahb_haddr[11:2];

  always_comb begin
    read_value = 32'd0;
    unique case (read_offset)
      ID: read_value = ID_VALUE;
      CTRL: read_value = {31'd0, enable_next};
      STATUS: read_value = {28'd0, core_reset_seen, snap_busy || snap_request, clear_busy || clear_request, commit_busy || commit_request};
      CONFIG: read_value = {16'd0, 8'(SCAN_CHAINS), 6'd0, 2'(SURV)};
      CODEWORDS: read_value = counter_next[0];
      FRAME_ERRORS: read_value = counter_next[1];
      PARITY_ERRORS: read_value = counter_next[2];
      default: begin
        if (read_offset[9:3] == MASK0[9:3]) begin
          read_value = mask_next[read_offset[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (address_phase && !fab_close && size_ok && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
    else begin
      ahb_hrdata <= 32'd0;
    end
  end

endmodule
