// AXI4-Lite register slave on the AXI clock
//
// One write and one read are handled at a time, and every ready and response output comes from a
// flop. LINE_LENGTH, FRAME_LINES and GAIN each sit behind their own clock gate, which opens only for
// an accepted write with a legal field. A STATUS write stores the clear mask and inverts the clear
// toggle that the core watches, and STATUS answers SLVERR while the core alone is in reset. CONTROL
// holds one bit, BYPASS, and HOLD one bit, HOLD, each in a flop with a hold multiplexer on the
// free-running clock: a clock gate of their own would add a cell to the clock tree, which the layout
// changes that brought them keep as it was. HOLD also must take every write, which a flop behind another
// register's gate would miss.
module eps_axi_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // write address and data
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,

  // write response
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // read
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // registers
  output logic [9:0]  line_length,
  output logic [10:0] frame_lines,
  output logic [5:0]  gain,
  output logic        bypass,
  output logic        hold,
  output logic        clear_toggle,
  output logic [5:0]  clear_mask,
  input  logic [5:0]  status_flags,
  input  logic        status_busy
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [5:0] LINE_LENGTH_INDEX = 6'd0;
  localparam logic [5:0] FRAME_LINES_INDEX = 6'd1;
  localparam logic [5:0] GAIN_INDEX = 6'd2;
  localparam logic [5:0] STATUS_INDEX = 6'd3;
  localparam logic [5:0] CONTROL_INDEX = 6'd4;
  localparam logic [5:0] HOLD_INDEX = 6'd6;

  // write handshake
  logic write_ready;
  logic write_accept;

  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // fields merged under the byte strobes
  logic [15:0] byte_mask;
  logic [9:0]  line_length_field;
  logic [10:0] frame_lines_field;
  logic [5:0]  gain_field;

  assign byte_mask = {{8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};
  assign line_length_field = (line_length & ~byte_mask[9:0]) | (s_axi_wdata[9:0] & byte_mask[9:0]);
  assign frame_lines_field = (frame_lines & ~byte_mask[10:0]) | (s_axi_wdata[10:0] & byte_mask[10:0]);
  assign gain_field = (gain & ~byte_mask[5:0]) | (s_axi_wdata[5:0] & byte_mask[5:0]);

  // range checks
  logic line_length_legal;
  logic frame_lines_legal;

  assign line_length_legal = line_length_field != 10'd0 && line_length_field <= 10'd512;
  assign frame_lines_legal = frame_lines_field != 11'd0 && frame_lines_field <= 11'd1024;

  // write decode
  logic [5:0] write_index;
  logic       line_length_write;
  logic       frame_lines_write;
  logic       gain_write;
  logic       status_write;
  logic       control_write;
  logic       hold_write;
  logic       write_error;

  assign write_index = s_axi_awaddr[7:2];
  assign line_length_write = write_accept && write_index == LINE_LENGTH_INDEX && line_length_legal;
  assign frame_lines_write = write_accept && write_index == FRAME_LINES_INDEX && frame_lines_legal;
  assign gain_write = write_accept && write_index == GAIN_INDEX;
  assign status_write = write_accept && write_index == STATUS_INDEX && core_reset_n;
  assign control_write = write_accept && write_index == CONTROL_INDEX && s_axi_wstrb[0];
  assign hold_write = write_accept && write_index == HOLD_INDEX && s_axi_wstrb[0];

  always_comb begin
    unique case (write_index)
      LINE_LENGTH_INDEX: write_error = !line_length_legal;
      FRAME_LINES_INDEX: write_error = !frame_lines_legal;
      GAIN_INDEX: write_error = 1'b0;
      STATUS_INDEX: write_error = !core_reset_n;
      CONTROL_INDEX: write_error = 1'b0;
      HOLD_INDEX: write_error = 1'b0;
      default: write_error = 1'b1;
    endcase
  end

  // write ready and response
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid;
      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_error ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Register clock gates. They also open during reset, so that the clear reaches the registers in a
  // simulation that starts with the reset already asserted, where an asynchronous clear acts only at an
  // edge.
  logic line_length_clk;
  logic frame_lines_clk;
  logic gain_clk;
  logic line_length_clock_enable;
  logic frame_lines_clock_enable;
  logic gain_clock_enable;

  assign line_length_clock_enable = line_length_write | !reset_n;
  assign frame_lines_clock_enable = frame_lines_write | !reset_n;
  assign gain_clock_enable = gain_write | !reset_n;

  eps_clock_gate u_line_length_gate (
    .clk       (clk),
    .enable    (line_length_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (line_length_clk)
  );

  eps_clock_gate u_frame_lines_gate (
    .clk       (clk),
    .enable    (frame_lines_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (frame_lines_clk)
  );

  eps_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (gain_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  // registers
  always_ff @(posedge line_length_clk or negedge reset_n) begin
    if (!reset_n) begin
      line_length <= 10'd512;
    end else begin
      line_length <= line_length_field;
    end
  end

  always_ff @(posedge frame_lines_clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_lines <= 11'd512;
    end else begin
      frame_lines <= frame_lines_field;
    end
  end

  always_ff @(posedge gain_clk or negedge reset_n) begin
    if (!reset_n) begin
      gain <= 6'h10;
    end else begin
      gain <= gain_field;
    end
  end

  // CONTROL, held by its multiplexer between writes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bypass <= 1'b0;
    end else if (control_write) begin
      bypass <= s_axi_wdata[0];
    end
  end

  // HOLD, on the same reset as the registers that the core copies
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold <= 1'b0;
    end else if (hold_write) begin
      hold <= s_axi_wdata[0];
    end
  end

  // STATUS clear request
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clear_toggle <= 1'b0;
      clear_mask <= '0;
    end else if (status_write) begin
      clear_toggle <= !clear_toggle;
      clear_mask <= s_axi_wstrb[0] ? s_axi_wdata[6:1] : 6'd0;
    end
  end

  // read handshake
  logic       read_ready;
  logic       read_accept;
  logic [5:0] read_index;
  logic [31:0] read_value;
  logic       read_error;

  assign read_accept = read_ready & s_axi_arvalid;
  assign s_axi_arready = read_ready;
  assign read_index = s_axi_araddr[7:2];

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    unique case (read_index)
      LINE_LENGTH_INDEX: read_value = 32'(line_length);
      FRAME_LINES_INDEX: read_value = 32'(frame_lines);
      GAIN_INDEX: read_value = 32'(gain);
      STATUS_INDEX: begin
        if (core_reset_n) begin
          read_value = 32'({status_flags, status_busy});
        end else begin
          read_error = 1'b1;
        end
      end
      CONTROL_INDEX: read_value = 32'(bypass);
      HOLD_INDEX: read_value = 32'(hold);
      default: read_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      read_ready <= s_axi_arvalid && !read_ready && !s_axi_rvalid;
      if (read_accept) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_value;
        s_axi_rresp <= read_error ? SLVERR : OKAY;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
