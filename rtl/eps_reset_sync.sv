// Two-flop reset synchronizer with a scan bypass
module eps_reset_sync (
  input  logic clk,
  input  logic reset_port_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // The stages have no asynchronous clear, so the internal reset asserts and releases on clock edges.
  always_ff @(posedge clk) begin
    first_stage <= reset_port_n;
    second_stage <= first_stage;
  end

  // scan bypass
  assign reset_n = scan_mode ? reset_port_n : second_stage;

endmodule
