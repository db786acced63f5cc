// One single-port line-buffer SRAM, 256 words of two columns of four slots, written through the bit mask
module eps_line_ram_sp (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        border,
  output logic [63:0] read_data
);

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Access checks
  // A read and a write in one cycle would give write-through data on DOUT and lose the read. A read in a
  // border cycle would take the port from the line's last writes. The checks judge only cycles with a pin
  // high, so that the unknown pins before the first reset are not judged.
  always_ff @(posedge clk) begin
    if (reset_n && (read || write || enable)) begin
      assert (!(read && write));
      assert (!(read && border));
      assert (enable == (read || write));
    end
  end

endmodule
