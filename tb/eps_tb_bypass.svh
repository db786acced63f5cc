// Runs of the smoothing bypass

  // What a frame's outputs show
  localparam int CLASS_BYPASS = -1;
  localparam int CLASS_AMBIGUOUS = -2;
  localparam int CLASS_MIXED = -3;
  localparam int CLASS_EMPTY = -4;

  // Passed through (CLASS_BYPASS), smoothed at probe gain k as a whole (k), or neither. A frame whose
  // outputs match more than one of these is CLASS_AMBIGUOUS.
  function automatic int frame_class(longint frame);
    frame_record_t record;
    int whole;
    int smoothed;
    if (frame < 1 || frame > frame_records.size()) return CLASS_EMPTY;
    record = frame_records[frame - 1];
    if (record.outputs == 0) return CLASS_EMPTY;
    whole = (record.source_matches == record.outputs) ? 1 : 0;
    smoothed = CLASS_MIXED;
    for (int k = 0; k < probe_count; k++) begin
      if (record.probed > 0 && record.probe_matches[k] == record.probed) begin
        whole++;
        smoothed = k;
      end
    end
    if (whole == 0) return CLASS_MIXED;
    if (whole > 1) return CLASS_AMBIGUOUS;
    return (record.source_matches == record.outputs) ? CLASS_BYPASS : smoothed;
  endfunction

  function automatic string class_name(int frame_kind);
    case (frame_kind)
      CLASS_BYPASS: return "passed through";
      CLASS_AMBIGUOUS: return "ambiguous";
      CLASS_MIXED: return "partly smoothed";
      CLASS_EMPTY: return "without output";
      default: return $sformatf("smoothed at gain %0d", probe_gains[frame_kind]);
    endcase
  endfunction

  function automatic int probe_of_gain(int gain);
    for (int k = 0; k < probe_count; k++) if (probe_gains[k] == gain) return k;
    return CLASS_MIXED;
  endfunction

  function automatic void set_probes(int count, int gain0, int gain1 = 0, int gain2 = 0, int gain3 = 0);
    probe_count = count;
    probe_gains[0] = gain0;
    probe_gains[1] = gain1;
    probe_gains[2] = gain2;
    probe_gains[3] = gain3;
  endfunction

  // A frame that must have been passed through or smoothed at `gain` as a whole, with all its outputs
  task automatic expect_frame(longint frame, bit bypass, int gain, int outputs, string what);
    int observed;
    int wanted;
    observed = frame_class(frame);
    wanted = bypass ? CLASS_BYPASS : probe_of_gain(gain);
    if (observed != wanted) begin
      fail($sformatf("%s: frame %0d %s, expected %s", what, frame, class_name(observed), class_name(wanted)));
    end
    if (frame >= 1 && frame <= frame_records.size() && frame_records[frame - 1].outputs != outputs) begin
      fail($sformatf("%s: frame %0d gave %0d output pixels, expected %0d", what, frame,
                     frame_records[frame - 1].outputs, outputs));
    end
  endtask

  // Value that a register holds at edge `at`, from this run's writes with a handshake before it
  function automatic int logged_value(bit [7:0] address, longint at, int reset_value);
    int value;
    value = reset_value;
    foreach (transfers[i]) begin
      if (transfers[i].handshake >= at) break;
      if (transfers[i].write && transfers[i].address[7:2] == address[7:2] && transfers[i].response == OKAY) begin
        if (transfers[i].strobe != 4'hF) fail("logged_value reads only writes with every strobe set");
        value = (address == ADDRESS_CONTROL) ? int'(transfers[i].data[0]) : int'(transfers[i].data[5:0]);
      end
    end
    return value;
  endfunction

  // Handshake edge of the last transfer to `address`
  function automatic longint last_handshake(bit write, bit [7:0] address);
    for (int i = transfers.size() - 1; i >= 0; i--) begin
      if (transfers[i].write == write && transfers[i].address[7:2] == address[7:2]) return transfers[i].handshake;
    end
    return -1;
  endfunction

  // Frame series: sizes in series_columns and series_rows, each start of frame at the earliest edge
  // that the blanking settings give, and LINE_LENGTH and FRAME_LINES for each frame written during the
  // frame before
  int series_columns [$];
  int series_rows [$];
  bit series_random_gaps;

  task automatic frame_series(string label);
    longint starts [$];
    longint first;
    int     columns;
    int     rows;
    int     pixels;
    columns = series_columns[0];
    rows = series_rows[0];
    if (reg_line_length != columns) write_register(ADDRESS_LINE_LENGTH, columns);
    if (reg_frame_lines != rows) write_register(ADDRESS_FRAME_LINES, rows);
    play_script();
    first = frames_started + 1;
    foreach (series_columns[i]) begin
      columns = series_columns[i];
      rows = series_rows[i];
      line_gap = 4;
      line_gap_extra = (series_random_gaps && columns * rows < 100000) ? random_range(0, 12) : 0;
      bubble_percent = (series_random_gaps && columns * rows < 100000) ? 5 * random_range(0, 8) : 0;
      blank_lines = series_random_gaps ? random_range(4, 6) : 4;
      starts.push_back(script_end_edge());
      script_frame(CONTENT_RANDOM, $urandom, columns, rows);
    end
    fork
      play_script();
      for (int i = 1; i < series_columns.size(); i++) begin
        wait_until_edge(starts[i - 1] + 1);
        if (series_columns[i] != series_columns[i - 1]) write_register(ADDRESS_LINE_LENGTH, series_columns[i]);
        if (series_rows[i] != series_rows[i - 1]) write_register(ADDRESS_FRAME_LINES, series_rows[i]);
        if (last_handshake(1'b1, ADDRESS_FRAME_LINES) >= starts[i] ||
            last_handshake(1'b1, ADDRESS_LINE_LENGTH) >= starts[i]) begin
          fail($sformatf("%s: the size of frame %0d was written after its start of frame", label, i));
        end
      end
    join
    wait_idle();

    foreach (series_columns[i]) begin
      columns = series_columns[i];
      rows = series_rows[i];
      pixels = columns * rows;
      if (frame_records[first + i - 1].sof_edge != starts[i] || frame_records[first + i - 1].columns != columns ||
          frame_records[first + i - 1].rows != rows) begin
        fail($sformatf("%s: frame %0d is not the %0dx%0d frame sent at edge %0d", label, i, columns, rows,
                       starts[i]));
      end
      if (frame_records[first + i - 1].source_matches != pixels || frame_records[first + i - 1].outputs != pixels) begin
        fail($sformatf("%s: %0dx%0d frame gave %0d output pixels, %0d of them equal to their input pixel",
                       label, columns, rows, frame_records[first + i - 1].outputs,
                       frame_records[first + i - 1].source_matches));
      end
      if (pixels >= 4 && frame_class(first + i) != CLASS_BYPASS) begin
        fail($sformatf("%s: %0dx%0d frame %s", label, columns, rows, class_name(frame_class(first + i))));
      end
    end
    $display("%s: %0d frames passed through, every output pixel equal to its input pixel %0d cycles after its slot",
             label, series_columns.size(), LATENCY);
  endtask

  // Bypassed frames of 1, 2, 5 and 512 pixels by 1, 2, 5 and 512 lines, back to back
  task automatic test_bypass_frames();
    int sizes [4] = '{1, 2, 5, 512};
    int order [$];
    longint frame;
    set_probes(1, 40);
    probe_stride = 61;
    configure(sizes[0], sizes[0], 40);
    write_register(ADDRESS_CONTROL, 1);

    // every size at the minimum blanking
    series_columns.delete();
    series_rows.delete();
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        series_columns.push_back(sizes[c]);
        series_rows.push_back(sizes[r]);
      end
    end
    series_random_gaps = 1'b0;
    frame_series("minimum blanking");

    // every size but 512x512 in random order, with longer gaps, bubbles and more blank lines
    series_columns.delete();
    series_rows.delete();
    for (int i = 0; i < 15; i++) order.push_back(i);
    for (int i = 14; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      series_columns.push_back(sizes[order[i] / 4]);
      series_rows.push_back(sizes[order[i] % 4]);
    end
    series_random_gaps = 1'b1;
    frame_series("random gaps");

    // BYPASS cleared: the next frame is smoothed again
    write_register(ADDRESS_CONTROL, 0);
    configure(5, 5, 40);
    frame = frames_started + 1;
    send_frame(CONTENT_RANDOM, $urandom, 5, 5);
    wait_idle();
    expect_frame(frame, 1'b0, 40, 25, "BYPASS cleared");
    expect_status(0, ALL_FLAGS);
  endtask

  // CONTROL or GAIN and CONTROL written around starts of frame at the minimum blanking. Each wanted
  // item is an offset of the start of frame after the (first) handshake, s - T, and the BYPASS value
  // written; it needs CONTROL at the other value before it. A burst writes GAIN, then CONTROL when it
  // sets BYPASS, and CONTROL, then GAIN when it clears it, six edges apart, so that a frame in between
  // shows which of the two it took.
  typedef struct {
    int offset;
    bit value;
    bit done;
  } wanted_t;

  typedef struct {
    longint frame;
    longint sof;
    int     offset;
    bit     value;
    longint first;
    longint second;
    int     gain;
  } planned_t;

  wanted_t  wanted [$];
  planned_t planned [$];
  int       burst_gains [4] = '{0, 11, 22, 33};
  string    result_keys [$];
  int       result_counts [$];
  int       bursts_together;
  int       bursts_apart;

  function automatic void count_result(string key);
    foreach (result_keys[i]) begin
      if (result_keys[i] == key) begin
        result_counts[i]++;
        return;
      end
    end
    result_keys.push_back(key);
    result_counts.push_back(1);
  endfunction

  task automatic control_segment(string label, int columns, int rows, bit burst, int parity);
    int     period;
    longint start;
    longint first_frame;
    bit     state;
    int     gain_index;
    int     frames;
    int     remaining;
    longint sof;
    planned_t plan;
    planned.delete();
    period = (rows + 4) * (columns + 4);
    gain_index = 0;
    state = 1'b0;
    configure(columns, rows, burst_gains[gain_index]);
    write_register(ADDRESS_CONTROL, 0);
    play_script();
    stream_idle(4);
    if (script_end_edge() % 2 != parity) script_idle(1);
    start = script_end_edge();
    first_frame = frames_started + 1;

    // plan: each frame after the first takes the first wanted item that fits its phase and the state.
    // With an even frame period every start of frame has the phase of the first, and only the offsets
    // that put the handshake on an axi_clk edge can be planned.
    remaining = 0;
    foreach (wanted[j]) begin
      wanted[j].done = (period % 2 == 0) && ((start - wanted[j].offset) % 2 == 0);
      if (!wanted[j].done) remaining++;
    end
    frames = 1;
    while (remaining > 0 && frames < 200) begin
      sof = start + frames * period;
      foreach (wanted[j]) begin
        if (!wanted[j].done && wanted[j].value != state && (sof - wanted[j].offset) % 2 == 1) begin
          plan.frame = first_frame + frames;
          plan.sof = sof;
          plan.offset = wanted[j].offset;
          plan.value = wanted[j].value;
          plan.first = sof - wanted[j].offset;
          plan.second = burst ? plan.first + 6 : -1;
          if (burst) gain_index = (gain_index + 1) % 4;
          plan.gain = burst_gains[gain_index];
          planned.push_back(plan);
          wanted[j].done = 1'b1;
          state = wanted[j].value;
          remaining--;
          break;
        end
      end
      frames++;
    end
    if (remaining > 0) fail($sformatf("%s: %0d wanted offsets not planned", label, remaining));
    frames++;

    for (int i = 0; i < frames; i++) script_frame(CONTENT_RANDOM, $urandom, columns, rows);
    if (start + frames * period != script_end_edge()) fail($sformatf("%s: frames not back to back", label));
    fork
      play_script();
      foreach (planned[i]) begin
        bit [1:0] response;
        bit [7:0] first_address;
        bit [31:0] first_data;
        first_address = (burst && planned[i].value) ? ADDRESS_GAIN : ADDRESS_CONTROL;
        first_data = (burst && planned[i].value) ? planned[i].gain : planned[i].value;
        write_at_edge(planned[i].first, first_address, first_data, 4'hF, response);
        if (last_handshake(1'b1, first_address) != planned[i].first) begin
          fail($sformatf("%s: write handshake at edge %0d, planned at %0d", label,
                         last_handshake(1'b1, first_address), planned[i].first));
        end
        if (burst) begin
          write_at_edge(planned[i].second, planned[i].value ? ADDRESS_CONTROL : ADDRESS_GAIN,
                        planned[i].value ? 1 : planned[i].gain, 4'hF, response);
          if (last_handshake(1'b1, planned[i].value ? ADDRESS_CONTROL : ADDRESS_GAIN) != planned[i].second) begin
            fail($sformatf("%s: second write of a burst at edge %0d, planned at %0d", label,
                           last_handshake(1'b1, planned[i].value ? ADDRESS_CONTROL : ADDRESS_GAIN),
                           planned[i].second));
          end
        end
      end
    join
    wait_idle();

    // every frame against the values that its start of frame finds, by the handshakes of the log
    for (int i = 0; i < frames; i++) begin
      longint frame;
      int     bypass;
      int     gain;
      frame = first_frame + i;
      sof = start + i * period;
      if (frame_records[frame - 1].sof_edge != sof) begin
        fail($sformatf("%s: frame %0d started at edge %0d, sent at %0d", label, frame,
                       frame_records[frame - 1].sof_edge, sof));
      end
      bypass = logged_value(ADDRESS_CONTROL, sof, 0);
      gain = logged_value(ADDRESS_GAIN, sof, 16);
      expect_frame(frame, bypass, gain, columns * rows, label);
    end

    // each planned item: which frame took the new values
    foreach (planned[i]) begin
      int    took_first;
      int    took_second;
      string phase;
      string key;
      string first_name;
      first_name = "CONTROL";
      if (planned[i].value) first_name = "GAIN";
      took_first = (planned[i].sof > planned[i].first);
      took_second = burst ? (planned[i].sof > planned[i].second) : took_first;
      phase = "between";
      if (planned[i].sof % 2 == 1) phase = "on";
      if (!burst) begin
        key = $sformatf("s - T = %0d, start of frame %s axi_clk edges, BYPASS %0d to %0d: frame took the %s value",
                        planned[i].offset, phase, !planned[i].value, planned[i].value, took_first ? "new" : "old");
      end else begin
        key = $sformatf("s - T1 = %0d, start of frame %s axi_clk edges, %s first: ", planned[i].offset, phase,
                        first_name);
        if (took_first == took_second) begin
          key = {key, "both from the same frame"};
          bursts_together++;
        end else begin
          key = {key, "the first register written from this frame, the second from the next"};
          bursts_apart++;
        end
      end
      count_result(key);
    end
  endtask

  task automatic print_timing_results(string title);
    $display("%s", title);
    foreach (result_keys[i]) $display("  %s (%0d)", result_keys[i], result_counts[i]);
    result_keys.delete();
    result_counts.delete();
  endtask

  // CONTROL writes that reach the core from five edges before to seven edges after a start of frame
  task automatic test_control_timing();
    wanted_t item;
    int      old_count;
    int      new_count;
    set_probes(1, burst_gains[0]);
    wanted.delete();
    for (int offset = -6; offset <= 6; offset++) begin
      for (int value = 0; value < 2; value++) begin
        item.offset = offset;
        item.value = value;
        item.done = 1'b0;
        wanted.push_back(item);
      end
    end
    control_segment("CONTROL writes, 13x7 slots a frame", 9, 3, 1'b0, 0);
    control_segment("CONTROL writes, 10x6 slots a frame, even start", 6, 2, 1'b0, 0);
    control_segment("CONTROL writes, 10x6 slots a frame, odd start", 6, 2, 1'b0, 1);
    print_timing_results("CONTROL write with its handshake at T and a start of frame at s:");

    // the frames that the interface names: a start of frame at T takes the old value, at T + 1 the new
    old_count = 0;
    new_count = 0;
    foreach (frame_records[i]) begin
      longint handshake;
      handshake = -1;
      foreach (transfers[j]) begin
        if (transfers[j].write && transfers[j].address == ADDRESS_CONTROL &&
            transfers[j].handshake >= frame_records[i].sof_edge - 1 && transfers[j].handshake <= frame_records[i].sof_edge) begin
          handshake = transfers[j].handshake;
        end
      end
      if (handshake == frame_records[i].sof_edge) old_count++;
      if (handshake == frame_records[i].sof_edge - 1) new_count++;
    end
    $display("starts of frame at a CONTROL handshake edge T: %0d, at T + 1: %0d", old_count, new_count);
    if (old_count < 2 || new_count < 2) fail("a start of frame at T or at T + 1 was not reached twice");
    expect_status(0, ALL_FLAGS);
  endtask

  // GAIN and CONTROL written one after the other, the first handshake from 12 edges before to 6 after
  // a start of frame
  task automatic test_control_burst();
    wanted_t item;
    set_probes(4, burst_gains[0], burst_gains[1], burst_gains[2], burst_gains[3]);
    bursts_together = 0;
    bursts_apart = 0;
    wanted.delete();
    for (int offset = -6; offset <= 12; offset++) begin
      for (int value = 0; value < 2; value++) begin
        item.offset = offset;
        item.value = value;
        item.done = 1'b0;
        wanted.push_back(item);
      end
    end
    control_segment("GAIN and CONTROL bursts, 13x7 slots a frame", 9, 3, 1'b1, 0);
    control_segment("GAIN and CONTROL bursts, 12x8 slots a frame, even start", 8, 4, 1'b1, 0);
    control_segment("GAIN and CONTROL bursts, 12x8 slots a frame, odd start", 8, 4, 1'b1, 1);
    print_timing_results("Burst with handshakes at T1 and T2 = T1 + 6 and a start of frame at s:");
    $display("bursts applied from one frame: %0d, from two frames, with the start of frame between the handshakes: %0d",
             bursts_together, bursts_apart);
    if (bursts_together == 0 || bursts_apart == 0) fail("the bursts did not reach both outcomes");
    expect_status(0, ALL_FLAGS);
  endtask

  // A reset of the AXI domain (kind 0), of the core (1) or of both (2), each at its minimum length, in a
  // bypassed frame, with an access to CONTROL in the first cycle after it
  task automatic bypass_reset_case(int kind, int position, int variant);
    int        columns;
    int        rows;
    int        gap;
    int        gain;
    longint    origin;
    longint    frame;
    longint    next_frame;
    longint    reset_edge;
    longint    release_edge;
    longint    target;
    bit        access_write;
    bit        next_bypass;
    int        next_gain;
    bit [31:0] data;
    bit [1:0]  response;
    columns = 12;
    rows = 6;
    gap = (position == 2) ? 10 : 4;
    gain = 20 + $urandom % 40;
    access_write = variant % 2;
    configure(columns, rows, gain);
    write_register(ADDRESS_CONTROL, 1);
    set_probes(2, 16, gain);
    line_gap = gap;
    origin = script_end_edge();
    frame = frames_started + 1;
    script_frame(CONTENT_RANDOM, $urandom, columns, rows);
    script_idle(40);
    reset_edge = origin + reset_position(position, columns, rows, gap);
    if ((reset_edge % 2) != (variant / 2)) reset_edge++;
    release_edge = reset_edge + 2;

    // the core domain is sampled low at reset_edge and reset_edge + 1 and high again at m = release_edge
    if (kind != 0) script_cut(release_edge + 2);
    fork
      play_script();
      if (kind != 0) begin
        wait_until_edge(reset_edge);
        core_rst_n = 1'b0;
        wait_until_edge(release_edge);
        core_rst_n = 1'b1;
      end
      if (kind != 1) begin
        wait_until_edge(reset_edge - 1 + (variant / 2));
        axi_reset(2);
        if (access_write) begin
          expect_write(ADDRESS_CONTROL, 1, 4'hF, OKAY);
        end else begin
          expect_read(ADDRESS_CONTROL, 0);
        end
        if (axi_low_edge != axi_release_edge - 4) begin
          fail($sformatf("AXI reset port sampled low at edge %0d and high again at %0d, not two axi_clk edges low",
                         axi_low_edge, axi_release_edge));
        end
        if (last_handshake(access_write, ADDRESS_CONTROL) != axi_release_edge + 6) begin
          fail($sformatf("first CONTROL %s after an AXI reset: handshake at edge %0d, m = %0d",
                         access_write ? "write" : "read", last_handshake(access_write, ADDRESS_CONTROL),
                         axi_release_edge));
        end
      end else if (variant % 2 == 0) begin
        target = next_axi_edge(reset_edge + 2);
        read_at_edge(target, ADDRESS_CONTROL, data, response);
        if (data !== 1 || response !== OKAY) begin
          fail($sformatf("CONTROL read during a core reset gave 0x%08h %b", data, response));
        end
        if (last_handshake(1'b0, ADDRESS_CONTROL) != target) begin
          fail($sformatf("CONTROL read during a core reset: handshake at edge %0d, planned at %0d",
                         last_handshake(1'b0, ADDRESS_CONTROL), target));
        end
      end else begin
        access_write = position % 2;
        target = next_axi_edge(release_edge + 3);
        if (access_write) begin
          write_at_edge(target, ADDRESS_CONTROL, 1, 4'hF, response);
          if (response !== OKAY) fail($sformatf("CONTROL write after a core reset answered %b", response));
        end else begin
          read_at_edge(target, ADDRESS_CONTROL, data, response);
          if (data !== 1 || response !== OKAY) begin
            fail($sformatf("CONTROL read after a core reset gave 0x%08h %b", data, response));
          end
        end
        if (last_handshake(access_write, ADDRESS_CONTROL) != target) begin
          fail($sformatf("CONTROL access after a core reset: handshake at edge %0d, planned at %0d",
                         last_handshake(access_write, ADDRESS_CONTROL), target));
        end
      end

      // after a core reset alone the next frame starts at the first working edge, m + 2, or one later
      if (kind == 1) begin
        wait_until_edge(release_edge + 2 + (variant / 2));
        script_pad(release_edge + 2 + (variant / 2));
        next_frame = frames_started + 1;
        script_frame(CONTENT_RANDOM, $urandom, columns, rows);
        play_script();
      end
    join
    if (kind != 0 && core_release_edge != release_edge) begin
      fail($sformatf("core reset released at edge %0d, planned at %0d", core_release_edge, release_edge));
    end

    // the frame in progress goes on after an AXI reset alone and is abandoned by a core reset; a reset
    // after the last slot may still let some of the last outputs leave
    wait_idle();
    if (kind == 0) expect_frame(frame, 1'b1, gain, columns * rows, "AXI reset in a bypassed frame");
    else if (position < 4 && frame_records[frame - 1].outputs >= columns * rows) begin
      fail($sformatf("core reset at edge %0d: the frame in progress was not abandoned", reset_edge));
    end

    // after an AXI reset the next frame is smoothed at the reset gain unless CONTROL was written;
    // after a core reset alone it keeps BYPASS
    next_bypass = (kind == 1) ? 1'b1 : access_write;
    next_gain = (kind == 1) ? gain : 16;
    if (kind != 1) begin
      write_register(ADDRESS_LINE_LENGTH, columns);
      write_register(ADDRESS_FRAME_LINES, rows);
      next_frame = frames_started + 1;
      send_frame(CONTENT_RANDOM, $urandom, columns, rows);
      wait_idle();
    end
    if (kind == 1 && frame_records[next_frame - 1].sof_edge != release_edge + 2 + (variant / 2)) begin
      fail($sformatf("frame after a core reset started at edge %0d, sent at %0d",
                     frame_records[next_frame - 1].sof_edge, release_edge + 2 + (variant / 2)));
    end
    expect_frame(next_frame, next_bypass, next_gain, columns * rows,
                 (kind == 0) ? "frame after an AXI reset" : (kind == 1) ? "frame after a core reset" :
                 "frame after both resets");
    expect_read(ADDRESS_CONTROL, next_bypass);
    stream_idle(4);
    clear_status();
  endtask

  // A start of frame while the AXI domain is in reset copies the reset values, so with BYPASS set before
  // the reset the frame is 512 pixels wide and smoothed at gain 16. Five lines give its first output row,
  // and the next start of frame cuts it.
  task automatic sof_in_axi_reset_case(int delay);
    longint low_edge;
    longint frame;
    configure(12, 6, 50);
    write_register(ADDRESS_CONTROL, 1);
    set_probes(2, 16, 50);
    play_script();
    stream_idle(4);
    low_edge = next_axi_edge(edge_count + 2);
    frame = frames_started + 1;
    fork
      begin
        wait_until_edge(low_edge - 1);
        axi_reset(2);
      end
      begin
        script_pad(low_edge + 3 + delay);
        for (int r = 0; r < 5; r++) begin
          script_line(CONTENT_RANDOM, $urandom, r, 512, r == 0);
          script_idle(4);
        end
        script_idle(4 * 516);
        play_script();
      end
    join
    if (frame_records[frame - 1].sof_edge != low_edge + 3 + delay || axi_low_edge != low_edge) begin
      fail($sformatf("start of frame at edge %0d, AXI reset first sampled low at %0d, planned %0d and %0d",
                     frame_records[frame - 1].sof_edge, axi_low_edge, low_edge + 3 + delay, low_edge));
    end
    configure(12, 6, 50);
    send_frame(CONTENT_RANDOM, $urandom, 12, 6);
    wait_idle();
    expect_frame(frame, 1'b0, 16, 512, "start of frame during an AXI reset");
    if (frame_records[frame - 1].columns != 512 || frame_records[frame - 1].rows != 512) begin
      fail($sformatf("start of frame during an AXI reset copied a %0dx%0d frame", frame_records[frame - 1].columns,
                     frame_records[frame - 1].rows));
    end
    stream_idle(4);
    expect_status(FRAME_SHORT);
    clear_status();
  endtask

  // AXI resets from 10 edges before to 10 after each start of frame at the minimum blanking, with
  // BYPASS set again after each. A frame that started before the reset keeps BYPASS for all its
  // outputs, the last ones that leave after the next start of frame included. A start of frame that
  // comes before the registers are written again copies the reset values and opens a 512x512 frame,
  // which the next start of frame cuts.
  task automatic axi_resets_between_frames();
    int     columns;
    int     rows;
    int     period;
    longint origin;
    longint first;
    longint low_edges [$];
    int     frames;
    int     kept;
    kept = 0;
    columns = 9;
    rows = 3;
    period = (rows + 4) * (columns + 4);
    frames = 12;
    configure(columns, rows, 50);
    write_register(ADDRESS_CONTROL, 1);
    set_probes(2, 16, 50);
    play_script();
    origin = script_end_edge();
    first = frames_started + 1;
    for (int i = 0; i < frames; i++) script_frame(CONTENT_RANDOM, $urandom, columns, rows);
    fork
      play_script();
      for (int i = 1; i < frames; i++) begin
        wait_until_edge(origin + i * period - 12 + 2 * i);
        axi_reset(2);
        low_edges.push_back(axi_low_edge);
        configure(columns, rows, 50);
        write_register(ADDRESS_CONTROL, 1);
      end
    join
    wait_idle();
    stream_idle(4);
    clear_status();
    for (longint frame = first; frame <= frames_started; frame++) begin
      frame_record_t record;
      record = frame_records[frame - 1];
      if (record.outputs > 0) begin
        expect_frame(frame, record.bypass, record.gain, record.outputs, "AXI resets between frames");
      end
      foreach (low_edges[i]) begin
        if (record.sof_edge < low_edges[i] && record.sof_edge > low_edges[i] - period && record.bypass) begin
          kept++;
          if (record.outputs != columns * rows || record.source_matches != record.outputs) begin
            fail($sformatf("frame %0d started at edge %0d, before an AXI reset at %0d, and gave %0d of %0d outputs unchanged",
                           frame, record.sof_edge, low_edges[i], record.source_matches, columns * rows));
          end
        end
      end
    end
    if (kept < frames / 3) fail($sformatf("only %0d bypassed frames ran across an AXI reset", kept));
    $display("%0d bypassed frames ran across an AXI reset and stayed bypassed to their last pixel", kept);
  endtask

  task automatic test_bypass_resets();
    for (int kind = 0; kind < 3; kind++) begin
      for (int position = 0; position < 5; position++) begin
        for (int variant = 0; variant < 4; variant++) bypass_reset_case(kind, position, variant);
      end
    end
    for (int delay = 0; delay < 5; delay++) sof_in_axi_reset_case(delay);
    axi_resets_between_frames();
    write_register(ADDRESS_CONTROL, 0);
    configure(16, 8, 33);
    send_frame(CONTENT_SPECKLE, seed, 16, 8);
    expect_status(0, ALL_FLAGS);
  endtask

  // CONTROL with every wstrb value, its address aliases, and the unmapped offsets around it
  task automatic test_control_strobes();
    bit [31:0] data;
    bit [31:0] data_b;
    bit [1:0]  response;
    bit [1:0]  response_b;
    bit        expected;
    longint    frame;
    set_probes(1, 30);
    configure(5, 3, 30);
    for (int old = 0; old < 2; old++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        expect_write(8'(ADDRESS_CONTROL + $urandom % 4), old ? 32'hFFFF_FFFF : 32'h0000_0000, 4'hF, OKAY);
        expect_read(ADDRESS_CONTROL, old);
        expected = strobe[0] ? !old : old;
        expect_write(8'(ADDRESS_CONTROL + $urandom % 4), old ? {$urandom, 1'b0} : {$urandom, 1'b1},
                     4'(strobe), OKAY);
        expect_read(8'(ADDRESS_CONTROL + $urandom % 4), expected);

        // 0x14 keeps answering SLVERR and leaves CONTROL alone
        expect_write(8'h14 + 8'($urandom % 4), {$urandom, !expected}, 4'(strobe), SLVERR);
        expect_read(8'h14 + 8'($urandom % 4), 0, SLVERR);
        expect_read(ADDRESS_CONTROL, expected);
        frame = frames_started + 1;
        send_frame(CONTENT_RANDOM, $urandom, 5, 3);
        wait_idle();
        expect_frame(frame, expected, 30, 15, $sformatf("CONTROL written with wstrb %b", 4'(strobe)));
      end
    end

    // no unmapped offset reaches CONTROL, and HOLD at 0x18 answers OKAY
    write_register(ADDRESS_CONTROL, 0);
    for (int address = 8'h14; address <= 8'hFC; address += 4) begin
      if (address == ADDRESS_HOLD) begin
        expect_write(8'(address + $urandom % 4), 32'hFFFF_FFFE, 4'hF, OKAY);
        expect_read(8'(address + $urandom % 4), 0, OKAY);
      end else begin
        expect_write(8'(address + $urandom % 4), 32'hFFFF_FFFF, 4'hF, SLVERR);
        expect_read(8'(address + $urandom % 4), 0, SLVERR);
      end
    end
    expect_read(ADDRESS_CONTROL, 0);

    // a read beside a write of CONTROL returns the value before it
    for (int value = 1; value >= 0; value--) begin
      fork
        axi_write(ADDRESS_CONTROL, value, 4'h1, response);
        axi_read(ADDRESS_CONTROL, data_b, response_b);
      join
      if (data_b !== !value || response !== OKAY || response_b !== OKAY) begin
        fail($sformatf("CONTROL read beside a write of %0d gave 0x%08h %b %b", value, data_b, response_b,
                       response));
      end
      expect_read(ADDRESS_CONTROL, value);
    end
    expect_status(0, ALL_FLAGS);
  endtask

  // The broken input rules with BYPASS set give the STATUS flags that they give without it
  task automatic test_bypass_errors();
    bit [6:0] smoothed_flags [$];
    longint   first;
    int       frames;
    status_seen.delete();
    status_recording = 1'b1;
    test_input_errors();
    smoothed_flags = status_seen;
    status_seen.delete();
    write_register(ADDRESS_CONTROL, 1);
    first = frames_started + 1;
    test_input_errors();
    status_recording = 1'b0;
    if (status_seen.size() != smoothed_flags.size() || status_seen.size() < 20) begin
      fail($sformatf("%0d STATUS reads with BYPASS set, %0d without", status_seen.size(), smoothed_flags.size()));
    end else begin
      foreach (status_seen[i]) begin
        if (status_seen[i] != smoothed_flags[i]) begin
          fail($sformatf("STATUS read %0d gave 0x%02h with BYPASS set and 0x%02h without", i, status_seen[i],
                         smoothed_flags[i]));
        end
      end
    end
    frames = 0;
    for (longint frame = first; frame <= frames_started; frame++) begin
      if (frame_records[frame - 1].outputs > 0) begin
        frames++;
        if (!frame_records[frame - 1].bypass ||
            frame_records[frame - 1].source_matches != frame_records[frame - 1].outputs) begin
          fail($sformatf("frame %0d with BYPASS set: %0d of %0d output pixels equal to their input pixel",
                         frame, frame_records[frame - 1].source_matches, frame_records[frame - 1].outputs));
        end
      end
    end
    $display("%0d STATUS reads the same with BYPASS set and without, %0d bypassed frames with outputs",
             status_seen.size(), frames);
  endtask
