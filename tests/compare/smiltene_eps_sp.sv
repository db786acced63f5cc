// Release 1.5's RTL and the single-port derivative's side by side, in place of the block's top
module smiltene_eps (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  // pixel input
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic [7:0]  s_axis_tdata,

  // pixel output
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tdata,

  // registers
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets

  // release 1.5
  logic        r15_m_axis_tvalid;
  logic        r15_m_axis_tuser;
  logic        r15_m_axis_tlast;
  logic [7:0]  r15_m_axis_tdata;
  logic        r15_s_axi_awready;
  logic        r15_s_axi_wready;
  logic        r15_s_axi_bvalid;
  logic [1:0]  r15_s_axi_bresp;
  logic        r15_s_axi_arready;
  logic        r15_s_axi_rvalid;
  logic [31:0] r15_s_axi_rdata;
  logic [1:0]  r15_s_axi_rresp;
  logic [7:0]  r15_scan_out;

  r15_smiltene_eps u_release (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdata  (s_axis_tdata),
    .m_axis_tvalid (r15_m_axis_tvalid),
    .m_axis_tuser  (r15_m_axis_tuser),
    .m_axis_tlast  (r15_m_axis_tlast),
    .m_axis_tdata  (r15_m_axis_tdata),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (r15_s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (r15_s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (r15_s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (r15_s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (r15_s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (r15_s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (r15_s_axi_rdata),
    .s_axi_rresp   (r15_s_axi_rresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (r15_scan_out)
  );

  // single-port derivative, which drives the ports
  sp_smiltene_eps u_derivative (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdata  (s_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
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

  // Comparison
  // Both models are sampled at the falling edge of core_clk, half a cycle after their last clock edge.
  // axi_clk rises only together with core_clk, so every AXI cycle is compared too. A run stops after
  // FAILURE_LIMIT differences, in a simulator that goes on after $error.
  localparam int FAILURE_LIMIT = 100;

  int unsigned compared_cycles = 0;
  int unsigned differences = 0;

  task automatic compare_port(string port, logic [31:0] release_value, logic [31:0] derivative_value);
    if (derivative_value !== release_value) begin
      differences++;
      $display("COMPARE FAIL at %0.3f ns, core cycle %0d: %s is 'h%0h in release 1.5 and 'h%0h in the derivative",
               $realtime, compared_cycles, port, release_value, derivative_value);
      $error("%s differs from release 1.5", port);
    end
  endtask

  always @(negedge core_clk) begin
    // "While m_axis_tvalid is 0, m_axis_tdata, m_axis_tuser and m_axis_tlast are 0." (Smiltene-EPS
    // Interface, section Pixel output), so the stream is compared in every cycle.
    compare_port("m_axis_tvalid", r15_m_axis_tvalid, m_axis_tvalid);
    compare_port("m_axis_tuser", r15_m_axis_tuser, m_axis_tuser);
    compare_port("m_axis_tlast", r15_m_axis_tlast, m_axis_tlast);
    compare_port("m_axis_tdata", r15_m_axis_tdata, m_axis_tdata);

    compare_port("s_axi_awready", r15_s_axi_awready, s_axi_awready);
    compare_port("s_axi_wready", r15_s_axi_wready, s_axi_wready);
    compare_port("s_axi_bvalid", r15_s_axi_bvalid, s_axi_bvalid);
    compare_port("s_axi_arready", r15_s_axi_arready, s_axi_arready);
    compare_port("s_axi_rvalid", r15_s_axi_rvalid, s_axi_rvalid);

    // "rdata and rresp are defined while rvalid is 1, and bresp while bvalid is 1." (Smiltene-EPS
    // Interface, section Registers)
    if (r15_s_axi_bvalid === 1'b1) begin
      compare_port("s_axi_bresp", r15_s_axi_bresp, s_axi_bresp);
    end
    if (r15_s_axi_rvalid === 1'b1) begin
      compare_port("s_axi_rdata", r15_s_axi_rdata, s_axi_rdata);
      compare_port("s_axi_rresp", r15_s_axi_rresp, s_axi_rresp);
    end

    // "In functional use scan_mode and scan_en are held at 0, and the value of scan_out is not
    // defined." (Smiltene-EPS Interface, section Ports)
    if (scan_mode !== 1'b0 || scan_en !== 1'b0) begin
      compare_port("scan_out", r15_scan_out, scan_out);
    end

    compared_cycles++;
    if (differences >= FAILURE_LIMIT) begin
      $fatal(1, "COMPARE FAIL: %0d differences, the run stops", differences);
    end
  end

  final begin
    if (differences != 0) begin
      $display("COMPARE FAIL: %0d differences in %0d cycles", differences, compared_cycles);
    end
    $display("COMPARE CYCLES %0d", compared_cycles);
  end

endmodule
