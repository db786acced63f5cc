// Weighted sum, gain term, rounding and clamp into the output register
//
// The binomial sum of the pair sums and the centre is added to 16*g*(2*x_c - x_a - x_b) and to the
// rounding constant in one step, and the result is shifted down by 8 and clamped to 0..255. The
// stage keeps its own copy of the gain and of BYPASS, taken from marker_gain and marker_bypass as the
// start-of-frame marker enters the datapath. With the frame's BYPASS copy set, the output register
// takes the centre pixel in place of the clamped result, so the frame leaves unchanged with the same
// latency and markers.
module eps_output_stage
  import eps_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             marker_sof,
  input  logic [GAIN_BITS-1:0]             marker_gain,
  input  logic                             marker_bypass,
  input  logic                             valid,
  input  logic                             sof,
  input  logic                             eol,
  input  logic [TAPS/2-1:0][PIXEL_BITS:0]  pair_sums,
  input  logic [PIXEL_BITS-1:0]            centre,
  input  logic signed [PIXEL_BITS+1:0]     across,
  output logic                             out_valid,
  output logic                             out_sof,
  output logic                             out_eol,
  output logic [PIXEL_BITS-1:0]            out_data
);

  localparam int CENTRE_TAP = TAPS / 2;
  localparam int TOTAL_BITS = 21;
  localparam int ROUND_SHIFT = 8;

  logic [GAIN_BITS-1:0] gain;
  logic                 bypass;

  // gain and BYPASS copies
  // The next frame's start marker enters at least four rows after that frame's first pixel, by
  // which time every output of the frame before has left, so one copy is enough.
  always_ff @(posedge clk) begin
    if (marker_sof) begin
      gain <= marker_gain;
      bypass <= marker_bypass;
    end
  end

  // weighted sum and gain term
  logic signed [TOTAL_BITS-1:0] smooth;
  logic signed [TOTAL_BITS-1:0] sharpen;
  logic signed [TOTAL_BITS-1:0] total;
  logic [PIXEL_BITS-1:0]        clamped;

  always_comb begin
    smooth = TOTAL_BITS'(WEIGHT[CENTRE_TAP]) * signed'(TOTAL_BITS'(centre));
    for (int m = 0; m < CENTRE_TAP; m++) begin
      smooth = smooth + TOTAL_BITS'(WEIGHT[CENTRE_TAP-1-m]) * signed'(TOTAL_BITS'(pair_sums[m]));
    end
    sharpen = TOTAL_BITS'(across) * signed'(TOTAL_BITS'({gain, 4'd0}));
    total = smooth + sharpen + TOTAL_BITS'(1 << (ROUND_SHIFT - 1));
  end

  // clamp
  always_comb begin
    if (total[TOTAL_BITS-1]) begin
      clamped = '0;
    end else if (total[TOTAL_BITS-2:ROUND_SHIFT+PIXEL_BITS] != '0) begin
      clamped = '1;
    end else begin
      clamped = total[ROUND_SHIFT +: PIXEL_BITS];
    end
  end

  // centre pixel for the bypass
  // It reaches the selection through kept buffers. Read straight from the centre register beside the
  // weighted sum, it made synthesis build that sum anew, and the netlist could no longer be proved
  // equal to the released layout's output stage.
  logic [PIXEL_BITS-1:0] bypass_pixel;

  for (genvar i = 0; i < PIXEL_BITS; i++) begin : gen_bypass_pixel
    eps_keep_buffer u_buffer (
      .a (centre[i]),
      .y (bypass_pixel[i])
    );
  end

  // output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= valid;
      out_sof <= valid & sof;
      out_eol <= valid & eol;
      out_data <= valid ? (bypass ? bypass_pixel : clamped) : '0;
    end
  end

endmodule
