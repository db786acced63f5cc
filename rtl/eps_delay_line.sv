// Mirror-pair sums of the used window positions and the centre, delayed from E3 to the tap select
//
// The output stage needs the taps only as sums of opposite pairs, so the window's 56 outer positions are
// added in their 28 mirror pairs as they leave the window, beside the direction units' sums, and the delay
// line carries 28 sums of 9 bits and the centre pixel in place of 57 pixels.
module eps_delay_line
  import eps_pkg::*;
(
  input  logic                                 clk,
  input  logic [POSITIONS-1:0][PIXEL_BITS-1:0] window_pixels,
  output logic [PAIRS-1:0][PIXEL_BITS:0]       pair_sums,
  output logic [PIXEL_BITS-1:0]                centre
);

  logic [PAIRS-1:0][PIXEL_BITS:0] pair_sums_e3;
  logic [PAIRS-1:0][PIXEL_BITS:0] pair_sums_e4;
  logic [PAIRS-1:0][PIXEL_BITS:0] pair_sums_e5;
  logic [PIXEL_BITS-1:0]          centre_e3;
  logic [PIXEL_BITS-1:0]          centre_e4;
  logic [PIXEL_BITS-1:0]          centre_e5;

  // pair sums, E3
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_sums_e3[p] <= (PIXEL_BITS+1)'(window_pixels[p]) + (PIXEL_BITS+1)'(window_pixels[POSITIONS-1-p]);
    end
    centre_e3 <= window_pixels[CENTRE_POSITION];
  end

  // E4 and E5
  always_ff @(posedge clk) begin
    pair_sums_e4 <= pair_sums_e3;
    pair_sums_e5 <= pair_sums_e4;
    centre_e4 <= centre_e3;
    centre_e5 <= centre_e4;
  end

  assign pair_sums = pair_sums_e5;
  assign centre = centre_e5;

endmodule
