// Stream case through the netlist, printing every input and output transfer for the model checker
`timescale 1ns / 1ps

module netlist_latency_tb;

`include "netlist_ports.svh"
`include "netlist_axi.svh"

  localparam int MAX_BEATS = 4096;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_PERIOD_PIXELS = 1024;

  // Clocks: core_clk at +period_ps (8333 ps by default), and axi_clk rising on every other rising edge
  // of core_clk. The high phase of core_clk takes the odd picosecond.
  function automatic int period_plusarg();
    int value = 8333;
    void'($value$plusargs("period_ps=%d", value));
    return value;
  endfunction

  int period_ps = period_plusarg();
  int edge_count = 0;

  initial begin : clocks
    wait (period_ps >= 2);
    forever begin
      #((period_ps / 2) * 1ps);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      edge_count++;
      #((period_ps - period_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  // Stream case
  int beat_count = 0;
  int beat_cycle [MAX_BEATS];
  int beat_data [MAX_BEATS];
  int beat_user [MAX_BEATS];
  int beat_last [MAX_BEATS];
  int beat_line_length [MAX_BEATS];
  int beat_frame_lines [MAX_BEATS];
  int beat_gain [MAX_BEATS];
  int beat_bypass [MAX_BEATS];
  int frame_count = 0;
  int bypassed_frames = 0;
  int frame_beat [MAX_FRAMES];
  int longest_line = 1;

  task automatic read_case(string path);
    int handle;
    string text;
    int fields;
    int values [8];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open stream case %s", path);
      $display("STREAM FAIL");
      $finish;
    end
    while ($fgets(text, handle) > 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") continue;
      // Cases without the BYPASS field keep CONTROL at 0
      values[7] = 0;
      fields = $sscanf(text, "%d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4],
                       values[5], values[6], values[7]);
      if (fields < 7 || beat_count == MAX_BEATS) begin
        $display("ERROR: %s: cannot read line \"%s\"", path, text);
        $display("STREAM FAIL");
        $finish;
      end
      beat_cycle[beat_count] = values[0];
      beat_data[beat_count] = values[1];
      beat_user[beat_count] = values[2];
      beat_last[beat_count] = values[3];
      beat_line_length[beat_count] = values[4];
      beat_frame_lines[beat_count] = values[5];
      beat_gain[beat_count] = values[6];
      beat_bypass[beat_count] = values[7];
      if (values[4] > longest_line) longest_line = values[4];
      if (values[2] == 1 && frame_count < MAX_FRAMES) begin
        frame_beat[frame_count] = beat_count;
        frame_count++;
        if (values[7] != 0) bypassed_frames++;
      end
      beat_count++;
    end
    $fclose(handle);
  endtask

  // Registers in force, and the frames whose values are written
  int line_length = 512;
  int frame_lines = 512;
  int gain = 16;
  int bypass = 0;
  int frames_written = 0;
  int frames_started = 0;

  task automatic write_frame_registers(int frame);
    int beat = frame_beat[frame];
    if (beat_line_length[beat] != line_length) begin
      write_register(ADDRESS_LINE_LENGTH, beat_line_length[beat]);
      line_length = beat_line_length[beat];
    end
    if (beat_frame_lines[beat] != frame_lines) begin
      write_register(ADDRESS_FRAME_LINES, beat_frame_lines[beat]);
      frame_lines = beat_frame_lines[beat];
    end
    if (beat_gain[beat] != gain) begin
      write_register(ADDRESS_GAIN, beat_gain[beat]);
      gain = beat_gain[beat];
    end
    if (beat_bypass[beat] != bypass) begin
      write_control(beat_bypass[beat]);
      bypass = beat_bypass[beat];
    end
  endtask

  // A netlist of release 1.1 answers SLVERR at 0x10. The run goes on, so that the stream check can show
  // the bypassed frames smoothed.
  task automatic write_control(int value);
    bit [1:0] response;
    axi_write(ADDRESS_CONTROL, value, response);
    if (response !== 2'b00) begin
      $display("ERROR: CONTROL write of %0d answered %b, so the netlist has no CONTROL register", value, response);
      axi_errors++;
    end
  endtask

  // A frame's registers are written after the previous frame's tuser, because the core loads its
  // shadows at that transfer.
  task automatic register_writer();
    for (int frame = 1; frame < frame_count; frame++) begin
      wait (frames_started >= frame);
      write_frame_registers(frame);
      frames_written = frame + 1;
    end
  endtask

  // Inputs keep the case's spacing. A tuser whose registers are not yet written waits, and the rest of
  // the stream moves with it.
  int delayed_cycles = 0;

  task automatic stream_player();
    int offset = edge_count + 2 - beat_cycle[0];
    int frame = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      while (edge_count + 1 < beat_cycle[beat] + offset ||
             (beat_user[beat] == 1 && frames_written <= frame)) begin
        if (edge_count + 1 >= beat_cycle[beat] + offset) begin
          offset++;
          delayed_cycles++;
        end
        @(negedge core_clk);
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 8'h00;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 8'(beat_data[beat]);
      s_axis_tuser = beat_user[beat] == 1;
      s_axis_tlast = beat_last[beat] == 1;
      $display("IN %0d %0d %0d %0d %0d %0d %0d %0d", edge_count + 1, beat_data[beat], beat_user[beat],
               beat_last[beat], line_length, frame_lines, gain, bypass);
      @(negedge core_clk);
      if (beat_user[beat] == 1) begin
        frame++;
        frames_started = frame;
      end
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 8'h00;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  // Output transfers; row and column follow tuser and tlast as a sink would count them
  int output_count = 0;
  int unknown_count = 0;
  int idle_count = 0;
  int row = 0;
  int column = -1;
  bit after_last = 1'b0;
  bit watching = 1'b0;

  // Frames of one line period after the case. Output (r, c) leaves `latency` edges after its slot, the
  // input pixel or idle cycle four lines below and four columns right, so at input (r, c) + 4P + 4 +
  // latency. The first frame is at full rate, the others leave more than four idle cycles after a line.
  localparam int PERIOD_FRAMES = 3;
  localparam int PERIOD_COLUMNS [PERIOD_FRAMES] = '{24, 24, 10};
  localparam int PERIOD_ROWS [PERIOD_FRAMES] = '{8, 8, 3};
  localparam int PERIOD_GAPS [PERIOD_FRAMES] = '{4, 20, 9};

  function automatic int latency_plusarg();
    int value = 8;
    void'($value$plusargs("latency=%d", value));
    return value;
  endfunction

  int latency = latency_plusarg();
  bit period_active = 1'b0;
  int period_columns;
  int period_line;
  int period_input [MAX_PERIOD_PIXELS];
  int period_outputs = 0;
  int period_expected = 0;
  int period_errors = 0;

  function automatic void check_period_output();
    int slot;
    if (row * period_columns + column >= MAX_PERIOD_PIXELS) begin
      period_errors++;
      return;
    end
    slot = period_input[row * period_columns + column] + 4 * period_line + 4;
    if (edge_count + 1 - slot != latency) begin
      if (period_errors < 10) begin
        $display("ERROR: period frame output (%0d, %0d) at cycle %0d, %0d cycles after its slot at %0d, expected %0d",
                 row, column, edge_count + 1, edge_count + 1 - slot, slot, latency);
      end
      period_errors++;
    end
    period_outputs++;
  endfunction

  task automatic period_frame(int columns, int rows, int gap);
    int unsigned content = 32'h1d5;
    if (columns != line_length) write_register(ADDRESS_LINE_LENGTH, columns);
    if (rows != frame_lines) write_register(ADDRESS_FRAME_LINES, rows);
    if (bypass != 0) write_control(0);
    line_length = columns;
    frame_lines = rows;
    bypass = 0;
    repeat (4) @(negedge core_clk);
    period_columns = columns;
    period_line = (rows == 1) ? columns + 4 : columns + gap;
    period_active = 1'b1;
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < columns; c++) begin
        content = content * 1103515245 + 12345;
        period_input[r * columns + c] = edge_count + 1;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = 8'(content >> 16);
        s_axis_tuser = (r == 0 && c == 0);
        s_axis_tlast = (c == columns - 1);
        $display("IN %0d %0d %0d %0d %0d %0d %0d %0d", edge_count + 1, s_axis_tdata, s_axis_tuser, s_axis_tlast,
                 line_length, frame_lines, gain, bypass);
        @(negedge core_clk);
      end
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 8'h00;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      repeat (gap) @(negedge core_clk);
    end
    repeat (4 * period_line + 4 + latency) @(negedge core_clk);
    period_active = 1'b0;
    period_expected += columns * rows;
    $display("period frame %0dx%0d with %0d idle cycles after each line (P = %0d): output (r, c) due at input (r, c) + %0d",
             columns, rows, gap, period_line, 4 * period_line + 4 + latency);
  endtask

  // BUSY falls once the flush of the case's last frame has ended and its outputs have left, unless that
  // frame is still open
  task automatic wait_not_busy(int limit);
    bit [31:0] data;
    bit [1:0] response;
    for (int waited = 0; waited < limit; waited += 16) begin
      axi_read(ADDRESS_STATUS, data, response);
      if (response === 2'b00 && data[0] === 1'b0) return;
      repeat (16) @(negedge core_clk);
    end
  endtask

  always @(negedge core_clk) begin
    if (watching && $isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
      if (unknown_count < 10) begin
        $display("ERROR: unknown stream control at cycle %0d: tvalid %b tuser %b tlast %b", edge_count + 1,
                 m_axis_tvalid, m_axis_tuser, m_axis_tlast);
      end
      unknown_count++;
    end else if (watching && !m_axis_tvalid && {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== 10'b0) begin
      if (idle_count < 10) begin
        $display("ERROR: tvalid 0 at cycle %0d with tdata %0d tuser %b tlast %b", edge_count + 1, m_axis_tdata,
                 m_axis_tuser, m_axis_tlast);
      end
      idle_count++;
    end else if (watching && m_axis_tvalid) begin
      if (m_axis_tuser) begin
        row = 0;
        column = 0;
      end else if (after_last) begin
        row++;
        column = 0;
      end else begin
        column++;
      end
      after_last = m_axis_tlast;
      if ($isunknown(m_axis_tdata)) begin
        $display("ERROR: unknown pixel at cycle %0d", edge_count + 1);
        unknown_count++;
      end
      $display("OUT %0d %0d %0d %0d %0d %0d", edge_count + 1, row, column, m_axis_tdata, m_axis_tuser,
               m_axis_tlast);
      output_count++;
      if (period_active) check_period_output();
    end
  end

  // Run
  string case_path;

  initial begin : main
    if (period_ps < 2) begin
      $display("ERROR: +period_ps=%0d is no clock period", period_ps);
      $display("STREAM FAIL");
      $finish;
    end
    $display("core_clk period %0d ps", period_ps);
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("ERROR: no +case=FILE given");
      $display("STREAM FAIL");
      $finish;
    end
    read_case(case_path);
    if (beat_count == 0 || frame_count == 0) begin
      $display("ERROR: %s holds no frame", case_path);
      $display("STREAM FAIL");
      $finish;
    end
    $display("case %s: %0d input transfers in %0d frames, %0d of them bypassed", case_path, beat_count,
             frame_count, bypassed_frames);

    // both resets, longer than their minimum
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    watching = 1'b1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    write_frame_registers(0);
    frames_written = 1;
    fork
      register_writer();
      stream_player();
    join

    // drain: four virtual rows of the longest line, the pipeline, and the longer flush of lines with gaps
    repeat (5 * (longest_line + 4) + 64) @(negedge core_clk);
    wait_not_busy(20000);
    for (int frame = 0; frame < PERIOD_FRAMES; frame++) begin
      period_frame(PERIOD_COLUMNS[frame], PERIOD_ROWS[frame], PERIOD_GAPS[frame]);
    end
    $display("%0d output transfers, %0d cycles added ahead of frames for register writes", output_count,
             delayed_cycles);
    $display("period frames: %0d of %0d outputs seen, %0d off their slot", period_outputs, period_expected,
             period_errors);
    if (period_outputs != period_expected) begin
      $display("ERROR: period frames gave %0d outputs, expected %0d", period_outputs, period_expected);
    end
    if (unknown_count > 0 || idle_count > 0 || axi_errors > 0 || period_errors > 0 ||
        period_outputs != period_expected) begin
      $display("STREAM FAIL");
    end else begin
      $display("STREAM DONE");
    end
    $finish;
  end

  // The watchdog counts cycles, so that it scales with the period.
  initial begin : watchdog
    wait (edge_count >= 600000);
    $display("ERROR: watchdog expired");
    $display("STREAM FAIL");
    $finish;
  end

endmodule
