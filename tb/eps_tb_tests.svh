// Runs, selected by +test=NAME

  longint watchdog_cycles;

  // The registers run holds both resets low from time zero; the others raise them for three cycles
  // first, so that the internal resets fall once after the start
  task automatic start_run();
    if (test_name != "registers") begin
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

  task automatic finish_run();
    real fps;
    wait_idle();
    repeat (20) @(negedge core_clk);
    if (expected_queue.size() != 0) fail($sformatf("%0d output pixels never seen", expected_queue.size()));
    if (output_pixels == 0) fail("no output pixel seen");
    $display("output pixels %0d, frames %0d, register reads %0d, writes %0d, error responses %0d",
             output_pixels, output_frames, read_count, write_count, slverr_count);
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
    watchdog_cycles = (test_name == "workload") ? 620000 : 400000;
    #(real'(watchdog_cycles) * period_ns * 1ns);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $fatal(1, "BENCH FAIL");
  end

  `include "eps_tb_runs.svh"

  task automatic run_test(string name);
    start_run();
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
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
