// Self-checking top-level testbench of smiltene_eps
`timescale 1ns / 1ps

module smiltene_eps_tb;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Pixel streams
  logic       s_axis_tvalid = 1'b0;
  logic [7:0] s_axis_tdata = 8'h00;
  logic       s_axis_tuser = 1'b0;
  logic       s_axis_tlast = 1'b0;
  logic       m_axis_tvalid;
  logic [7:0] m_axis_tdata;
  logic       m_axis_tuser;
  logic       m_axis_tlast;

  // Register interface
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr = 8'h00;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0]  s_axi_wstrb = 4'h0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr = 8'h00;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // Scan: scan_mode rises in the scan-mode reset run alone, and scan_en and the chains stay idle
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  smiltene_eps dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run control
  real    period_ns = 8.333;
  int     half_high_ps = 4167;
  int     half_low_ps = 4166;
  string  test_name = "workload";
  int     seed = 1;
  longint edge_count = 0;
  int     error_count = 0;

  `include "eps_tb_reference.svh"
  `include "eps_tb_model.svh"
  `include "eps_tb_drivers.svh"
  `include "eps_tb_tests.svh"

  // Both clocks rise together, axi_clk on every other core_clk edge
  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    half_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    half_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - half_high_ps;
    forever begin
      #(half_low_ps * 1ps);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // Reset ports change only at a falling edge of core_clk, or 1 ps after it as in scan mode, so never at
  // the falling edge of axi_clk, which meets a rising edge of core_clk
  always @(core_rst_n or axi_rst_n) begin : reset_edge_check
    real    now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    if (now_ps > 0 && now_ps % (half_low_ps + half_high_ps) > 1) begin
      fail($sformatf("reset port changed %0d ps after a falling edge of core_clk",
                     now_ps % (half_low_ps + half_high_ps)));
    end
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    split_test_names();
    model_initialize();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_tests();
    finish_run();
  end

endmodule
