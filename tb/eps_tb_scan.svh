// Resets in scan mode, with the synchronizers bypassed

  int scan_checks = 0;

  function automatic void scan_check(bit ok, string what);
    scan_checks++;
    if (!ok) fail($sformatf("scan mode: %s", what));
  endfunction

  // The ports change 1 ps after a falling edge of core_clk, as the stream does, so that the output check
  // of that edge still sees the values from before the asynchronous clear
  task automatic scan_ports_low(bit core, bit axi, string label);
    bit tvalid_before;
    bit bvalid_before;
    bit rvalid_before;
    #1ps;
    tvalid_before = m_axis_tvalid;
    bvalid_before = s_axi_bvalid;
    rvalid_before = s_axi_rvalid;
    if (core) core_rst_n = 1'b0;
    if (axi) begin
      axi_rst_n = 1'b0;
      axi_resets++;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end
    #1ps;
    if (core) begin
      scan_check(tvalid_before === 1'b1, $sformatf("%s: no output valid as core_rst_n falls", label));
      scan_check({m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast} === '0,
                 $sformatf("%s: m_axis not cleared at the fall of core_rst_n", label));
    end
    if (axi) begin
      scan_check(bvalid_before === 1'b1 && rvalid_before === 1'b1,
                 $sformatf("%s: no response pending as axi_rst_n falls", label));
      scan_check({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} === '0,
                 $sformatf("%s: AXI outputs not cleared at the fall of axi_rst_n", label));
    end
  endtask

  task automatic scan_ports_high(bit core, bit axi);
    #1ps;
    if (core) core_rst_n = 1'b1;
    if (axi) axi_rst_n = 1'b1;
  endtask

  // Handshake edge of the first logged transfer to `address` after edge `after`
  function automatic longint scan_handshake(bit write, bit [7:0] address, longint after);
    foreach (transfers[i]) begin
      if (transfers[i].write == write && transfers[i].address == address && transfers[i].handshake > after) begin
        return transfers[i].handshake;
      end
    end
    return -1;
  endfunction

  // One reset in mid-frame, with output lines valid around the fall. kind 0 is the core alone, 1 the AXI
  // domain alone and 2 both; `length` rising edges of core_clk see the port low, and `odd_release` puts the
  // first working edge on an axi_clk edge.
  task automatic scan_reset_case(int kind, int length, bit odd_release);
    bit        core;
    bit        axi;
    int        columns;
    int        rows;
    int        gain;
    int        out_row;
    int        new_columns;
    int unsigned content;
    longint    origin;
    longint    fall_edge;
    longint    work_edge;
    longint    axi_work_edge;
    longint    reset_axi_edge;
    longint    frame_edge;
    longint    first_output;
    bit [1:0]  response;
    bit [1:0]  read_response;
    bit [31:0] data;
    string     label;
    core = kind != 1;
    axi = kind != 0;
    columns = 12;
    rows = 6;
    gain = 1 + $urandom % 63;
    configure(columns, rows, gain);
    line_gap = 4;
    line_gap_extra = 0;
    bubble_percent = 0;
    axi_master_kept = 1'b0;

    // output row out_row leaves at edges origin + (out_row + 4) * 16 + 12 to + 23
    origin = script_end_edge();
    script_frame(CONTENT_RANDOM, $urandom, columns, rows);
    out_row = $urandom % 5;
    fall_edge = origin + (out_row + 4) * (columns + 4) + 13 + $urandom % 8;
    work_edge = fall_edge + length;
    if ((work_edge % 2 == 1) != odd_release) begin
      fall_edge++;
      work_edge++;
    end
    axi_work_edge = next_axi_edge(work_edge);
    reset_axi_edge = next_axi_edge(fall_edge);
    frame_edge = work_edge + $urandom % 2;
    if (core) script_cut(work_edge);
    label = $sformatf("%s reset of %0d edges from edge %0d, working from %0d",
                      kind == 0 ? "core" : kind == 1 ? "AXI" : "both", length, fall_edge, work_edge);

    // after both resets the new frame copies the reset values, 512 by 512, and is cut short after its
    // first five lines
    new_columns = (kind == 2) ? 512 : columns;
    first_output = frame_edge + 4 * (new_columns + 4) + 4 + LATENCY;
    fork
      begin
        play_script();
        if (core) begin
          // a pixel with tuser = 0 at the first working edge is dropped as UNFRAMED
          wait_until_edge(work_edge);
          if (frame_edge > work_edge) script_pixel(8'($urandom), 1'b0, 1'b0);
          script_pad(frame_edge);
          if (kind == 2) begin
            content = $urandom;
            for (int r = 0; r < 5; r++) begin
              script_line(CONTENT_RANDOM, content, r, new_columns, r == 0);
              script_idle(4);
            end
          end else begin
            script_frame(CONTENT_RANDOM, $urandom, columns, rows);
          end

          // a start of frame at the first working edge, or the one after, gives output (0, 0) at the usual
          // latency
          wait_until_edge(first_output);
          scan_check(m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1,
                     $sformatf("%s: no output (0, 0) at edge %0d for the start of frame at %0d", label,
                               first_output, frame_edge));
          play_script();
          if (kind == 2) begin
            configure(columns, rows, gain);
            send_frame(CONTENT_RANDOM, $urandom, columns, rows);
          end
        end
      end
      begin
        wait_until_edge(fall_edge);
        scan_ports_low(core, axi, label);
        wait_until_edge(work_edge);
        scan_ports_high(core, axi);

        // an AXI reset loses the pending responses, and the first accesses after it wait for ready
        if (axi) begin
          fork
            axi_write(ADDRESS_LINE_LENGTH, 32'(columns), 4'hF, response);
            axi_read(ADDRESS_GAIN, data, read_response);
          join
          scan_check(scan_handshake(1'b1, ADDRESS_LINE_LENGTH, fall_edge) == axi_work_edge + 2 &&
                     response == OKAY,
                     $sformatf("%s: write at edge %0d answered %b, expected OKAY at %0d", label,
                               scan_handshake(1'b1, ADDRESS_LINE_LENGTH, fall_edge), response,
                               axi_work_edge + 2));
          scan_check(scan_handshake(1'b0, ADDRESS_GAIN, fall_edge) == axi_work_edge + 2 && data == 16 &&
                     read_response == OKAY,
                     $sformatf("%s: GAIN read at edge %0d gave 0x%08h %b, expected 0x10 OKAY at %0d", label,
                               scan_handshake(1'b0, ADDRESS_GAIN, fall_edge), data, read_response,
                               axi_work_edge + 2));
        end
      end

      // write and read responses held pending across the fall of axi_rst_n
      if (axi) begin
        wait_until_edge(fall_edge - 12);
        axi_write_issue(ADDRESS_GAIN, 32'(gain), 4'hF);
      end
      if (axi) begin
        wait_until_edge(fall_edge - 12);
        axi_read_issue(ADDRESS_FRAME_LINES);
      end

      // a STATUS write answered in the core's reset, and a STATUS read at the first working axi_clk edge
      if (kind == 0 && reset_axi_edge < work_edge) begin
        write_at_edge(reset_axi_edge, ADDRESS_STATUS, 32'h7E, 4'hF, response);
        scan_check(response == SLVERR, $sformatf("%s: STATUS write at edge %0d answered %b, expected SLVERR",
                                                 label, reset_axi_edge, response));
      end
      if (kind == 0) begin
        read_at_edge(axi_work_edge, ADDRESS_STATUS, data, read_response);
        scan_check(scan_handshake(1'b0, ADDRESS_STATUS, fall_edge) == axi_work_edge && read_response == OKAY,
                   $sformatf("%s: STATUS read at edge %0d answered %b, expected OKAY at %0d", label,
                             scan_handshake(1'b0, ADDRESS_STATUS, fall_edge), read_response, axi_work_edge));
      end
    join

    wait_idle();
    if (core) begin
      axi_read(ADDRESS_STATUS, data, response);
      scan_check(response == OKAY && data[5] == (frame_edge > work_edge),
                 $sformatf("%s: STATUS 0x%02h %b after %s at the first working edge", label, data, response,
                           frame_edge > work_edge ? "a pixel with tuser = 0" : "a start of frame"));
    end
    stream_idle(4);
    clear_status();
  endtask

  task automatic test_scan_resets();
    int checks_before;
    checks_before = scan_checks;
    scan_mode = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      for (int length = 1; length <= 5; length += 2) begin
        for (int phase = 0; phase < 2; phase++) scan_reset_case(kind, length == 3 ? 2 : length, phase);
      end
    end
    scan_mode = 1'b0;
    configure(16, 8, 33);
    send_frame(CONTENT_SPECKLE, seed, 16, 8);
    expect_status(0, ALL_FLAGS);
    $display("scan mode: %0d checks", scan_checks - checks_before);
  endtask
