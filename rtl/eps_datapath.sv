// Filter datapath from the window column to the output register
//
// The window register (E2) feeds eight direction units, which register their sums at E3 and their
// variances at E4. The compare tree registers two candidates at E5, and the tap select takes the
// pair sums of the winner from the delay line at E6. The output stage registers the pixel at E7, and the
// markers travel alongside so that every slot leaves exactly LATENCY cycles after it entered.
module eps_datapath
  import eps_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  column_op,
  input  logic [71:0] column_pixels,
  input  logic        marker_valid,
  input  logic        marker_sof,
  input  logic        marker_eol,
  input  logic [5:0]  marker_gain,
  input  logic        marker_bypass,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic [7:0]  out_data,
  output logic        busy
);

  localparam int CENTRE_COPIES = 3;
  localparam int DIRECTION_COPIES = 5;
  localparam int MARKER_STAGES = 5;

  // markers, E2 to E6
  logic [MARKER_STAGES-1:0] valid_stage;
  logic [MARKER_STAGES-1:0] sof_stage;
  logic [MARKER_STAGES-1:0] eol_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_stage <= '0;
      sof_stage <= '0;
      eol_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[MARKER_STAGES-2:0], marker_valid};
      sof_stage <= {sof_stage[MARKER_STAGES-2:0], marker_sof};
      eol_stage <= {eol_stage[MARKER_STAGES-2:0], marker_eol};
    end
  end

  assign busy = (valid_stage != '0) | out_valid;

  // window, E2
  logic [POSITIONS-1:0][PIXEL_BITS-1:0]      position_pixels;
  logic [POSITIONS-1:0][SQUARE_BITS-1:0]     position_squares;
  logic [CENTRE_COPIES-1:0][PIXEL_BITS-1:0]  centre_pixels;
  logic [CENTRE_COPIES-1:0][SQUARE_BITS-1:0] centre_squares;

  eps_window #(
    .CENTRE_COPIES (CENTRE_COPIES)
  ) u_window (
    .clk              (clk),
    .column_op        (column_op),
    .column_pixels    (column_pixels),
    .position_pixels  (position_pixels),
    .position_squares (position_squares),
    .centre_pixels    (centre_pixels),
    .centre_squares   (centre_squares)
  );

  // direction units, E3 and E4
  logic [DIRECTIONS-1:0][VARIANCE_BITS-1:0] variances;

  for (genvar d = 0; d < DIRECTIONS; d++) begin : gen_direction
    localparam int COPY = d * CENTRE_COPIES / DIRECTIONS;

    eps_direction_unit #(
      .DIRECTION (d)
    ) u_direction_unit (
      .clk              (clk),
      .valid            (valid_stage[1]),
      .position_pixels  (position_pixels),
      .position_squares (position_squares),
      .centre_pixel     (centre_pixels[COPY]),
      .centre_square    (centre_squares[COPY]),
      .variance         (variances[d])
    );
  end

  // compare tree, E5 and the last compare
  logic [DIRECTION_COPIES-1:0][1:0] low_direction;
  logic [DIRECTION_COPIES-1:0][1:0] high_direction;
  logic                             take_high;

  eps_min_select #(
    .DIRECTION_COPIES (DIRECTION_COPIES)
  ) u_min_select (
    .clk            (clk),
    .variances      (variances),
    .low_direction  (low_direction),
    .high_direction (high_direction),
    .take_high      (take_high)
  );

  // pair-sum delay line, E3 to E5
  logic [PAIRS-1:0][PIXEL_BITS:0] delayed_pair_sums;
  logic [PIXEL_BITS-1:0]          delayed_centre;

  eps_delay_line u_delay_line (
    .clk           (clk),
    .window_pixels (position_pixels),
    .pair_sums     (delayed_pair_sums),
    .centre        (delayed_centre)
  );

  // tap select, E6
  logic [TAPS/2-1:0][PIXEL_BITS:0] pair_sums;
  logic [PIXEL_BITS-1:0]           centre;
  logic signed [PIXEL_BITS+1:0]    across;

  eps_tap_select #(
    .DIRECTION_COPIES (DIRECTION_COPIES)
  ) u_tap_select (
    .clk               (clk),
    .delayed_pair_sums (delayed_pair_sums),
    .delayed_centre    (delayed_centre),
    .low_direction     (low_direction),
    .high_direction    (high_direction),
    .take_high         (take_high),
    .pair_sums         (pair_sums),
    .centre            (centre),
    .across            (across)
  );

  // output stage, E7
  eps_output_stage u_output_stage (
    .clk         (clk),
    .reset_n     (reset_n),
    .marker_sof  (marker_sof),
    .marker_gain   (marker_gain),
    .marker_bypass (marker_bypass),
    .valid       (valid_stage[MARKER_STAGES-1]),
    .sof         (sof_stage[MARKER_STAGES-1]),
    .eol         (eol_stage[MARKER_STAGES-1]),
    .pair_sums   (pair_sums),
    .centre      (centre),
    .across      (across),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_eol     (out_eol),
    .out_data    (out_data)
  );

endmodule
