// Scan capture from random states, checked against the netlist's own next state
`timescale 1ns / 1ps

module netlist_capture_tb;

`include "netlist_ports.svh"
`include "scan_chain_order.svh"
`include "capture_gates.svh"

  localparam int SHOWN = 10;

  // Scan mode: both clocks at 40 ns and in phase, resets released
  initial begin : clocks
    scan_mode = 1'b1;
    scan_en = 1'b1;
    forever begin
      #20ns;
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #20ns;
      core_clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // Pseudo-random bits from +seed
  bit [31:0] random_state;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit random_bit();
    bit [31:0] value = next_random();
    return value[16];
  endfunction

  // Register addresses, legal values, full strobes and valids are drawn more often than their share
  function automatic bit likely_bit();
    bit [31:0] value = next_random();
    return value[17:16] != 2'b00;
  endfunction

  function automatic bit [7:0] register_address();
    bit [31:0] value = next_random();
    return value[17:16] != 2'b00 ? {3'h0, value[4:2], 2'b00} : value[7:0];
  endfunction

  // Pattern plan. The AXI inputs take turns between a write to each of the four writable registers and
  // random values, and every third pattern is quiet: the flops that feed the clock gate enables start at
  // 0, their reset value, so that a gate that random states keep open (the core gate) closes too. A quiet
  // pattern holds the whole datapath, so two patterns in three are not quiet.
  localparam int WRITES = 4;
  localparam int PLAN_LENGTH = WRITES + 1;
  localparam bit [7:0] WRITE_ADDRESS [WRITES] = '{8'h00, 8'h04, 8'h08, 8'h10};
  localparam string WRITE_NAME [WRITES] = '{"LINE_LENGTH", "FRAME_LINES", "GAIN", "CONTROL"};

  function automatic int write_of(int number);
    return number % PLAN_LENGTH;
  endfunction

  function automatic bit quiet(int number);
    return number % 3 == 0;
  endfunction

  function automatic string plan_name(int number);
    string name = write_of(number) < WRITES ? {"write ", WRITE_NAME[write_of(number)]} : "random AXI inputs";
    return quiet(number) ? {name, ", quiet"} : name;
  endfunction

  task automatic random_inputs();
    s_axis_tvalid = random_bit();
    s_axis_tdata = 8'(next_random());
    s_axis_tuser = random_bit();
    s_axis_tlast = random_bit();
    s_axi_awvalid = likely_bit();
    s_axi_awaddr = register_address();
    s_axi_wvalid = likely_bit();
    s_axi_wdata = likely_bit() ? 32'(next_random() % 512 + 1) : next_random();
    s_axi_wstrb = likely_bit() ? 4'hF : 4'(next_random());
    s_axi_bready = random_bit();
    s_axi_arvalid = likely_bit();
    s_axi_araddr = register_address();
    s_axi_rready = random_bit();
  endtask

  // A write that the slave accepts, since write_ready is loaded with 1, with a legal field and full strobes
  // (CONTROL takes wstrb[0] only).
  task automatic pattern_inputs(int number);
    int write = write_of(number);
    bit [31:0] data = next_random();
    random_inputs();
    if (write >= WRITES) return;
    case (write)
      0: data[9:0] = 10'(next_random() % 512 + 1);
      1: data[10:0] = 11'(next_random() % 1024 + 1);
      default: ;
    endcase
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = WRITE_ADDRESS[write];
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = write == WRITES - 1 ? {3'(next_random()), 1'b1} : 4'hF;
  endtask

  task automatic quiet_inputs();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 8'h00;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 8'h00;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'h00;
    s_axi_rready = 1'b0;
  endtask

  // Flop k of chain c at position p (0 next to scan_in) is CHAIN_START[c] + p.
  int   pattern;
  bit   loaded [FLOP_COUNT];
  logic expected [FLOP_COUNT];
  logic unloaded [FLOP_COUNT];
  bit   sent [CHAIN_COUNT][LONGEST_CHAIN];
  int   chain_of [FLOP_COUNT];
  int   position_of [FLOP_COUNT];

  function automatic string where(int flop);
    return $sformatf("pattern %0d, %s (chain %0d, position %0d)", pattern, flop_name[flop], chain_of[flop],
                     position_of[flop]);
  endfunction

  // Flops of the plan, found by name
  int quiet_flop [QUIET_FLOPS];
  int write_ready_flop;
  int clock_gate_of [GATE_COUNT];

  function automatic int flop_named(string name);
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      if (flop_name[flop] == name) return flop;
    end
    return -1;
  endfunction

  function automatic int find_plan_flops();
    int missing = 0;
    for (int index = 0; index < QUIET_FLOPS; index++) begin
      quiet_flop[index] = flop_named(quiet_flop_name[index]);
      if (quiet_flop[index] < 0) begin
        $display("ERROR: %s feeds a clock gate enable and is on no chain", quiet_flop_name[index]);
        missing++;
      end
    end
    write_ready_flop = flop_named(write_ready_name);
    if (write_ready_flop < 0) begin
      $display("ERROR: write ready flop %s is on no chain", write_ready_name);
      missing++;
    end
    for (int gate = 0; gate < GATE_COUNT; gate++) begin
      clock_gate_of[gate] = -1;
      for (int other = 0; other < CLOCK_GATES; other++) begin
        if (clock_gate_name[other] == gate_name[gate]) clock_gate_of[gate] = other;
      end
      if (clock_gate_of[gate] < 0 && gate_name[gate] != "none") begin
        $display("ERROR: clock gate %s of the chain order is not among the clock gate cells", gate_name[gate]);
        missing++;
      end
    end
    return missing;
  endfunction

  // After LONGEST_CHAIN shifts, position p holds the bit sent p cycles before the last one.
  task automatic make_load(int number);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int t = 0; t < LONGEST_CHAIN; t++) sent[chain][t] = random_bit();
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int flop = CHAIN_START[chain] + position;
        chain_of[flop] = chain;
        position_of[flop] = position;
        loaded[flop] = random_bit();
      end
    end
    if (quiet(number)) begin
      for (int index = 0; index < QUIET_FLOPS; index++) loaded[quiet_flop[index]] = 1'b0;
    end
    if (write_of(number) < WRITES) loaded[write_ready_flop] = 1'b1;
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      sent[chain_of[flop]][LONGEST_CHAIN - 1 - position_of[flop]] = loaded[flop] ^ LOAD_INVERTED[flop];
    end
  endtask

  // Counts over all patterns
  int load_errors = 0;
  int enable_errors = 0;
  int reset_errors = 0;
  int clock_errors = 0;
  int capture_errors = 0;
  int unload_errors = 0;
  int compared = 0;
  int masked = 0;
  int changed = 0;
  int gate_errors = 0;
  int hold_errors = 0;
  int gate_open [CLOCK_GATES];
  int gate_closed [CLOCK_GATES];
  int hold_loading [HOLD_SLOTS];
  int hold_holding [HOLD_SLOTS];

  // Counts of the pattern in hand
  int pattern_load_errors;
  int pattern_capture_errors;
  int pattern_unload_errors;
  int pattern_masked;
  int pattern_changed;
  int pattern_held;

  task automatic check_load();
    pattern_load_errors = 0;
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      if (flop_q[flop] !== loaded[flop]) begin
        if (load_errors < SHOWN) begin
          $display("ERROR: load: %s: holds %b, the chain order gives %b", where(flop), flop_q[flop], loaded[flop]);
        end
        load_errors++;
        pattern_load_errors++;
      end
    end
  endtask

  // Each hold multiplexer is seen at its flop's D pin while the flop's Q is forced to the other value for
  // 250 ps. A D that follows Q is holding, and a D that stays is loading. The force ends well before the
  // pins are read for the capture edge.
  task automatic probe_holds();
    for (int hold = 0; hold < HOLDS; hold++) begin
      logic q = hold_q[hold];
      logic d = hold_d[hold];
      logic d_flipped;
      logic d_released;
      force_hold_q(hold, !q);
      #250ps;
      d_flipped = hold_d[hold];
      release_hold_q(hold);
      #250ps;
      d_released = hold_d[hold];
      if ($isunknown({q, d, d_flipped}) || d_released !== d) begin
        if (hold_errors < SHOWN) begin
          $display("ERROR: hold: pattern %0d, %s: Q %b, D %b, D %b with Q forced, D %b after release", pattern,
                   hold_name[hold], q, d, d_flipped, d_released);
        end
        hold_errors++;
      end else if (d_flipped === d) begin
        hold_loading[hold]++;
      end else if (d === q) begin
        hold_holding[hold]++;
      end else begin
        if (hold_errors < SHOWN) begin
          $display("ERROR: hold: pattern %0d, %s: D %b is the inverse of Q %b", pattern, hold_name[hold], d, q);
        end
        hold_errors++;
      end
    end
  endtask

  // The next state is each D input just before the capture edge, or the loaded bit where a closed clock
  // gate holds the flop. The clock pins are read 10 ns before and 5 ns after the edge, and each clock
  // gate's enable with them.
  logic data_before [FLOP_COUNT];
  logic clock_before [FLOP_COUNT];
  logic enable_before [CLOCK_GATES];

  task automatic sample_inputs();
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      data_before[flop] = flop_d[flop];
      clock_before[flop] = flop_clock[flop];
      if (flop_scan_enable[flop] !== 1'b0) begin
        if (enable_errors < SHOWN) begin
          $display("ERROR: capture: %s: scan enable %b", where(flop), flop_scan_enable[flop]);
        end
        enable_errors++;
      end
      if (flop_reset_n[flop] !== 1'b1) begin
        if (reset_errors < SHOWN) $display("ERROR: capture: %s: reset %b", where(flop), flop_reset_n[flop]);
        reset_errors++;
      end
    end
    for (int source = 0; source < SOURCE_COUNT; source++) begin
      if ($isunknown(source_value[source])) $display("UNKNOWN SOURCE %0d %s", pattern, source_name[source]);
    end
    for (int gate = 0; gate < CLOCK_GATES; gate++) begin
      enable_before[gate] = gate_enable[gate];
      if (gate_test_enable[gate] !== 1'b0 || $isunknown(gate_enable[gate])) begin
        if (gate_errors < SHOWN) begin
          $display("ERROR: capture: pattern %0d, %s: enable %b, test enable %b", pattern, clock_gate_name[gate],
                   gate_enable[gate], gate_test_enable[gate]);
        end
        gate_errors++;
      end
    end
  endtask

  task automatic sample_next_state();
    for (int gate = 0; gate < CLOCK_GATES; gate++) begin
      if (gate_clock[gate] !== enable_before[gate]) begin
        if (gate_errors < SHOWN) begin
          $display("ERROR: capture: pattern %0d, %s: enable %b, gated clock %b after the edge", pattern,
                   clock_gate_name[gate], enable_before[gate], gate_clock[gate]);
        end
        gate_errors++;
      end
      gate_open[gate] += enable_before[gate] === 1'b1;
      gate_closed[gate] += enable_before[gate] === 1'b0;
    end
    pattern_masked = 0;
    pattern_changed = 0;
    pattern_held = 0;
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      logic clock_after = flop_clock[flop];
      bit clocked = clock_before[flop] === 1'b0 && clock_after === 1'b1;
      bit gated_open = FLOP_GATE[flop] < 0 || enable_before[clock_gate_of[FLOP_GATE[flop]]] === 1'b1;
      if (clock_before[flop] !== 1'b0 || $isunknown(clock_after) || clocked != gated_open) begin
        if (clock_errors < SHOWN) begin
          $display("ERROR: capture: %s: clock went from %b to %b, its gate %s", where(flop), clock_before[flop],
                   clock_after, FLOP_GATE[flop] < 0 ? "none" : gated_open ? "open" : "closed");
        end
        clock_errors++;
      end
      expected[flop] = clocked ? data_before[flop] : logic'(loaded[flop]);
      if (!clocked) begin
        pattern_held++;
      end else if ($isunknown(expected[flop])) begin
        $display("MASKED %0d %s", pattern, flop_name[flop]);
        pattern_masked++;
      end else if (expected[flop] !== loaded[flop]) begin
        pattern_changed++;
      end
    end
    masked += pattern_masked;
    changed += pattern_changed;
  endtask

  task automatic check_capture();
    pattern_capture_errors = 0;
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      if (!$isunknown(expected[flop]) && flop_q[flop] !== expected[flop]) begin
        if (capture_errors < SHOWN) begin
          $display("ERROR: capture: %s: holds %b, its next state is %b", where(flop), flop_q[flop],
                   expected[flop]);
        end
        capture_errors++;
        pattern_capture_errors++;
      end
    end
  endtask

  task automatic check_unload();
    pattern_unload_errors = 0;
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      if ($isunknown(expected[flop])) continue;
      compared++;
      if (unloaded[flop] !== expected[flop]) begin
        if (unload_errors < SHOWN) begin
          $display("ERROR: unload: %s: gave %b, its next state is %b", where(flop), unloaded[flop],
                   expected[flop]);
        end
        unload_errors++;
        pattern_unload_errors++;
      end
    end
  endtask

  // Shift: scan_in changes on falling edges, and scan_out is read 10 ns later, while the lockup latch is
  // open. The next pattern goes in while the last one comes out.
  task automatic shift(bit unload);
    for (int t = 0; t < LONGEST_CHAIN; t++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = sent[chain][t];
      #10ns;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (unload && t < CHAIN_LENGTH[chain]) begin
          automatic int flop = CHAIN_START[chain] + CHAIN_LENGTH[chain] - 1 - t;
          unloaded[flop] = scan_out[chain] ^ UNLOAD_INVERTED[flop];
        end
      end
      @(negedge core_clk);
    end
  endtask

  // Run
  initial begin : main
    automatic int seed = 1;
    automatic int patterns = 48;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    if (patterns < 1) begin
      $display("ERROR: +patterns=%0d asks for no pattern", patterns);
      $display("SCAN CAPTURE FAIL");
      $finish;
    end
    random_state = 32'(seed) ^ 32'h9E37_79B9;
    for (int gate = 0; gate < CLOCK_GATES; gate++) begin
      gate_open[gate] = 0;
      gate_closed[gate] = 0;
    end
    for (int hold = 0; hold < HOLD_SLOTS; hold++) begin
      hold_loading[hold] = 0;
      hold_holding[hold] = 0;
    end
    $display("seed %0d, %0d patterns: %0d flops on %0d chains, up to %0d long", seed, patterns, FLOP_COUNT,
             CHAIN_COUNT, LONGEST_CHAIN);
    $display("%0d clock gates, %0d hold multiplexers", CLOCK_GATES, HOLDS);
    if (HOLDS > 12) begin
      $display("ERROR: %0d hold multiplexers do not fit the 8 ns before the inputs are read", HOLDS);
      $display("SCAN CAPTURE FAIL");
      $finish;
    end
    if (find_plan_flops() > 0) begin
      $display("SCAN CAPTURE FAIL");
      $finish;
    end

    make_load(0);
    @(negedge core_clk);
    shift(1'b0);
    for (pattern = 0; pattern < patterns; pattern++) begin
      check_load();

      // capture
      scan_en = 1'b0;
      pattern_inputs(pattern);
      #2ns;
      probe_holds();
      #(8ns - HOLDS * 500ps);
      sample_inputs();
      @(posedge core_clk);
      #5ns;
      sample_next_state();
      @(negedge core_clk);
      scan_en = 1'b1;
      quiet_inputs();
      check_capture();

      // unload, and load of the next pattern
      make_load(pattern + 1);
      shift(1'b1);
      check_unload();
      $display("pattern %0d (%s): %0d load, %0d capture and %0d unload errors, %0d held, %0d changed, %0d masked",
               pattern, plan_name(pattern), pattern_load_errors, pattern_capture_errors, pattern_unload_errors,
               pattern_held, pattern_changed, pattern_masked);
    end

    for (int gate = 0; gate < CLOCK_GATES; gate++) begin
      $display("gate %s open in %0d and closed in %0d of %0d patterns", clock_gate_name[gate], gate_open[gate],
               gate_closed[gate], patterns);
    end
    for (int hold = 0; hold < HOLDS; hold++) begin
      $display("hold %s loading in %0d and holding in %0d of %0d patterns", hold_name[hold], hold_loading[hold],
               hold_holding[hold], patterns);
    end
    $display("load: %0d flops in %0d patterns, %0d differ from the chain order", FLOP_COUNT, patterns,
             load_errors);
    $display("capture: %0d next states changed, %0d unknown and masked, %0d flops differ", changed, masked,
             capture_errors);
    $display("capture pins: %0d scan enables not low, %0d resets not high, %0d clock faults", enable_errors,
             reset_errors, clock_errors);
    $display("unload: %0d next states compared, %0d differ", compared, unload_errors);
    $display("gates and holds: %0d gate faults, %0d hold faults", gate_errors, hold_errors);
    if (load_errors + enable_errors + reset_errors + clock_errors + capture_errors + unload_errors + gate_errors
        + hold_errors > 0) begin
      $display("SCAN CAPTURE FAIL");
    end else if (changed == 0 || compared == 0) begin
      $display("ERROR: no flop took a new value in capture, so the capture edge proves nothing");
      $display("SCAN CAPTURE FAIL");
    end else begin
      $display("SCAN CAPTURE DONE");
    end
    $finish;
  end

  initial begin : watchdog
    #100ms;
    $display("ERROR: watchdog expired");
    $display("SCAN CAPTURE FAIL");
    $finish;
  end

endmodule
