// HOLD sequence through the netlist, printing every transfer with the settings that each frame takes
`timescale 1ns / 1ps

module netlist_hold_tb;

`include "netlist_ports.svh"
`include "netlist_axi.svh"

  localparam bit [7:0] ADDRESS_HOLD = 8'h18;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_PIXELS = 64;

  // Clocks: core_clk at +period_ps (8333 ps by default), and axi_clk rising on every other rising edge
  // of core_clk
  function automatic int period_plusarg();
    int value = 8333;
    void'($value$plusargs("period_ps=%d", value));
    return value;
  endfunction

  int period_ps = period_plusarg();
  int edge_count = 0;
  int errors = 0;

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

  function automatic void error(string message);
    errors++;
    if (errors <= 20) $display("ERROR: %s", message);
  endfunction

  // Settings of a frame: LINE_LENGTH, FRAME_LINES, GAIN and BYPASS
  typedef struct {
    int columns;
    int rows;
    int gain;
    int bypass;
  } settings_t;

  function automatic string settings_text(settings_t value);
    return $sformatf("%0dx%0d gain %0d BYPASS %0d", value.columns, value.rows, value.gain, value.bypass);
  endfunction

  // Write handshakes as the ports show them. ready is high in the axi_clk cycle before the handshake, so
  // a write seen with ready just after axi_clk edge n has its handshake at edge n + 2.
  int        handshakes [$];
  bit [7:0]  handshake_addresses [$];
  bit [31:0] handshake_data [$];

  always @(negedge core_clk) begin
    if (edge_count % 2 == 1 && s_axi_awready === 1'b1 && s_axi_awvalid && s_axi_wvalid) begin
      handshakes.push_back(edge_count + 2);
      handshake_addresses.push_back(s_axi_awaddr);
      handshake_data.push_back(s_axi_wdata);
    end
  end

  // The interface's rule: a start of frame at edge s sees every write with its handshake before s; with
  // HOLD at 1 it keeps the settings of the frame before, unless it is the first since the core reset
  settings_t kept_settings;
  bit        any_frame = 1'b0;

  function automatic settings_t rule_settings(int sof, output bit kept);
    settings_t registers;
    int        hold;
    registers = '{512, 512, 16, 0};
    hold = 0;
    foreach (handshakes[i]) begin
      if (handshakes[i] < sof) begin
        case (handshake_addresses[i][7:2])
          6'd0: registers.columns = handshake_data[i][9:0];
          6'd1: registers.rows = handshake_data[i][10:0];
          6'd2: registers.gain = handshake_data[i][5:0];
          6'd4: registers.bypass = handshake_data[i][0];
          6'd6: hold = handshake_data[i][0];
          default: ;
        endcase
      end
    end
    kept = hold == 1 && any_frame;
    return kept ? kept_settings : registers;
  endfunction

  // A write whose handshake falls on axi_clk edge `target`: valid goes high before edge target - 2
  task automatic write_at(int target, bit [7:0] address, bit [31:0] data);
    bit [1:0] response;
    if (edge_count + 1 > target - 2) error($sformatf("write to 0x%02h planned at edge %0d comes too late", address, target));
    while (edge_count + 1 < target - 2) @(negedge core_clk);
    axi_write(address, data, response);
    if (response !== 2'b00) error($sformatf("write of 0x%08h to 0x%02h answered %b", data, address, response));
    if (handshakes.size() == 0 || handshakes[handshakes.size() - 1] != target) begin
      error($sformatf("write to 0x%02h planned at edge %0d, handshake at %0d", address, target,
                      handshakes.size() == 0 ? -1 : handshakes[handshakes.size() - 1]));
    end
  endtask

  // Frames as sent: settings, input pixels, and the outputs counted by tuser and tlast
  int        frame_count = 0;
  settings_t frame_settings [MAX_FRAMES];
  bit        frame_kept [MAX_FRAMES];
  int        frame_sof [MAX_FRAMES];
  bit [7:0]  frame_pixels [MAX_FRAMES][MAX_PIXELS];
  int        frame_outputs [MAX_FRAMES];
  int        frame_equal [MAX_FRAMES];
  int        kept_frames = 0;
  bit [31:0] content = 32'h1234_5678;

  function automatic bit [7:0] next_pixel();
    content = content * 32'd1664525 + 32'd1013904223;
    return content[23:16];
  endfunction

  // One frame from edge `sof`, in the size that the rule gives it, with four idle cycles after each line
  // and four idle lines after the frame
  task automatic send_frame(int sof, settings_t planned, bit planned_kept, string label);
    settings_t wanted;
    bit        kept;
    int        frame;
    if (edge_count + 1 > sof) error($sformatf("%s: start of frame at edge %0d comes too late", label, sof));
    while (edge_count + 1 < sof) @(negedge core_clk);
    wanted = rule_settings(sof, kept);
    if (wanted != planned || kept != planned_kept) begin
      error($sformatf("%s: the handshakes give %s %s, the plan %s %s", label, kept ? "kept" : "copied",
                      settings_text(wanted), planned_kept ? "kept" : "copied", settings_text(planned)));
    end
    if (frame_count == MAX_FRAMES) begin
      error($sformatf("%s: more than %0d frames", label, MAX_FRAMES));
      return;
    end
    frame = frame_count;
    frame_count++;
    frame_settings[frame] = wanted;
    frame_kept[frame] = kept;
    frame_sof[frame] = sof;
    kept_settings = wanted;
    any_frame = 1'b1;
    if (kept) kept_frames++;
    $display("FRAME %0d at edge %0d, %s: %s %s", frame, sof, label, kept ? "kept" : "copied", settings_text(wanted));
    for (int r = 0; r < wanted.rows; r++) begin
      for (int c = 0; c < wanted.columns; c++) begin
        frame_pixels[frame][r * wanted.columns + c] = next_pixel();
        s_axis_tvalid = 1'b1;
        s_axis_tdata = frame_pixels[frame][r * wanted.columns + c];
        s_axis_tuser = r == 0 && c == 0;
        s_axis_tlast = c == wanted.columns - 1;
        $display("IN %0d %0d %0d %0d %0d %0d %0d %0d", edge_count + 1, s_axis_tdata, s_axis_tuser, s_axis_tlast,
                 wanted.columns, wanted.rows, wanted.gain, wanted.bypass);
        @(negedge core_clk);
      end
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 8'h00;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      repeat (4) @(negedge core_clk);
    end
    repeat (4 * (wanted.columns + 4)) @(negedge core_clk);
  endtask

  function automatic int frame_period(settings_t value);
    return (value.rows + 4) * (value.columns + 4);
  endfunction

  // Output transfers; row and column follow tuser and tlast as a sink would count them
  int output_count = 0;
  int output_frame = -1;
  int row = 0;
  int column = -1;
  bit after_last = 1'b0;
  bit watching = 1'b0;

  always @(negedge core_clk) begin
    if (watching && $isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
      error($sformatf("unknown stream control at cycle %0d", edge_count + 1));
    end else if (watching && !m_axis_tvalid && {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== 10'b0) begin
      error($sformatf("tvalid 0 at cycle %0d with tdata %0d tuser %b tlast %b", edge_count + 1, m_axis_tdata,
                      m_axis_tuser, m_axis_tlast));
    end else if (watching && m_axis_tvalid) begin
      if (m_axis_tuser) begin
        output_frame++;
        row = 0;
        column = 0;
      end else if (after_last) begin
        row++;
        column = 0;
      end else begin
        column++;
      end
      after_last = m_axis_tlast;
      if ($isunknown(m_axis_tdata)) error($sformatf("unknown pixel at cycle %0d", edge_count + 1));
      $display("OUT %0d %0d %0d %0d %0d %0d", edge_count + 1, row, column, m_axis_tdata, m_axis_tuser,
               m_axis_tlast);
      output_count++;

      // by rule: the pixel lies inside its frame, tlast closes each line, and a bypassed frame gives its input
      if (output_frame < 0 || output_frame >= frame_count) begin
        error($sformatf("output at cycle %0d belongs to no frame sent", edge_count + 1));
      end else begin
        frame_outputs[output_frame]++;
        if (row >= frame_settings[output_frame].rows || column >= frame_settings[output_frame].columns ||
            m_axis_tlast != (column == frame_settings[output_frame].columns - 1)) begin
          error($sformatf("frame %0d: output (%0d, %0d) with tlast %b in a frame of %s", output_frame, row, column,
                          m_axis_tlast, settings_text(frame_settings[output_frame])));
        end else if (m_axis_tdata === frame_pixels[output_frame][row * frame_settings[output_frame].columns + column]) begin
          frame_equal[output_frame]++;
        end
      end
    end
  end

  // Cases: the frame before copies `first`; GAIN is written to 9 before HOLD = 1 at T1, then LINE_LENGTH,
  // FRAME_LINES, GAIN and CONTROL take `second` at T1 + 6 to T1 + 24, and HOLD = 0 comes at T3 = T1 + 30.
  // The start of frame under test comes at T1 + offset, and the frame after it at the earliest edge.
  localparam int CASES = 14;
  localparam int OFFSETS [CASES] = '{-2, -1, 0, 1, 2, 6, 12, 18, 24, 28, 29, 30, 31, 32};

  task automatic hold_case(int index);
    settings_t first;
    settings_t early;
    settings_t second;
    settings_t tested;
    int        origin;
    int        t1;
    int        sof;
    int        offset;
    bit        kept;
    string     label;
    offset = OFFSETS[index];
    first = '{(index % 2 == 1) ? 1 : 6, 3, 40, 0};
    early = first;
    early.gain = 9;
    second = '{(index % 2 == 1) ? 6 : 4, 5, 57, 1};
    write_register(ADDRESS_HOLD, 0);
    write_register(ADDRESS_LINE_LENGTH, first.columns);
    write_register(ADDRESS_FRAME_LINES, first.rows);
    write_register(ADDRESS_GAIN, first.gain);
    write_register(ADDRESS_CONTROL, first.bypass);

    // T1 on an axi_clk edge, the frame under test no earlier than the frame before allows
    origin = edge_count + 4;
    t1 = origin + frame_period(first) - offset;
    if (t1 % 2 == 0) t1++;
    while (t1 - 6 <= origin + 2) t1 += 2;
    sof = t1 + offset;
    kept = offset >= 1 && offset <= 30;
    tested = kept ? first : (offset >= 31 ? second : early);
    label = $sformatf("T1 %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    fork
      begin
        send_frame(origin, first, 1'b0, "before HOLD");
        send_frame(sof, tested, kept, label);
        send_frame(sof + frame_period(tested), second, 1'b0, "after HOLD = 0");
      end
      begin
        write_at(t1 - 6, ADDRESS_GAIN, early.gain);
        write_at(t1, ADDRESS_HOLD, 1);
        write_at(t1 + 6, ADDRESS_LINE_LENGTH, second.columns);
        write_at(t1 + 12, ADDRESS_FRAME_LINES, second.rows);
        write_at(t1 + 18, ADDRESS_GAIN, second.gain);
        write_at(t1 + 24, ADDRESS_CONTROL, second.bypass);
        write_at(t1 + 30, ADDRESS_HOLD, 0);
      end
    join
  endtask

  // Run
  initial begin : main
    bit [31:0] data;
    bit [1:0]  response;
    if (period_ps < 2) begin
      $display("ERROR: +period_ps=%0d is no clock period", period_ps);
      $display("HOLD FAIL");
      $finish;
    end
    $display("core_clk period %0d ps", period_ps);

    // both resets, longer than their minimum
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    watching = 1'b1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    axi_read(ADDRESS_HOLD, data, response);
    if (data !== 32'h0 || response !== 2'b00) error($sformatf("HOLD read after reset gave 0x%08h %b", data, response));
    for (int index = 0; index < CASES; index++) hold_case(index);
    axi_read(ADDRESS_HOLD, data, response);
    if (data !== 32'h0 || response !== 2'b00) error($sformatf("HOLD read at the end gave 0x%08h %b", data, response));

    // drain, then each frame by rule
    repeat (200) @(negedge core_clk);
    for (int frame = 0; frame < frame_count; frame++) begin
      int pixels;
      pixels = frame_settings[frame].rows * frame_settings[frame].columns;
      if (frame_outputs[frame] != pixels) begin
        error($sformatf("frame %0d gave %0d output pixels, expected %0d", frame, frame_outputs[frame], pixels));
      end
      if (frame_settings[frame].bypass && frame_equal[frame] != pixels) begin
        error($sformatf("bypassed frame %0d: %0d of %0d output pixels equal to their input", frame, frame_equal[frame],
                        pixels));
      end
      if (!frame_settings[frame].bypass && frame_equal[frame] == pixels) begin
        error($sformatf("smoothed frame %0d: every output pixel equal to its input", frame));
      end
    end
    $display("%0d frames, %0d of them kept their settings under HOLD, %0d output transfers", frame_count,
             kept_frames, output_count);
    if (kept_frames == 0) error("no frame kept its settings");
    if (errors > 0 || axi_errors > 0) begin
      $display("HOLD FAIL");
    end else begin
      $display("HOLD DONE");
    end
    $finish;
  end

  // The watchdog counts cycles, so that it scales with the period.
  initial begin : watchdog
    wait (edge_count >= 100000);
    $display("ERROR: watchdog expired");
    $display("HOLD FAIL");
    $finish;
  end

endmodule
