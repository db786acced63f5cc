// Taps of the winning direction and the first sums of the output
//
// Both candidates from the compare tree have their taps picked by 4-to-1 selects while the last
// compare settles, and take_high then chooses between the two. The symmetric taps are added in
// pairs and the across term 2*x_c - x_a - x_b is formed before the register.
module eps_tap_select
  import eps_pkg::*;
#(
  parameter int DIRECTION_COPIES = 5
)
(
  input  logic                                   clk,
  input  logic [POSITIONS-1:0][PIXEL_BITS-1:0]   delayed_pixels,
  input  logic [DIRECTION_COPIES-1:0][1:0]       low_direction,
  input  logic [DIRECTION_COPIES-1:0][1:0]       high_direction,
  input  logic                                   take_high,
  output logic [TAPS/2-1:0][PIXEL_BITS:0]        pair_sums,
  output logic [PIXEL_BITS-1:0]                  centre,
  output logic signed [PIXEL_BITS+1:0]           across
);

  localparam int CENTRE_TAP = TAPS / 2;
  localparam int SELECTS = TAPS + 1;
  localparam int HALF = DIRECTIONS / 2;

  // window position of select s of direction d: the taps other than the centre, then x_a and x_b
  function automatic int select_position(input int direction, input int select);
    int result;
    if (select < CENTRE_TAP) begin
      result = tap_position(direction, select);
    end else if (select < TAPS - 1) begin
      result = tap_position(direction, select + 1);
    end else if (select == TAPS - 1) begin
      result = ACROSS_A_POSITION[direction];
    end else begin
      result = ACROSS_B_POSITION[direction];
    end
    return result;
  endfunction

  logic [SELECTS-1:0][PIXEL_BITS-1:0] low_tap;
  logic [SELECTS-1:0][PIXEL_BITS-1:0] high_tap;
  logic [SELECTS-1:0][PIXEL_BITS-1:0] tap;

  // candidate selects, one direction copy each
  for (genvar s = 0; s < SELECTS; s++) begin : gen_select
    localparam int COPY = s * DIRECTION_COPIES / SELECTS;

    logic [HALF-1:0][PIXEL_BITS-1:0] low_choice;
    logic [HALF-1:0][PIXEL_BITS-1:0] high_choice;

    for (genvar d = 0; d < HALF; d++) begin : gen_choice
      assign low_choice[d] = delayed_pixels[select_position(d, s)];
      assign high_choice[d] = delayed_pixels[select_position(d + HALF, s)];
    end

    assign low_tap[s] = low_choice[low_direction[COPY]];
    assign high_tap[s] = high_choice[high_direction[COPY]];
    assign tap[s] = take_high ? high_tap[s] : low_tap[s];
  end

  // first sums
  logic signed [PIXEL_BITS+1:0] twice_centre;
  logic signed [PIXEL_BITS+1:0] across_a;
  logic signed [PIXEL_BITS+1:0] across_b;

  assign twice_centre = signed'({1'b0, delayed_pixels[tap_position(0, CENTRE_TAP)], 1'b0});
  assign across_a = signed'((PIXEL_BITS+2)'(tap[TAPS-1]));
  assign across_b = signed'((PIXEL_BITS+2)'(tap[TAPS]));

  always_ff @(posedge clk) begin
    for (int m = 0; m < CENTRE_TAP; m++) begin
      pair_sums[m] <= (PIXEL_BITS+1)'(tap[CENTRE_TAP-1-m]) + (PIXEL_BITS+1)'(tap[CENTRE_TAP+m]);
    end
    centre <= delayed_pixels[tap_position(0, CENTRE_TAP)];
    across <= twice_centre - across_a - across_b;
  end

endmodule
