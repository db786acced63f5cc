// Pair sums of the winning direction and the across term
//
// Both candidates from the compare tree have their four pair sums and their across pair picked by
// 4-to-1 selects while the last compare settles, and take_high then chooses between the two. The across
// taps of a direction are a mirror pair too, so 2*x_c - x_a - x_b needs one subtraction before the
// register.
module eps_tap_select
  import eps_pkg::*;
#(
  parameter int DIRECTION_COPIES = 5
)
(
  input  logic                                   clk,
  input  logic [PAIRS-1:0][PIXEL_BITS:0]         delayed_pair_sums,
  input  logic [PIXEL_BITS-1:0]                  delayed_centre,
  input  logic [DIRECTION_COPIES-1:0][1:0]       low_direction,
  input  logic [DIRECTION_COPIES-1:0][1:0]       high_direction,
  input  logic                                   take_high,
  output logic [TAPS/2-1:0][PIXEL_BITS:0]        pair_sums,
  output logic [PIXEL_BITS-1:0]                  centre,
  output logic signed [PIXEL_BITS+1:0]           across
);

  localparam int CENTRE_TAP = TAPS / 2;
  localparam int SELECTS = CENTRE_TAP + 1;
  localparam int HALF = DIRECTIONS / 2;

  // pair of select s of direction d: taps k = -1 .. -4 with their mirrors, then the across taps
  function automatic int select_pair(input int direction, input int select);
    int result;
    if (select < CENTRE_TAP) begin
      result = pair_index(tap_position(direction, CENTRE_TAP - 1 - select));
    end else begin
      result = pair_index(ACROSS_A_POSITION[direction]);
    end
    return result;
  endfunction

  logic [SELECTS-1:0][PIXEL_BITS:0] low_sum;
  logic [SELECTS-1:0][PIXEL_BITS:0] high_sum;
  logic [SELECTS-1:0][PIXEL_BITS:0] chosen;

  // candidate selects, one direction copy each
  for (genvar s = 0; s < SELECTS; s++) begin : gen_select
    localparam int COPY = s * DIRECTION_COPIES / SELECTS;

    logic [HALF-1:0][PIXEL_BITS:0] low_choice;
    logic [HALF-1:0][PIXEL_BITS:0] high_choice;

    for (genvar d = 0; d < HALF; d++) begin : gen_choice
      assign low_choice[d] = delayed_pair_sums[select_pair(d, s)];
      assign high_choice[d] = delayed_pair_sums[select_pair(d + HALF, s)];
    end

    assign low_sum[s] = low_choice[low_direction[COPY]];
    assign high_sum[s] = high_choice[high_direction[COPY]];
    assign chosen[s] = take_high ? high_sum[s] : low_sum[s];
  end

  // across term
  logic signed [PIXEL_BITS+1:0] twice_centre;
  logic signed [PIXEL_BITS+1:0] across_sum;

  assign twice_centre = signed'({1'b0, delayed_centre, 1'b0});
  assign across_sum = signed'((PIXEL_BITS+2)'(chosen[CENTRE_TAP]));

  always_ff @(posedge clk) begin
    for (int m = 0; m < CENTRE_TAP; m++) begin
      pair_sums[m] <= chosen[m];
    end
    centre <= delayed_centre;
    across <= twice_centre - across_sum;
  end

endmodule
