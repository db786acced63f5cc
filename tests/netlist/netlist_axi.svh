// Register master for the netlist benches; inputs change on falling edges of core_clk

  localparam bit [7:0] ADDRESS_LINE_LENGTH = 8'h00;
  localparam bit [7:0] ADDRESS_FRAME_LINES = 8'h04;
  localparam bit [7:0] ADDRESS_GAIN = 8'h08;
  localparam bit [7:0] ADDRESS_STATUS = 8'h0C;
  localparam bit [7:0] ADDRESS_CONTROL = 8'h10;
  localparam int AXI_TIMEOUT = 64;

  int axi_errors = 0;

  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  // Valid is held until ready, and the response is taken in the cycle that it appears.
  task automatic axi_write(bit [7:0] address, bit [31:0] data, output bit [1:0] response);
    int waited = 0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    do begin
      axi_step();
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < AXI_TIMEOUT);
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_step();
      waited++;
    end
    response = s_axi_bresp;
    axi_step();
    s_axi_bready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      $display("ERROR: write of 0x%08h to 0x%02h not answered within %0d cycles", data, address, AXI_TIMEOUT);
      axi_errors++;
    end
  endtask

  task automatic axi_read(bit [7:0] address, output bit [31:0] data, output bit [1:0] response);
    int waited = 0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    do begin
      axi_step();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    axi_step();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_step();
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_step();
    s_axi_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      $display("ERROR: read of 0x%02h not answered within %0d cycles", address, AXI_TIMEOUT);
      axi_errors++;
    end
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00) begin
      $display("ERROR: write of 0x%08h to 0x%02h answered %b", data, address, response);
      axi_errors++;
    end
  endtask
