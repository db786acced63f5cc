// Scan shift through all eight chains at 25 MHz, measuring each chain's length
`timescale 1ns / 1ps

module netlist_scan_tb;

`include "netlist_ports.svh"

  localparam int CHAINS = 8;
  localparam int HEADER = 64;

  // Shift mode: both clocks at 40 ns and in phase, resets released, functional inputs at 0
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

  // The pattern of each chain opens with pseudo-random bits that find its length, and goes on in blocks of
  // alternating bits, a walking one, a walking zero and more pseudo-random bits.
  int max_length;
  int pattern_length;
  int shift_cycles;
  bit   sent [CHAINS][];
  logic seen [CHAINS][];

  function automatic bit next_random(ref bit [15:0] state);
    bit feedback = state[15] ^ state[13] ^ state[12] ^ state[10];
    state = {state[14:0], feedback};
    return feedback;
  endfunction

  function automatic void make_pattern(int chain);
    bit [15:0] state = 16'hACE1 ^ 16'(chain * 16'h1F3B);
    sent[chain] = new[shift_cycles];
    for (int k = 0; k < shift_cycles; k++) begin
      int block = (k - HEADER) / 16;
      int place = (k - HEADER) % 16;
      if (k >= pattern_length) begin
        sent[chain][k] = 1'b0;
      end else if (k < HEADER) begin
        sent[chain][k] = next_random(state);
      end else begin
        case (block % 4)
          0: sent[chain][k] = place % 2 == 0;
          1: sent[chain][k] = place == (block / 4 + chain) % 16;
          2: sent[chain][k] = place != (block / 4 + chain) % 16;
          default: sent[chain][k] = next_random(state);
        endcase
      end
    end
  endfunction

  // First cycle at which scan_out gives back the header, the true or the inverted pattern
  function automatic int find_length(int chain, bit inverted);
    for (int length = 1; length <= max_length; length++) begin
      bit found = 1'b1;
      for (int k = 0; k < HEADER && found; k++) begin
        if (seen[chain][length + k] !== (sent[chain][k] ^ inverted)) found = 1'b0;
      end
      if (found) return length;
    end
    return 0;
  endfunction

  function automatic int judge(int chain);
    int length = find_length(chain, 1'b0);
    int mismatches = 0;
    int zeros = 0;
    int ones = 0;
    int unknowns = 0;
    if (length == 0) begin
      length = find_length(chain, 1'b1);
      if (length > 0) begin
        $display("CHAIN %0d INVERTED after %0d cycles", chain, length);
        return 1;
      end
      for (int t = 0; t < shift_cycles; t++) begin
        if (seen[chain][t] === 1'b0) zeros++;
        else if (seen[chain][t] === 1'b1) ones++;
        else unknowns++;
      end
      $display("CHAIN %0d BROKEN: no pattern in %0d cycles (scan_out 0 in %0d cycles, 1 in %0d, unknown in %0d)",
               chain, max_length, zeros, ones, unknowns);
      return 1;
    end
    for (int k = 0; k < pattern_length; k++) begin
      if (seen[chain][length + k] !== sent[chain][k]) begin
        if (mismatches < 5) begin
          $display("ERROR: chain %0d bit %0d of the pattern came out as %b, sent %b", chain, k,
                   seen[chain][length + k], sent[chain][k]);
        end
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      $display("CHAIN %0d BROKEN: %0d of %0d bits differ after %0d cycles", chain, mismatches, pattern_length,
               length);
      return 1;
    end
    $display("CHAIN %0d LENGTH %0d", chain, length);
    return 0;
  endfunction

  // Run: scan_in changes and scan_out is read on falling edges, so bit k sent comes back at k + length.
  initial begin : main
    int failures;
    if (!$value$plusargs("max_length=%d", max_length) || max_length < 1) begin
      $display("ERROR: no +max_length=N given");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    pattern_length = max_length + HEADER;
    shift_cycles = max_length + pattern_length + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      seen[chain] = new[shift_cycles];
    end
    $display("shifting %0d cycles, pattern of %0d bits, chains up to %0d flops", shift_cycles, pattern_length,
             max_length);

    for (int t = 0; t < shift_cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][t];
        seen[chain][t] = scan_out[chain];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failures += judge(chain);
    end
    if (failures == 0) begin
      $display("SCAN SHIFT DONE");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #100ms;
    $display("ERROR: watchdog expired");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
