// Sticky STATUS flags and BUSY on the core clock
//
// Each input-rule event sets its flag, and the flag stays set until software clears it. A STATUS
// write inverts a toggle on the AXI side, and the core clears the masked flags in the one core
// cycle in which its copy of the toggle differs, so a write clears exactly once in either phase
// of the 2:1 clocks. An event in that same cycle wins over the clear.
module eps_status (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [5:0] error_events,
  input  logic       clear_toggle,
  input  logic [5:0] clear_mask,
  input  logic       frame_open,
  input  logic       slots_pending,
  input  logic       datapath_busy,
  output logic [5:0] flags,
  output logic       busy
);

  logic       clear_toggle_copy;
  logic       clear;
  logic [5:0] cleared;

  assign clear = clear_toggle_copy != clear_toggle;
  assign cleared = clear ? clear_mask : 6'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clear_toggle_copy <= 1'b0;
      flags <= '0;
    end else begin
      clear_toggle_copy <= clear_toggle;
      flags <= (flags & ~cleared) | error_events;
    end
  end

  // frame open or an output pixel still on its way
  assign busy = frame_open | slots_pending | datapath_busy;

endmodule
