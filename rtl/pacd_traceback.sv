// Traceback and egress

module pacd_traceback #(
  parameter int  SURV = 2,
  localparam int CW = (SURV == 2) ? 2 : 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_close,
  input  logic         start,
  input  logic         sel,
  input  logic [4:0]   best_path,
  input  logic [255:0] mask,
  output logic         ready,
  output logic [1:0]   dsel_free,
  output logic         dec_re,
  output logic         dec_rsel,
  output logic [7:0]   dec_raddr,
  input  logic [63:0]  dec_rdata,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         codeword_done
);

  logic          take;
  logic          busy;
  logic          walk_active;
  logic [7:0]    walk_index;
  logic [4:0]    walk_path;
  logic          data_ready;
  logic [3:0]    walk_state;
  logic [CW-1:0] choice;
  logic [4:0]    parent_path;
  logic          walk_step;
  logic          walk_end;

  logic [255:0] bit_buffer;
  logic [255:0] mask_shift;
  logic         egress_active;
  logic [31:0]  word;
  logic [31:0]  word_next;
  logic [4:0]   word_bits;
  logic         more;
  logic         emit;
  logic         room;
  logic         advance;
  logic         push;

  logic        transfer;
  logic        load_out;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  // Take a start while the bit buffer is free
  assign take = start && ready;
  assign ready = !busy;

  // Find the parent path
  if (SURV == 2) begin : g_two
    assign walk_state = walk_path[4:1];
    assign parent_path = {walk_state[2:0], choice[1], choice[0]};
  end
  else begin : g_one
    logic unused_path;
    assign unused_path = walk_path[4];
    assign walk_state = walk_path[3:0];
    assign parent_path = {1'b0, walk_state[2:0], choice[0]};
  end

  // Pick the choice of the current path
  assign choice = dec_rdata[CW*walk_path +: CW];

  assign walk_step = walk_active && data_ready;
  assign walk_end = walk_step && walk_index == 8'd0;

  // Walk the decisions backward, two cycles a step
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      walk_active <= 1'b0;
      dec_re <= 1'b0;
      data_ready <= 1'b0;
    end
    else begin
      if (take) begin
        busy <= 1'b1;
      end
      else if (transfer && m_axis_tlast) begin
        busy <= 1'b0;
      end
      if (take) begin
        walk_active <= 1'b1;
      end
      else if (walk_end) begin
        walk_active <= 1'b0;
      end
      dec_re <= take || (walk_step && walk_index != 8'd0);
      data_ready <= dec_re;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      walk_index <= 8'd255;
      walk_path <= best_path;
      dec_rsel <= sel;
    end
    else if (walk_step) begin
      walk_index <= walk_index - 8'd1;
      walk_path <= parent_path;
    end
  end

  assign dec_raddr = walk_index;

  // Release the decision SRAM when the walk ends
  assign dsel_free[0] = !(walk_active && !dec_rsel);
  assign dsel_free[1] = !(walk_active && dec_rsel);

  // Collect u(i) and feed the egress from the low end
  always_ff @(posedge clk) begin
    if (walk_step) begin
      bit_buffer <= {bit_buffer[254:0], walk_state[3]};
    end
    else if (advance) begin
      bit_buffer <= {1'b0, bit_buffer[255:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      mask_shift <= mask;
    end
    else if (advance) begin
      mask_shift <= {1'b0, mask_shift[255:1]};
    end
  end

  // Pack the information bits
  assign more = |mask_shift[255:1];
  assign emit = !more || (mask_shift[0] && word_bits == 5'd31);
  assign room = !(m_axis_tvalid && skid_valid);
  assign advance = egress_active && room;
  assign push = advance && emit;

  always_comb begin
    word_next = word;
    if (mask_shift[0]) begin
      word_next[word_bits] = bit_buffer[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_active <= 1'b0;
      word <= 32'd0;
      word_bits <= 5'd0;
    end
    else begin
      if (walk_end) begin
        egress_active <= 1'b1;
      end
      else if (push && !more) begin
        egress_active <= 1'b0;
      end
      if (push) begin
        word <= 32'd0;
        word_bits <= 5'd0;
      end
      else if (advance) begin
        word <= word_next;
        word_bits <= word_bits + 5'(mask_shift[0]);
      end
    end
  end

  // Buffer the egress words in two entries
  assign transfer = m_axis_tvalid && m_axis_tready;
  assign load_out = transfer || !m_axis_tvalid;

  always_ff @(posedge clk) begin
    if (port_close || rst) begin
      m_axis_tvalid <= 1'b0;
    end
    else if (load_out) begin
      m_axis_tvalid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end
    else if (skid_valid) begin
      skid_valid <= !load_out || push;
    end
    else begin
      skid_valid <= push && !load_out;
    end
  end

  // Reset the last flag, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end
    else if (load_out && (skid_valid || push)) begin
      m_axis_tlast <= skid_valid ? skid_last : !more;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out && (skid_valid || push)) begin
      m_axis_tdata <= skid_valid ? skid_data : word_next;
    end
    if (push && (skid_valid || !load_out)) begin
      skid_data <= word_next;
      skid_last <= !more;
    end
  end

  // Report the accepted last word
  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_done <= 1'b0;
    end
    else begin
      codeword_done <= transfer && m_axis_tlast;
    end
  end

endmodule
