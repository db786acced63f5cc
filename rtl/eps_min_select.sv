// Direction of least variance
//
// Two compare levels reduce the eight variances to the least of directions 0..3 and of 4..7, which
// are registered with their direction. The last compare follows the register and only tells which
// half wins, so the taps of both candidates can be selected while it settles. Every compare keeps
// the lower direction on a tie.
module eps_min_select
  import eps_pkg::*;
#(
  parameter int DIRECTION_COPIES = 5
)
(
  input  logic                                       clk,
  input  logic [DIRECTIONS-1:0][VARIANCE_BITS-1:0]   variances,
  output logic [DIRECTION_COPIES-1:0][1:0]           low_direction,
  output logic [DIRECTION_COPIES-1:0][1:0]           high_direction,
  output logic                                       take_high
);

  logic [3:0][VARIANCE_BITS-1:0] pair_variance;
  logic [3:0]                    pair_direction;
  logic [1:0][VARIANCE_BITS-1:0] half_variance;
  logic [1:0][1:0]               half_direction;
  logic [VARIANCE_BITS-1:0]      low_variance;
  logic [VARIANCE_BITS-1:0]      high_variance;

  // first level, pairs of neighbours
  for (genvar i = 0; i < 4; i++) begin : gen_pair
    always_comb begin
      if (variances[2*i+1] < variances[2*i]) begin
        pair_variance[i] = variances[2*i+1];
        pair_direction[i] = 1'b1;
      end else begin
        pair_variance[i] = variances[2*i];
        pair_direction[i] = 1'b0;
      end
    end
  end

  // second level, halves
  for (genvar h = 0; h < 2; h++) begin : gen_half
    always_comb begin
      if (pair_variance[2*h+1] < pair_variance[2*h]) begin
        half_variance[h] = pair_variance[2*h+1];
        half_direction[h] = {1'b1, pair_direction[2*h+1]};
      end else begin
        half_variance[h] = pair_variance[2*h];
        half_direction[h] = {1'b0, pair_direction[2*h]};
      end
    end
  end

  always_ff @(posedge clk) begin
    low_variance <= half_variance[0];
    high_variance <= half_variance[1];
  end

  // direction copies for the tap select
  for (genvar c = 0; c < DIRECTION_COPIES; c++) begin : gen_direction_copy
    (* keep *) logic [1:0] low_copy;
    (* keep *) logic [1:0] high_copy;

    always_ff @(posedge clk) begin
      low_copy <= half_direction[0];
      high_copy <= half_direction[1];
    end

    assign low_direction[c] = low_copy;
    assign high_direction[c] = high_copy;
  end

  // last level
  assign take_high = high_variance < low_variance;

endmodule
