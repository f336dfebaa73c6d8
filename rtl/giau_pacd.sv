// Giau-PACD top level

module giau_pacd
  import pacd_pkg::*;
#(
  parameter int  SURV = 1,
  parameter int  SCAN_CHAINS = 32,
  localparam int NPATH = 16 * SURV,
  localparam int CW = (SURV == 2) ? 2 : 1,
  localparam int SW = (SURV == 2) ? 4 : 1
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic [31:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  output logic [31:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_rst_sync_n;
  logic core_close;
  logic core_rst;
  logic fab_rst_sync_n;
  logic fab_close;
  logic fab_rst;

  // Control registers and crossings
  logic         ctrl_enable;
  logic [255:0] mask_words;
  logic         commit_request;
  logic         clear_request;
  logic         snap_request;
  logic         commit_busy;
  logic         clear_busy;
  logic         snap_busy;
  logic         snap_load;
  logic [95:0]  snap_counters;
  logic         core_reset_seen;
  logic         core_enable;
  logic [255:0] staged_mask;
  logic         codeword_done;
  logic         frame_error;
  logic         parity_error;

  // Ingress and channel register
  logic              ld_valid;
  logic [5:0]        ld_index;
  logic [23:0]       ld_data;
  logic              ld_done;
  logic [255:0]      ld_mask;
  logic [255:0][5:0] channel;
  logic [255:0]      channel_mask;
  logic              ch_empty;
  logic              ch_full;
  logic              dec_take;
  logic              ch_release;

  // Sequencer
  logic         trellis_init;
  logic         step;
  logic         frozen;
  logic         search;
  logic         search_done;
  logic [4:0]   best_path;
  logic         call_start;
  tree_call_t   call_kind;
  logic         save_c;
  logic         call_done;
  leaf_op_t [NPATH-1:0]   leaf_op;
  logic [NPATH-1:0][3:0] bit_index;
  logic         load_save_a;
  logic         ptr_init;
  logic [4:0]   ptr_own;
  logic         ptr128_zero;
  logic         dec_we;
  logic         dec_sel;
  logic [7:0]   dec_addr;
  logic         tb_start;
  logic         tb_sel;
  logic [4:0]   tb_best_path;
  logic [255:0] tb_mask;
  logic         tb_ready;
  logic         decoder_busy;
  logic         decoder_enable;
  logic         decoder_clk;

  // Paths
  logic [NPATH-1:0][4:0]    pen0;
  logic [NPATH-1:0][4:0]    pen1;
  logic [NPATH-1:0][CW-1:0] choice;
  logic [NPATH-1:0][SW-1:0] select;
  logic [63:0]              decision_word;
  logic [NPATH-1:0][15:0]   leaf_bits;
  logic [NPATH-1:0][15:0]   leaf_sum_a;
  logic [NPATH-1:0]         leaf_load;
  logic [3:0][95:0]         leaf_data;
  logic [NPATH-1:0][4:0]    ptr128;
  logic [NPATH-1:0][4:0]    ptr64;
  logic [NPATH-1:0][4:0]    ptr32;
  logic [NPATH-1:0][4:0]    ptr_b;
  logic [NPATH-1:0][4:0]    ptr_c;
  logic [7:0]               bank_ce;
  logic [7:0]               bank_we;
  logic [7:0][5:0]          bank_addr;
  logic [7:0][255:0]        bank_wdata;
  logic [7:0][255:0]        bank_rdata;

  // Traceback
  logic [1:0]  dsel_free;
  logic        dec_re;
  logic        dec_rsel;
  logic [7:0]  dec_raddr;
  logic [63:0] dec_rdata;

  logic unused_scan;

  // Synchronize the core reset, close the ports first
  pacd_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  assign core_close = !core_rst_sync_n;

  always_ff @(posedge core_clk) begin
    core_rst <= core_close;
  end

  // Synchronize the fab reset, close the ports first
  pacd_sync #(
    .WIDTH (1)
  ) u_fab_reset_sync (
    .clk (fab_clk),
    .d   (fab_rst_n),
    .q   (fab_rst_sync_n)
  );

  assign fab_close = !fab_rst_sync_n;

  always_ff @(posedge fab_clk) begin
    fab_rst <= fab_close;
  end

  // Tie off the scan ports until the chains are stitched
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // AHB registers
  pacd_ahb #(
    .SURV        (SURV),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_ahb (
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .fab_close       (fab_close),
    .core_reset_seen (core_reset_seen),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .ctrl_enable     (ctrl_enable),
    .mask_words      (mask_words),
    .commit_request  (commit_request),
    .clear_request   (clear_request),
    .snap_request    (snap_request),
    .commit_busy     (commit_busy),
    .clear_busy      (clear_busy),
    .snap_busy       (snap_busy),
    .snap_load       (snap_load),
    .snap_counters   (snap_counters)
  );

  // Crossings
  pacd_cdc u_cdc (
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .ctrl_enable     (ctrl_enable),
    .mask_words      (mask_words),
    .commit_request  (commit_request),
    .clear_request   (clear_request),
    .snap_request    (snap_request),
    .commit_busy     (commit_busy),
    .clear_busy      (clear_busy),
    .snap_busy       (snap_busy),
    .snap_load       (snap_load),
    .snap_counters   (snap_counters),
    .core_reset_seen (core_reset_seen),
    .clk             (core_clk),
    .rst             (core_rst),
    .enable          (core_enable),
    .staged_mask     (staged_mask),
    .codeword_done   (codeword_done),
    .frame_error     (frame_error),
    .parity_error    (parity_error)
  );

  // Ingress
  pacd_ingress u_ingress (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .rst           (core_rst),
    .port_close    (core_close),
    .enable        (core_enable),
    .staged_mask   (staged_mask),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .ld_valid      (ld_valid),
    .ld_index      (ld_index),
    .ld_data       (ld_data),
    .ld_done       (ld_done),
    .ld_mask       (ld_mask),
    .ch_empty      (ch_empty),
    .frame_error   (frame_error),
    .parity_error  (parity_error)
  );

  // Channel register
  pacd_channel u_channel (
    .clk          (core_clk),
    .rst          (core_rst),
    .ld_valid     (ld_valid),
    .ld_index     (ld_index),
    .ld_data      (ld_data),
    .ld_done      (ld_done),
    .ld_mask      (ld_mask),
    .channel      (channel),
    .channel_mask (channel_mask),
    .dec_take     (dec_take),
    .ch_release   (ch_release),
    .ch_empty     (ch_empty),
    .ch_full      (ch_full)
  );

  // Sequencer
  pacd_control #(
    .SURV (SURV)
  ) u_control (
    .clk          (core_clk),
    .rst          (core_rst),
    .ch_full      (ch_full),
    .dec_take     (dec_take),
    .ch_release   (ch_release),
    .channel_mask (channel_mask),
    .dsel_free    (dsel_free),
    .trellis_init (trellis_init),
    .step         (step),
    .frozen       (frozen),
    .search       (search),
    .search_done  (search_done),
    .best_path    (best_path),
    .call_start   (call_start),
    .call_kind    (call_kind),
    .save_c       (save_c),
    .call_done    (call_done),
    .leaf_op      (leaf_op),
    .bit_index    (bit_index),
    .load_save_a  (load_save_a),
    .ptr_init     (ptr_init),
    .ptr_own      (ptr_own),
    .ptr128_zero  (ptr128_zero),
    .dec_we       (dec_we),
    .dec_sel      (dec_sel),
    .dec_addr     (dec_addr),
    .tb_start     (tb_start),
    .tb_sel       (tb_sel),
    .tb_best_path (tb_best_path),
    .tb_mask      (tb_mask),
    .tb_ready     (tb_ready),
    .busy         (decoder_busy)
  );

  // Gate the decoder while the sequencer is idle, run it in reset
  assign decoder_enable = decoder_busy || core_rst;

  pacd_clock_gate u_decoder_gate (
    .clk         (core_clk),
    .enable      (decoder_enable),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  // Trellis unit
  pacd_trellis #(
    .SURV (SURV)
  ) u_trellis (
    .clk           (decoder_clk),
    .rst           (core_rst),
    .init          (trellis_init),
    .step          (step),
    .frozen        (frozen),
    .pen0          (pen0),
    .pen1          (pen1),
    .choice        (choice),
    .select        (select),
    .decision_word (decision_word),
    .search        (search),
    .search_done   (search_done),
    .best_path     (best_path)
  );

  // Leaf units
  pacd_leaf_array #(
    .SURV (SURV)
  ) u_leaf_array (
    .clk          (core_clk),
    .clock_enable (decoder_enable),
    .test_enable  (scan_en),
    .rst          (core_rst),
    .op           (leaf_op),
    .bit_index    (bit_index),
    .load         (leaf_load),
    .load_save_a  (load_save_a),
    .load_data    (leaf_data),
    .select       (select),
    .pen0         (pen0),
    .pen1         (pen1),
    .bits         (leaf_bits),
    .sum_a        (leaf_sum_a)
  );

  // Tree engine
  pacd_tree #(
    .SURV (SURV)
  ) u_tree (
    .clk        (decoder_clk),
    .rst        (core_rst),
    .call_start (call_start),
    .call_kind  (call_kind),
    .save_c     (save_c),
    .call_done  (call_done),
    .channel    (channel),
    .ptr128     (ptr128),
    .ptr64      (ptr64),
    .ptr32      (ptr32),
    .ptr_b      (ptr_b),
    .ptr_c      (ptr_c),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata),
    .leaf_bits  (leaf_bits),
    .leaf_sum_a (leaf_sum_a),
    .leaf_load  (leaf_load),
    .leaf_data  (leaf_data)
  );

  // Banks and pointers
  pacd_banks #(
    .SURV (SURV)
  ) u_banks (
    .clk         (decoder_clk),
    .test_enable (scan_en),
    .rst         (core_rst),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata),
    .ptr128      (ptr128),
    .ptr64       (ptr64),
    .ptr32       (ptr32),
    .ptr_b       (ptr_b),
    .ptr_c       (ptr_c),
    .step        (step),
    .choice      (choice),
    .ptr_init    (ptr_init),
    .ptr_own     (ptr_own),
    .ptr128_zero (ptr128_zero)
  );

  // Decision storage
  pacd_decisions #(
    .SURV (SURV)
  ) u_decisions (
    .clk         (core_clk),
    .test_enable (scan_en),
    .rst         (core_rst),
    .we          (dec_we),
    .sel         (dec_sel),
    .waddr       (dec_addr),
    .wdata       (decision_word),
    .re          (dec_re),
    .rsel        (dec_rsel),
    .raddr       (dec_raddr),
    .rdata       (dec_rdata)
  );

  // Traceback and egress
  pacd_traceback #(
    .SURV (SURV)
  ) u_traceback (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_close    (core_close),
    .start         (tb_start),
    .sel           (tb_sel),
    .best_path     (tb_best_path),
    .mask          (tb_mask),
    .ready         (tb_ready),
    .dsel_free     (dsel_free),
    .dec_re        (dec_re),
    .dec_rsel      (dec_rsel),
    .dec_raddr     (dec_raddr),
    .dec_rdata     (dec_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .codeword_done (codeword_done)
  );

endmodule
