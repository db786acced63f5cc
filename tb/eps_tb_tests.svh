// Runs, selected by +test=NAME

  longint watchdog_cycles;

  // +test may name several runs, separated by commas, which then follow one another in one simulation
  // with both resets between them, because sign-off takes at most twelve runs of the bench
  string test_names [$];

  function automatic void split_test_names();
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (i > start) test_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic longint run_cycles(string name);
    if (name == "workload") return 620000;
    if (name == "bypass_frames") return 500000;
    if (name == "line_period") return 600000;
    return 400000;
  endfunction

  // Stream and master settings as each run starts
  function automatic void bench_defaults();
    line_gap = 4;
    line_gap_extra = 0;
    bubble_percent = 0;
    blank_lines = 4;
    idle_noise = 1'b1;
    axi_master_kept = 1'b0;
    axi_response_delay = 0;
    axi_noise = 1'b1;
    axi_timeout = 200;
    probe_count = 0;
    probe_stride = 1;
    case_frame = -1;
    transfers.delete();
  endfunction

  // The first run of the registers list holds both resets low from time zero; the others raise them
  // for three cycles first, so that the internal resets fall once after the start
  task automatic start_run(string name, bit first);
    if (!(first && name == "registers")) begin
      core_rst_n = 1'b1;
      axi_rst_n = 1'b1;
      repeat (3) @(negedge core_clk);
    end
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (random_range(5, 9)) @(negedge core_clk);
    if (chance(50)) begin
      core_rst_n = 1'b1;
      repeat (random_range(0, 3)) @(negedge core_clk);
      axi_rst_n = 1'b1;
    end else begin
      axi_rst_n = 1'b1;
      repeat (random_range(0, 3)) @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    repeat (6) @(negedge core_clk);
  endtask

  // A run ends with the stream played and every output seen, and with the register master idle
  task automatic end_run(string name);
    wait_idle();
    repeat (20) @(negedge core_clk);
    if (expected_queue.size() != 0) begin
      fail($sformatf("%s: %0d output pixels never seen", name, expected_queue.size()));
      expected_queue.delete();
    end
    if (write_issues != write_issues_done || write_responses != write_responses_done ||
        read_issues != read_issues_done || read_responses != read_responses_done) begin
      fail($sformatf("%s: register master still busy at the end of the run", name));
    end
    $display("run %s done at edge %0d, %0d mismatches so far", name, edge_count, error_count);
  endtask

  task automatic finish_run();
    real fps;
    if (output_pixels == 0) fail("no output pixel seen");
    $display("output pixels %0d, frames %0d, register reads %0d, writes %0d, error responses %0d",
             output_pixels, output_frames, read_count, write_count, slverr_count);
    $display("frames started %0d, %0d of them kept their settings under HOLD", frames_started, frames_kept);
    $display("FIGURE latency_cycles %0d", latency_measured);
    if (test_name == "workload") begin
      if (sof_period <= 0) begin
        fail("no output frame period measured");
      end else begin
        fps = 1.0e9 / (real'(sof_period) * period_ns);
        $display("output frame period %0d cycles", sof_period);
        $display("FIGURE frames_per_second %0.1f", fps);
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches", error_count);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  initial begin : watchdog
    #1;
    watchdog_cycles = 0;
    foreach (test_names[i]) watchdog_cycles += run_cycles(test_names[i]);
    if (watchdog_cycles == 0) watchdog_cycles = 400000;
    #(real'(watchdog_cycles) * period_ns * 1ns);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $fatal(1, "BENCH FAIL");
  end

  `include "eps_tb_runs.svh"
  `include "eps_tb_bypass.svh"
  `include "eps_tb_hold.svh"
  `include "eps_tb_edges.svh"
  `include "eps_tb_scan.svh"
  `include "eps_tb_period.svh"

  task automatic run_tests();
    foreach (test_names[i]) begin
      bench_defaults();
      start_run(test_names[i], i == 0);
      run_test(test_names[i]);
      end_run(test_names[i]);
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "filter": test_filter();
      "geometry": test_geometry();
      "registers": test_registers();
      "input_errors": test_input_errors();
      "status_clear": test_status_clear();
      "gain_timing": test_gain_timing();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      "random": test_random();
      "cases": test_cases();
      "bypass_frames": test_bypass_frames();
      "control_timing": test_control_timing();
      "control_burst": test_control_burst();
      "bypass_resets": test_bypass_resets();
      "control_strobes": test_control_strobes();
      "bypass_errors": test_bypass_errors();
      "hold_timing": test_hold_timing();
      "hold_settings": test_hold_settings();
      "hold_resets": test_hold_resets();
      "hold_registers": test_hold_registers();
      "core_reset_edges": test_core_reset_edges();
      "axi_reset_edges": test_axi_reset_edges();
      "both_reset_edges": test_both_reset_edges();
      "scan_resets": test_scan_resets();
      "line_period": test_line_period();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
