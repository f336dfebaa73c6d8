// AHB master tasks

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CONFIG = 12'h00C;
  localparam logic [11:0] CODEWORDS = 12'h010;
  localparam logic [11:0] FRAME_ERRORS = 12'h014;
  localparam logic [11:0] PARITY_ERRORS = 12'h018;
  localparam logic [11:0] MASK0 = 12'h020;

  // Fail a check
  task automatic fail(string message);
    $error("%s", message);
    errors++;
  endtask

  // Run one transfer and return its data and response
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                        output logic [31:0] read_data, output logic response, output int waits);
    int error_cycles;
    @(negedge fab_clk);
    while (!ahb_hready) begin
      @(negedge fab_clk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    error_cycles = 0;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        error_cycles++;
      end
      waits++;
      @(negedge fab_clk);
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    if (response && error_cycles != 1) begin
      fail($sformatf("ERROR response at %h without its first cycle", address));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic response;
    int waits;
    access(1'b1, address, data, 3'd2, read_data, response, waits);
    if (response || waits != 0) begin
      fail($sformatf("write to %h answered with response %b after %0d waits", address, response, waits));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] read_data);
    logic response;
    int waits;
    access(1'b0, address, '0, 3'd2, read_data, response, waits);
    if (response || waits != 0) begin
      fail($sformatf("read of %h answered with response %b after %0d waits", address, response, waits));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] read_data;
    read_register(address, read_data);
    if (read_data !== value) begin
      fail($sformatf("register %h reads %h, expected %h", address, read_data, value));
    end
  endtask

  // Wait until STATUS shows no busy bit
  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[2:0] != 3'b000 && polls < 200);
    if (polls >= 200) begin
      fail("STATUS stayed busy");
    end
  endtask
