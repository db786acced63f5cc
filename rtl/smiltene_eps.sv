// Smiltene-EPS directional edge-preserving speckle smoother
//
// Pixels enter the framer at E0, and the line buffer hands each slot's column to the filter datapath
// at E1, which returns the filtered pixel eight cycles after the slot. The registers live on the
// AXI clock and the framing, flags and filter on the core clock. One clock gate stops the line
// buffer and datapath while STATUS.BUSY is clear, which is when no frame is open and no slot or
// output pixel is left in the pipeline.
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
  logic core_reset_n;
  logic axi_reset_n;

  eps_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_port_n (core_rst_n),
    .scan_mode    (scan_mode),
    .reset_n      (core_reset_n)
  );

  eps_reset_sync u_axi_reset_sync (
    .clk          (axi_clk),
    .reset_port_n (axi_rst_n),
    .scan_mode    (scan_mode),
    .reset_n      (axi_reset_n)
  );

  // registers
  logic [9:0]  line_length;
  logic [10:0] frame_lines;
  logic [5:0]  gain;
  logic        bypass;
  logic        hold;
  logic        clear_toggle;
  logic [5:0]  clear_mask;
  logic [5:0]  status_flags;
  logic        status_busy;

  eps_axi_regs u_axi_regs (
    .clk           (axi_clk),
    .reset_n       (axi_reset_n),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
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
    .line_length   (line_length),
    .frame_lines   (frame_lines),
    .gain          (gain),
    .bypass        (bypass),
    .hold          (hold),
    .clear_toggle  (clear_toggle),
    .clear_mask    (clear_mask),
    .status_flags  (status_flags),
    .status_busy   (status_busy)
  );

  // framer
  logic        read_enable;
  logic [8:0]  read_address;
  logic [3:0]  write_enable;
  logic [7:0]  write_mask;
  logic [8:0]  write_address;
  logic [1:0][7:0] write_pixel;
  logic [7:0]  new_pixel;
  logic [8:0][3:0] row_source;
  logic [1:0]  column_op;
  logic        marker_valid;
  logic        marker_sof;
  logic        marker_eol;
  logic [5:0]  marker_gain;
  logic        marker_bypass;
  logic [5:0]  error_events;
  logic        frame_open;
  logic        slots_pending;

  eps_framer u_framer (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdata   (s_axis_tdata),
    .line_length    (line_length),
    .frame_lines    (frame_lines),
    .gain           (gain),
    .bypass         (bypass),
    .hold           (hold),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .write_enable   (write_enable),
    .write_mask     (write_mask),
    .write_address  (write_address),
    .write_pixel    (write_pixel),
    .new_pixel      (new_pixel),
    .row_source     (row_source),
    .column_op      (column_op),
    .marker_valid   (marker_valid),
    .marker_sof     (marker_sof),
    .marker_eol     (marker_eol),
    .marker_gain    (marker_gain),
    .marker_bypass  (marker_bypass),
    .error_events   (error_events),
    .frame_open     (frame_open),
    .slots_pending  (slots_pending)
  );

  // flags and busy
  logic datapath_busy;

  eps_status u_status (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .error_events  (error_events),
    .clear_toggle  (clear_toggle),
    .clear_mask    (clear_mask),
    .frame_open    (frame_open),
    .slots_pending (slots_pending),
    .datapath_busy (datapath_busy),
    .flags         (status_flags),
    .busy          (status_busy)
  );

  // Core clock gate, open while BUSY is set and during reset. Reset opens it so that the clear reaches
  // the gated flops in a simulation that starts with the reset already asserted.
  logic filter_clk;
  logic filter_clock_enable;

  assign filter_clock_enable = status_busy | !core_reset_n;

  eps_clock_gate u_core_gate (
    .clk       (core_clk),
    .enable    (filter_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  // Gate checks
  // Out of reset, a gated edge with BUSY at 0 can only come from the test enable in scan shift. BUSY is
  // tested in the condition, so that its unknown value before the first reset is not judged. A start of
  // frame opens the frame, which must hold the gate open from the next edge on.
  always_ff @(posedge filter_clk) begin
    if (core_reset_n && !status_busy) begin
      assert (scan_en);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n && frame_open) begin
      assert (filter_clock_enable);
    end
  end

  // line buffer
  logic [71:0] column_pixels;

`ifdef EPS_SINGLE_PORT
  // Single-port derivative: two 256x64 SRAMs, written in the cycles that read nothing
  eps_line_buffer_sp u_line_buffer (
    .clk            (filter_clk),
    .reset_n        (core_reset_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .write_enable   (write_enable),
    .write_mask     (write_mask),
    .write_address  (write_address),
    .write_pixel    (write_pixel),
    .column_op      (column_op),
    .new_pixel      (new_pixel),
    .row_source     (row_source),
    .column_pixels  (column_pixels)
  );
`else
  eps_line_buffer u_line_buffer (
    .clk            (filter_clk),
    .reset_n        (core_reset_n),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .write_enable   (write_enable),
    .write_mask     (write_mask),
    .write_address  (write_address),
    .write_pixel    (write_pixel),
    .new_pixel      (new_pixel),
    .row_source     (row_source),
    .column_pixels  (column_pixels)
  );
`endif

  // filter
  eps_datapath u_datapath (
    .clk           (filter_clk),
    .reset_n       (core_reset_n),
    .column_op     (column_op),
    .column_pixels (column_pixels),
    .marker_valid  (marker_valid),
    .marker_sof    (marker_sof),
    .marker_eol    (marker_eol),
    .marker_gain   (marker_gain),
    .marker_bypass (marker_bypass),
    .out_valid     (m_axis_tvalid),
    .out_sof       (m_axis_tuser),
    .out_eol       (m_axis_tlast),
    .out_data      (m_axis_tdata),
    .busy          (datapath_busy)
  );

  // Scan chains are stitched in the layout, which drives these pins.
  assign scan_out = '0;

endmodule
