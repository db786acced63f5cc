// Unknown control outputs after both resets at their minimum length, from unknown flops
`timescale 1ns / 1ps

module netlist_reset_tb;

`include "netlist_ports.svh"
`include "netlist_axi.svh"

  localparam int IDLE_CYCLES = 300;
  localparam int FRAME_WIDTH = 16;
  localparam int FRAME_HEIGHT = 4;
  localparam int SHOWN = 5;

  // Clocks: axi_clk rises on every other rising edge of core_clk
  int edge_count = 0;

  initial begin : clocks
    forever begin
      #4166ps;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      edge_count++;
      #4167ps;
      core_clk = 1'b0;
    end
  end

  // Watched outputs, by domain, from the cycle in which that domain's internal reset is asserted
  bit core_watched = 1'b0;
  bit axi_watched = 1'b0;
  int core_cycles = 0;
  int axi_cycles = 0;
  int pixel_count = 0;
  bit unknown_before_reset = 1'b0;

  typedef enum int {
    TVALID, TUSER, TLAST, TDATA, AWREADY, WREADY, BVALID, BRESP, ARREADY, RVALID, RRESP, RDATA, SIGNALS
  } signal_t;

  string signal_name [SIGNALS] = '{"m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "m_axis_tdata (tvalid)",
                                   "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp (bvalid)",
                                   "s_axi_arready", "s_axi_rvalid", "s_axi_rresp (rvalid)",
                                   "s_axi_rdata (rvalid)"};
  int unknown_count [SIGNALS];
  int first_unknown [SIGNALS];

  function automatic void note(signal_t signal, bit unknown);
    if (unknown) begin
      if (unknown_count[signal] == 0) first_unknown[signal] = edge_count + 1;
      if (unknown_count[signal] < SHOWN) begin
        $display("ERROR: %s unknown in cycle %0d", signal_name[signal], edge_count + 1);
      end
      unknown_count[signal]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (!core_watched && !axi_watched && $isunknown({m_axis_tvalid, s_axi_awready})) begin
      unknown_before_reset = 1'b1;
    end
    if (core_watched) begin
      core_cycles++;
      note(TVALID, $isunknown(m_axis_tvalid));
      note(TUSER, $isunknown(m_axis_tuser));
      note(TLAST, $isunknown(m_axis_tlast));
      note(TDATA, m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata));
      if (m_axis_tvalid === 1'b1) pixel_count++;
    end
    if (axi_watched) begin
      axi_cycles++;
      note(AWREADY, $isunknown(s_axi_awready));
      note(WREADY, $isunknown(s_axi_wready));
      note(BVALID, $isunknown(s_axi_bvalid));
      note(BRESP, s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp));
      note(ARREADY, $isunknown(s_axi_arready));
      note(RVALID, $isunknown(s_axi_rvalid));
      note(RRESP, s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp));
      note(RDATA, s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata));
    end
  end

  // Both resets start in the cycle ahead of a rising edge of axi_clk. core_rst_n is sampled low by two
  // rising edges of core_clk, axi_rst_n by two of axi_clk, and each domain is watched from the cycle
  // after its second low sample, when its synchronizer has asserted the internal reset.
  task automatic minimum_resets();
    @(negedge axi_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_watched = 1'b1;
      end
      begin
        repeat (2) @(posedge axi_clk);
        @(negedge core_clk);
        axi_rst_n = 1'b1;
        axi_watched = 1'b1;
      end
    join
  endtask

  task automatic short_frame();
    for (int r = 0; r < FRAME_HEIGHT; r++) begin
      for (int c = 0; c < FRAME_WIDTH; c++) begin
        @(negedge core_clk);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = 8'((r * 37 + c * 11) ^ 8'h5A);
        s_axis_tuser = r == 0 && c == 0;
        s_axis_tlast = c == FRAME_WIDTH - 1;
      end
      @(negedge core_clk);
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      repeat (5) @(negedge core_clk);
    end
    repeat (4 * (FRAME_WIDTH + 4) + 32) @(negedge core_clk);
  endtask

  // Run
  initial begin : main
    bit [31:0] data;
    bit [1:0]  response;
    int        failures;

    repeat (6) @(negedge core_clk);
    minimum_resets();
    repeat (IDLE_CYCLES) @(negedge core_clk);

    write_register(ADDRESS_LINE_LENGTH, FRAME_WIDTH);
    write_register(ADDRESS_FRAME_LINES, FRAME_HEIGHT);
    write_register(ADDRESS_GAIN, 40);
    axi_read(ADDRESS_STATUS, data, response);
    short_frame();
    axi_read(ADDRESS_STATUS, data, response);
    repeat (IDLE_CYCLES) @(negedge core_clk);

    failures = axi_errors;
    $display("%0d core cycles of the core outputs and %0d of the AXI outputs watched, %0d output pixels",
             core_cycles, axi_cycles, pixel_count);
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_count[signal] > 0) begin
        $display("  %s: unknown in %0d cycles, first in cycle %0d", signal_name[signal], unknown_count[signal],
                 first_unknown[signal]);
        failures++;
      end else begin
        $display("  %s: known", signal_name[signal]);
      end
    end

    // A start from known flops would make the check pass without testing anything.
    if (!unknown_before_reset) begin
      $display("ERROR: m_axis_tvalid and s_axi_awready were known before reset, so the run did not start from X");
      failures++;
    end
    if (pixel_count != FRAME_WIDTH * FRAME_HEIGHT) begin
      $display("ERROR: the frame gave %0d output pixels, %0d expected", pixel_count, FRAME_WIDTH * FRAME_HEIGHT);
      failures++;
    end
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #2ms;
    $display("ERROR: watchdog expired");
    $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
