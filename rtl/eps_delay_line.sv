// Used window positions, delayed from the window register to the tap select
module eps_delay_line
  import eps_pkg::*;
(
  input  logic                                 clk,
  input  logic [POSITIONS-1:0][PIXEL_BITS-1:0] window_pixels,
  output logic [POSITIONS-1:0][PIXEL_BITS-1:0] delayed_pixels
);

  logic [POSITIONS-1:0][PIXEL_BITS-1:0] delayed_e3;
  logic [POSITIONS-1:0][PIXEL_BITS-1:0] delayed_e4;
  logic [POSITIONS-1:0][PIXEL_BITS-1:0] delayed_e5;

  always_ff @(posedge clk) begin
    delayed_e3 <= window_pixels;
    delayed_e4 <= delayed_e3;
    delayed_e5 <= delayed_e4;
  end

  assign delayed_pixels = delayed_e5;

endmodule
