// Variance of the nine pixels along one direction
module eps_direction_unit
  import eps_pkg::*;
#(
  parameter int DIRECTION = 0
)
(
  input  logic                                   clk,
  input  logic                                   valid,
  input  logic [POSITIONS-1:0][PIXEL_BITS-1:0]   position_pixels,
  input  logic [POSITIONS-1:0][SQUARE_BITS-1:0]  position_squares,
  input  logic [PIXEL_BITS-1:0]                  centre_pixel,
  input  logic [SQUARE_BITS-1:0]                 centre_square,
  output logic [VARIANCE_BITS-1:0]               variance
);

  localparam int CENTRE_TAP = TAPS / 2;

  logic [SUM_BITS-1:0]        next_sum;
  logic [SQUARE_SUM_BITS-1:0] next_square_sum;
  logic [SUM_BITS-1:0]        sum;
  logic [SQUARE_SUM_BITS-1:0] square_sum;

  // tap sums
  always_comb begin
    next_sum = SUM_BITS'(centre_pixel);
    next_square_sum = SQUARE_SUM_BITS'(centre_square);
    for (int k = 0; k < TAPS; k++) begin
      if (k != CENTRE_TAP) begin
        next_sum = next_sum + SUM_BITS'(position_pixels[tap_position(DIRECTION, k)]);
        next_square_sum = next_square_sum + SQUARE_SUM_BITS'(position_squares[tap_position(DIRECTION, k)]);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum <= next_sum;
    square_sum <= next_square_sum;
  end

  // 9*S2 - S1^2 lies in 0 .. 1,300,500, so its low 21 bits are exact
  logic [VARIANCE_BITS-1:0] square_sum_wide;
  logic [VARIANCE_BITS-1:0] sum_wide;

  assign square_sum_wide = VARIANCE_BITS'(square_sum);
  assign sum_wide = VARIANCE_BITS'(sum);

  always_ff @(posedge clk) begin
    variance <= (square_sum_wide << 3) + square_sum_wide - sum_wide * sum_wide;
  end

  // variance range
  localparam int FULL_BITS = SQUARE_SUM_BITS + 6;
  localparam logic signed [FULL_BITS-1:0] NINE = 9;

  logic signed [FULL_BITS-1:0] full_square_sum;
  logic signed [FULL_BITS-1:0] full_sum;
  logic signed [FULL_BITS-1:0] full_variance;

  assign full_square_sum = signed'(FULL_BITS'(square_sum));
  assign full_sum = signed'(FULL_BITS'(sum));
  assign full_variance = NINE * full_square_sum - full_sum * full_sum;

  always_ff @(posedge clk) begin
    if (valid) begin
      assert (full_variance >= 0 && full_variance <= 1300500);
    end
  end

endmodule
