// Ingress stream and buffers

module pacd_ingress (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         port_close,
  input  logic         enable,
  input  logic [255:0] staged_mask,
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic         ld_valid,
  output logic [5:0]   ld_index,
  output logic [23:0]  ld_data,
  output logic         ld_done,
  output logic [255:0] ld_mask,
  input  logic         ch_empty,
  output logic         frame_error,
  output logic         parity_error
);

  logic             accept;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             push_slot;
  logic [1:0]       skid_last;
  logic [1:0][23:0] skid_data;
  logic [5:0]       port_index;
  logic [5:0]       port_index_next;
  logic [255:0]     port_mask;

  logic              head_valid;
  logic              head_last;
  logic [23:0]       head_data;
  logic [5:0]        fill_index;
  logic              head_first;
  logic              head_end;
  logic              head_error;
  logic              pop;
  logic              write_buffer;
  logic [1:0]        full;
  logic [1:0]        full_next;
  logic [1:0]        full_set;
  logic [1:0]        full_clear;
  logic [1:0][255:0] buffer_mask;
  logic [23:0]       saturated;
  logic [3:0]        parity;

  logic        read_buffer;
  logic        read_busy;
  logic        read_active;
  logic [5:0]  read_addr;
  logic        read_start;
  logic        await_load;
  logic        load_buffer;
  logic        request_read;
  logic [5:0]  request_index;
  logic        request_buffer;
  logic        data_valid;
  logic [5:0]  data_index;
  logic        data_buffer;
  logic [27:0] data_word;
  logic [3:0]  parity_mismatch;
  logic        unused_tdata;

  logic [1:0]       sram_ce;
  logic [1:0]       sram_we;
  logic [1:0][5:0]  sram_addr;
  logic [27:0]      sram_wdata;
  logic [1:0][27:0] sram_rdata;

  // Accept a beat at the port
  assign accept = s_axis_tvalid & s_axis_tready;

  // Ignore the upper data byte
  assign unused_tdata = ^s_axis_tdata[31:24];

  // Track the beat index at the port
  always_comb begin
    port_index_next = port_index;
    if (accept) begin
      port_index_next = (s_axis_tlast || port_index == 6'd63) ? 6'd0 : port_index + 6'd1;
    end
    if (rst) begin
      port_index_next = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    port_index <= port_index_next;
  end

  // Bind the staged mask to a first beat
  always_ff @(posedge clk) begin
    if (accept && port_index == 6'd0) begin
      port_mask <= staged_mask;
    end
  end

  // Count the skid entries
  always_comb begin
    skid_count_next = skid_count + {1'b0, accept} - {1'b0, pop};
    if (rst) begin
      skid_count_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    skid_count <= skid_count_next;
  end

  // Shift the skid entries and push the new beat
  assign push_slot = (skid_count == 2'd2) || (skid_count == 2'd1 && !pop);

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_last[0] <= skid_last[1];
      skid_data[0] <= skid_data[1];
    end
    if (accept) begin
      skid_last[push_slot] <= s_axis_tlast;
      skid_data[push_slot] <= s_axis_tdata[23:0];
    end
  end

  // Register the ready
  always_ff @(posedge clk) begin
    if (port_close) begin
      s_axis_tready <= 1'b0;
    end
    else begin
      s_axis_tready <= (skid_count_next != 2'd2) && !(&full_next) && !(port_index_next == 6'd0 && !enable);
    end
  end

  // Frame the head beat
  assign head_valid = skid_count != 2'd0;
  assign head_last = skid_last[0];
  assign head_data = skid_data[0];
  assign head_first = fill_index == 6'd0;
  assign head_end = head_last || fill_index == 6'd63;
  assign head_error = head_last != (fill_index == 6'd63);
  assign pop = head_valid && (!head_first || !full[write_buffer]);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_index <= 6'd0;
      write_buffer <= 1'b0;
      frame_error <= 1'b0;
    end
    else begin
      if (pop) begin
        fill_index <= head_end ? 6'd0 : fill_index + 6'd1;
      end
      if (pop && head_end && !head_error) begin
        write_buffer <= !write_buffer;
      end
      frame_error <= pop && head_error;
    end
  end

  // Give each buffer the mask of its codeword
  always_ff @(posedge clk) begin
    if (pop && head_first) begin
      buffer_mask[write_buffer] <= port_mask;
    end
  end

  // Mark the buffers full and empty
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      full_set[b] = pop && head_end && !head_error && write_buffer == 1'(b);
      full_clear[b] = ld_done && load_buffer == 1'(b);
      full_next[b] = (full[b] || full_set[b]) && !full_clear[b];
    end
    if (rst) begin
      full_next = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    full <= full_next;
  end

  // Saturate and add even parity
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      saturated[6*n +: 6] = (head_data[6*n +: 6] == 6'b100000) ? 6'b100001 : head_data[6*n +: 6];
      parity[n] = ^saturated[6*n +: 6];
    end
  end

  // Start a readout when the channel is free
  assign read_start = !read_busy && full[read_buffer] && ch_empty && !await_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
      read_active <= 1'b0;
      read_buffer <= 1'b0;
      await_load <= 1'b0;
    end
    else begin
      if (read_start) begin
        read_busy <= 1'b1;
        read_active <= 1'b1;
      end
      else if (read_active && read_addr == 6'd63) begin
        read_active <= 1'b0;
      end
      if (ld_done) begin
        read_busy <= 1'b0;
        read_buffer <= !read_buffer;
      end

      // Wait until the channel has taken the codeword
      if (ld_done) begin
        await_load <= 1'b1;
      end
      else if (!ch_empty) begin
        await_load <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_addr <= 6'd0;
      load_buffer <= read_buffer;
    end
    else if (read_active) begin
      read_addr <= read_addr + 6'd1;
    end
  end

  // Register the SRAM requests
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 2'b00;
      sram_we <= 2'b00;
      request_read <= 1'b0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        sram_ce[b] <= (pop && write_buffer == 1'(b)) || (read_active && load_buffer == 1'(b));
        sram_we[b] <= pop && write_buffer == 1'(b);
      end
      request_read <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      sram_addr[b] <= (pop && write_buffer == 1'(b)) ? fill_index : read_addr;
    end
    if (pop) begin
      sram_wdata <= {parity, saturated};
    end
    request_index <= read_addr;
    request_buffer <= load_buffer;
  end

  // Instantiate the ping-pong buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    pacd_sram_64x28 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce_in       (sram_ce[b]),
      .we_in       (sram_we[b]),
      .addr_in     (sram_addr[b]),
      .wd_in       (sram_wdata),
      .rd_out      (sram_rdata[b])
    );
  end

  // Follow the read through the SRAM
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end
    else begin
      data_valid <= request_read;
    end
  end

  always_ff @(posedge clk) begin
    data_index <= request_index;
    data_buffer <= request_buffer;
  end

  // Check the parity of the word read back
  assign data_word = sram_rdata[data_buffer];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      parity_mismatch[n] = data_word[24 + n] != (^data_word[6*n +: 6]);
    end
  end

  // Drive the channel load port
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid <= 1'b0;
      ld_done <= 1'b0;
      parity_error <= 1'b0;
    end
    else begin
      ld_valid <= data_valid;
      ld_done <= ld_valid && ld_index == 6'd63;
      parity_error <= data_valid && (|parity_mismatch);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      ld_index <= data_index;
      ld_data <= data_word[23:0];
    end
  end

  assign ld_mask = buffer_mask[load_buffer];

endmodule
