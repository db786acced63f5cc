// Runs of the frame settings hold

  // Settings that a start of frame copies, or keeps while HOLD is 1
  typedef struct {
    int columns;
    int rows;
    int gain;
    bit bypass;
  } settings_t;

  function automatic settings_t settings_of(int columns, int rows, int gain, bit bypass);
    settings_t result;
    result.columns = columns;
    result.rows = rows;
    result.gain = gain;
    result.bypass = bypass;
    return result;
  endfunction

  function automatic string settings_text(settings_t value);
    return $sformatf("%0dx%0d gain %0d BYPASS %0d", value.columns, value.rows, value.gain, value.bypass);
  endfunction

  localparam settings_t RESET_SETTINGS = '{512, 512, 16, 1'b0};

  // Field of a register by the interface: the value that a write with every strobe set leaves in it
  function automatic int register_field(bit [7:0] address, bit [31:0] data);
    case (address[7:2])
      6'd0: return int'(data[9:0]);
      6'd1: return int'(data[10:0]);
      6'd2: return int'(data[5:0]);
      default: return int'(data[0]);
    endcase
  endfunction

  // Value of a register that a start of frame at edge `at` finds, from this run's writes with a handshake
  // before it
  function automatic int rule_register(bit [7:0] address, longint at, int reset_value);
    int value;
    value = reset_value;
    foreach (transfers[i]) begin
      if (transfers[i].handshake >= at) break;
      if (transfers[i].write && transfers[i].address[7:2] == address[7:2] && transfers[i].response == OKAY) begin
        if (transfers[i].strobe != 4'hF) fail("rule_register reads only writes with every strobe set");
        value = register_field(address, transfers[i].data);
      end
    end
    return value;
  endfunction

  function automatic settings_t rule_settings(longint at);
    return settings_of(rule_register(ADDRESS_LINE_LENGTH, at, 512), rule_register(ADDRESS_FRAME_LINES, at, 512),
                       rule_register(ADDRESS_GAIN, at, 16), rule_register(ADDRESS_CONTROL, at, 0));
  endfunction

  function automatic bit rule_hold(longint at);
    return rule_register(ADDRESS_HOLD, at, 0);
  endfunction

  // Handshake edge of the first transfer to `address` after edge `after`
  function automatic longint first_handshake(bit write, bit [7:0] address, longint after);
    foreach (transfers[i]) begin
      if (transfers[i].handshake > after && transfers[i].write == write && transfers[i].address[7:2] == address[7:2]) begin
        return transfers[i].handshake;
      end
    end
    return -1;
  endfunction

  // Frames whose outputs tell their setting apart from every other probed one, and frames whose outputs
  // also match another (a short column of clamped pixels, for example)
  int distinct_frames = 0;
  int ambiguous_frames = 0;

  // Frames to check against the settings that the interface gives them, once their outputs have left
  typedef struct {
    longint    frame;
    longint    sof;
    settings_t wanted;
    bit        kept;
    int        outputs;
    string     what;
  } frame_check_t;

  frame_check_t frame_checks [$];

  function automatic void expect_settings(longint frame, longint sof, settings_t wanted, bit kept, string what,
                                          int outputs = -1);
    frame_check_t check;
    check.frame = frame;
    check.sof = sof;
    check.wanted = wanted;
    check.kept = kept;
    check.outputs = (outputs < 0) ? wanted.columns * wanted.rows : outputs;
    check.what = what;
    frame_checks.push_back(check);
  endfunction

  // Each frame in the model's record and in the outputs as they left the block
  function automatic void check_frames();
    foreach (frame_checks[i]) begin
      frame_check_t  check;
      frame_record_t record;
      settings_t     took;
      int            probe;
      bit            matched;
      check = frame_checks[i];
      if (check.frame < 1 || check.frame > frame_records.size()) begin
        fail($sformatf("%s: frame %0d was never started", check.what, check.frame));
        continue;
      end
      record = frame_records[check.frame - 1];
      took = settings_of(record.columns, record.rows, record.gain, record.bypass);
      if (record.sof_edge != check.sof) begin
        fail($sformatf("%s: frame %0d started at edge %0d, sent at %0d", check.what, check.frame, record.sof_edge,
                       check.sof));
      end
      if (took != check.wanted || record.kept != check.kept) begin
        fail($sformatf("%s: frame %0d %s %s, expected %s %s", check.what, check.frame,
                       record.kept ? "kept" : "copied", settings_text(took), check.kept ? "kept" : "copied",
                       settings_text(check.wanted)));
      end
      probe = probe_of_gain(check.wanted.gain);
      if (check.wanted.bypass) matched = record.source_matches == record.outputs;
      else matched = probe >= 0 && record.probed > 0 && record.probe_matches[probe] == record.probed;
      if (record.outputs != check.outputs || !matched) begin
        fail($sformatf("%s: frame %0d gave %0d output pixels, %s, expected %0d %s", check.what, check.frame,
                       record.outputs, class_name(frame_class(check.frame)), check.outputs,
                       check.wanted.bypass ? "passed through" :
                       $sformatf("smoothed at gain %0d", check.wanted.gain)));
      end else if (frame_class(check.frame) == CLASS_AMBIGUOUS) begin
        ambiguous_frames++;
      end else begin
        distinct_frames++;
      end
    end
    frame_checks.delete();
  endfunction

  // Most frames must show their setting by their outputs alone
  task automatic report_distinct_frames(string name);
    hold_check();
    run_hold_steps();
    $display("%s: %0d frames showed their setting by their outputs alone, %0d also matched another",
             name, distinct_frames, ambiguous_frames);
    if (distinct_frames < 3 * ambiguous_frames || distinct_frames == 0) begin
      fail($sformatf("%s: only %0d of %0d frames showed their setting by their outputs alone", name, distinct_frames,
                     distinct_frames + ambiguous_frames));
    end
  endtask

  // A case is a list of steps: register writes and reads with their responses, and frames of a given size
  // that must take given settings. One process runs the lists, which keeps the bench small to build.
  localparam int STEP_WRITE = 0;
  localparam int STEP_READ = 1;
  localparam int STEP_FRAME = 2;
  localparam int STEP_CHECK = 3;
  localparam int STEP_CONFIGURE = 4;

  typedef struct {
    int        kind;
    bit [7:0]  address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit [1:0]  response;
    longint    at;
    settings_t size;
    settings_t wanted;
    bit        kept;
    string     what;
  } hold_step_t;

  hold_step_t hold_steps [$];

  // A write or read with its handshake at edge `at`, or as soon as the master is free where `at` is -1
  function automatic void hold_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                     bit [1:0] response = OKAY, longint at = -1);
    hold_step_t step;
    step = '{default: 0};
    step.kind = STEP_WRITE;
    step.at = at;
    step.address = address;
    step.data = data;
    step.strobe = strobe;
    step.response = response;
    hold_steps.push_back(step);
  endfunction

  function automatic void hold_read(bit [7:0] address, bit [31:0] data, bit [1:0] response = OKAY,
                                    longint at = -1);
    hold_step_t step;
    step = '{default: 0};
    step.kind = STEP_READ;
    step.at = at;
    step.address = address;
    step.data = data;
    step.response = response;
    hold_steps.push_back(step);
  endfunction

  // LINE_LENGTH, FRAME_LINES, GAIN and CONTROL written, in that order
  function automatic void hold_configure(settings_t value);
    hold_step_t step;
    step = '{default: 0};
    step.kind = STEP_CONFIGURE;
    step.size = value;
    hold_steps.push_back(step);
  endfunction

  // A whole frame of `size` at the next free edge, which must take `wanted`, kept or copied
  function automatic void hold_frame(settings_t size, settings_t wanted, bit kept, string what);
    hold_step_t step;
    step = '{default: 0};
    step.kind = STEP_FRAME;
    step.size = size;
    step.wanted = wanted;
    step.kept = kept;
    step.what = what;
    hold_steps.push_back(step);
  endfunction

  // One process runs every list, and a case waits for it
  int hold_runs = 0;
  int hold_runs_done = 0;

  initial begin : hold_step_server
    longint    frame;
    longint    sof;
    bit [31:0] data;
    bit [1:0]  response;
    forever begin
      wait (hold_runs != hold_runs_done);
      foreach (hold_steps[i]) begin
        case (hold_steps[i].kind)
          STEP_WRITE, STEP_READ: begin
            if (hold_steps[i].kind == STEP_WRITE) begin
              data = hold_steps[i].data;
              if (hold_steps[i].at >= 0) wait_until_edge(hold_steps[i].at - 2);
              axi_write(hold_steps[i].address, hold_steps[i].data, hold_steps[i].strobe, response);
            end else begin
              if (hold_steps[i].at >= 0) wait_until_edge(hold_steps[i].at - 2);
              axi_read(hold_steps[i].address, data, response);
            end
            if (data !== hold_steps[i].data || response !== hold_steps[i].response) begin
              fail($sformatf("%s of 0x%02h gave 0x%08h %b, expected 0x%08h %b",
                             hold_steps[i].kind == STEP_WRITE ? "write" : "read", hold_steps[i].address, data,
                             response, hold_steps[i].data, hold_steps[i].response));
            end
            if (hold_steps[i].at >= 0 &&
                last_handshake(hold_steps[i].kind == STEP_WRITE, hold_steps[i].address) != hold_steps[i].at) begin
              fail($sformatf("%s of 0x%02h with its handshake at edge %0d, planned at %0d",
                             hold_steps[i].kind == STEP_WRITE ? "write" : "read", hold_steps[i].address,
                             last_handshake(hold_steps[i].kind == STEP_WRITE, hold_steps[i].address),
                             hold_steps[i].at));
            end
          end
          STEP_CHECK: check_frames();
          STEP_CONFIGURE: begin
            configure(hold_steps[i].size.columns, hold_steps[i].size.rows, hold_steps[i].size.gain);
            write_register(ADDRESS_CONTROL, hold_steps[i].size.bypass);
          end
          default: begin
            play_script();
            frame = frames_started + 1;
            sof = script_end_edge();
            script_frame(CONTENT_RANDOM, $urandom, hold_steps[i].size.columns, hold_steps[i].size.rows);
            wait_idle();
            expect_settings(frame, sof, hold_steps[i].wanted, hold_steps[i].kept, hold_steps[i].what);
          end
        endcase
      end
      hold_steps.delete();
      hold_runs_done++;
    end
  end

  // Checks of the frames so far, before the probes change
  function automatic void hold_check();
    hold_step_t step;
    step = '{default: 0};
    step.kind = STEP_CHECK;
    hold_steps.push_back(step);
  endfunction

  task automatic run_hold_steps();
    hold_runs++;
    wait (hold_runs_done == hold_runs);
  endtask

  // The HOLD sequence: HOLD = 1 with its handshake at T1, one register write at T2 = T1 + 6 and HOLD = 0
  // at T3 = T2 + 6, each write at the handshake next to the one before. A write before T1 changes a second
  // register, so that the registers differ from the copies of the frame before from T1 on. The start of
  // frame under test comes `offset` edges after write `write` (0 for T1, 1 for T2, 2 for T3).
  // Register `target` is written at T2 (0 LINE_LENGTH, 1 FRAME_LINES, 2 GAIN, 3 CONTROL).
  task automatic hold_sequence_case(int write, int offset, int target, bit variant);
    settings_t previous;
    settings_t planned_first;
    settings_t planned_second;
    settings_t rule_before;
    settings_t rule_first;
    settings_t rule_second;
    bit [7:0]  early_address;
    int        early_value;
    bit [7:0]  target_address;
    int        target_value;
    longint    frame;
    longint    sof_before;
    longint    sof_first;
    longint    sof_second;
    longint    handshakes [4];
    bit [7:0]  addresses [4];
    int        values [4];
    bit        hold_first;
    string     phase;
    string     key;

    previous = settings_of(6, 3, 40, 1'b0);
    early_address = ADDRESS_GAIN;
    early_value = 9;
    target_value = 57;
    case (target)
      0: begin
        target_address = ADDRESS_LINE_LENGTH;
        previous.columns = variant ? 1 : 6;
        target_value = variant ? 6 : 1;
      end
      1: begin
        target_address = ADDRESS_FRAME_LINES;
        target_value = variant ? 1 : 5;
      end
      2: target_address = ADDRESS_GAIN;
      default: begin
        // GAIN is not seen in a bypassed frame, so the early write changes FRAME_LINES
        target_address = ADDRESS_CONTROL;
        previous.bypass = variant;
        target_value = !variant;
        early_address = ADDRESS_FRAME_LINES;
        early_value = 4;
      end
    endcase
    hold_configure(previous);
    run_hold_steps();
    stream_idle(4);
    frame = frames_started + 1;

    // edges: T1 on an axi_clk edge, the start of frame under test no earlier than the frame before allows,
    // and the early write after the start of frame of the frame before
    sof_before = script_end_edge() + 4;
    handshakes[1] = sof_before + (previous.rows + 4) * (previous.columns + 4) - 6 * write - offset;
    if (handshakes[1] % 2 == 0) handshakes[1]++;
    while (handshakes[1] - 6 <= sof_before + 2) handshakes[1] += 2;
    handshakes[0] = handshakes[1] - 6;
    handshakes[2] = handshakes[1] + 6;
    handshakes[3] = handshakes[1] + 12;
    addresses = '{early_address, ADDRESS_HOLD, target_address, ADDRESS_HOLD};
    values = '{early_value, 1, target_value, 0};
    sof_first = handshakes[1] + 6 * write + offset;

    // the plan by the interface's table, from which the frames are sized
    hold_first = sof_first > handshakes[1] && sof_first <= handshakes[3];
    planned_second = previous;
    if (early_address == ADDRESS_GAIN) planned_second.gain = early_value;
    else planned_second.rows = early_value;
    planned_first = planned_second;
    case (target)
      0: planned_second.columns = target_value;
      1: planned_second.rows = target_value;
      2: planned_second.gain = target_value;
      default: planned_second.bypass = target_value;
    endcase
    if (sof_first > handshakes[2]) planned_first = planned_second;
    if (hold_first) planned_first = previous;
    sof_second = sof_first + (planned_first.rows + 4) * (planned_first.columns + 4);

    script_pad(sof_before);
    script_frame(CONTENT_RANDOM, $urandom, previous.columns, previous.rows);
    script_pad(sof_first);
    script_frame(CONTENT_RANDOM, $urandom, planned_first.columns, planned_first.rows);
    script_frame(CONTENT_RANDOM, $urandom, planned_second.columns, planned_second.rows);
    for (int i = 0; i < 4; i++) hold_write(addresses[i], values[i], 4'hF, OKAY, handshakes[i]);
    fork
      play_script();
      run_hold_steps();
    join
    wait_idle();

    // each frame by the rule, from the handshakes of the log
    rule_before = rule_settings(sof_before);
    rule_first = rule_hold(sof_first) ? rule_before : rule_settings(sof_first);
    rule_second = rule_hold(sof_second) ? rule_first : rule_settings(sof_second);
    if (rule_before != previous || rule_first != planned_first || rule_second != planned_second) begin
      fail($sformatf("HOLD sequence: the log gives %s, %s and %s, the plan %s, %s and %s",
                     settings_text(rule_before), settings_text(rule_first), settings_text(rule_second),
                     settings_text(previous), settings_text(planned_first), settings_text(planned_second)));
    end
    expect_settings(frame, sof_before, rule_before, 1'b0, "frame before the HOLD sequence");
    expect_settings(frame + 1, sof_first, rule_first, rule_hold(sof_first),
                    $sformatf("start of frame at T%0d %s %0d", write + 1, offset < 0 ? "-" : "+",
                              offset < 0 ? -offset : offset));
    expect_settings(frame + 2, sof_second, rule_second, 1'b0, "frame after the HOLD sequence");
    hold_read(ADDRESS_STATUS, 0);
    if (offset == 0) begin
      hold_read(target_address, target_value);
      hold_read(ADDRESS_HOLD, 0);
    end
    hold_check();
    run_hold_steps();

    phase = (sof_first % 2 == 1) ? "on" : "between";
    key = $sformatf("s = T%0d %s %0d, %s axi_clk edges: ", write + 1, offset < 0 ? "-" : "+",
                    offset < 0 ? -offset : offset, phase);
    if (hold_first) key = {key, "kept the copies of the frame before"};
    else if (sof_first > handshakes[2]) key = {key, "took the registers, every written value"};
    else key = {key, "took the registers, the early write only"};
    count_result(key);
  endtask

  task automatic test_hold_timing();
    int cases;
    distinct_frames = 0;
    ambiguous_frames = 0;
    set_probes(4, 40, 9, 57, 16);
    cases = 0;
    for (int write = 0; write < 3; write++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        for (int target = 0; target < 4; target++) begin
          hold_sequence_case(write, offset, target, (write + offset + target) % 2);
          cases++;
        end
      end
    end
    print_timing_results("HOLD = 1 at T1, a register write at T2 = T1 + 6, HOLD = 0 at T3 = T2 + 6, start of frame at s:");
    $display("%0d HOLD sequences, %0d frames kept their copies under HOLD", cases, frames_kept);
    report_distinct_frames("hold_timing");
    if (frames_kept < 6 * 4) fail($sformatf("only %0d frames kept their copies", frames_kept));
  endtask

  // While HOLD is 1 every start of frame keeps all four copies of the frame before, with LINE_LENGTH
  // changed between 1 and 7 in either direction, FRAME_LINES, GAIN and BYPASS too, and a register write
  // at a start of frame's edge. The first pixel's tlast is checked against the kept line length.
  task automatic hold_settings_case(int old_columns, int new_columns, bit old_bypass);
    settings_t old_settings;
    settings_t new_settings;
    settings_t other_settings;
    longint    frame;
    longint    sof;
    longint    frames [$];
    longint    sofs [$];
    longint    start;
    longint    second;
    old_settings = settings_of(old_columns, 3, 44, old_bypass);
    new_settings = settings_of(new_columns, 5, 12, !old_bypass);
    other_settings = settings_of(3, 2, 27, old_bypass);
    set_probes(3, 44, 12, 27);

    // a frame copies the old settings; HOLD is set and every register written, and they read back the new
    // values
    hold_write(ADDRESS_HOLD, 0);
    hold_configure(old_settings);
    hold_frame(old_settings, old_settings, 1'b0, "frame before HOLD");
    hold_write(ADDRESS_HOLD, 1);
    hold_read(ADDRESS_HOLD, 1);
    hold_configure(new_settings);
    hold_read(ADDRESS_LINE_LENGTH, new_settings.columns);
    hold_read(ADDRESS_FRAME_LINES, new_settings.rows);
    hold_read(ADDRESS_GAIN, new_settings.gain);
    hold_read(ADDRESS_CONTROL, new_settings.bypass);
    run_hold_steps();

    // two frames at the minimum blanking, with LINE_LENGTH written at the second one's start of frame
    play_script();
    stream_idle(4);
    if (script_end_edge() % 2 == ((old_settings.rows + 4) * (old_settings.columns + 4)) % 2) script_idle(1);
    start = script_end_edge();
    second = start + (old_settings.rows + 4) * (old_settings.columns + 4);
    for (int i = 0; i < 2; i++) begin
      frames.push_back(frames_started + 1 + i);
      sofs.push_back(start + i * (second - start));
      script_frame(CONTENT_RANDOM, $urandom, old_settings.columns, old_settings.rows);
    end
    hold_write(ADDRESS_LINE_LENGTH, other_settings.columns, 4'hF, OKAY, second);
    fork
      play_script();
      run_hold_steps();
    join
    wait_idle();
    foreach (frames[i]) expect_settings(frames[i], sofs[i], old_settings, 1'b1, "frame under HOLD");
    hold_read(ADDRESS_STATUS, 0);
    hold_write(ADDRESS_LINE_LENGTH, new_settings.columns);
    run_hold_steps();

    // tlast of the first pixel flipped, with LINE_LENGTH back at its new value: TLAST_ERR by the kept line
    // length, and the frame is still kept whole
    play_script();
    frame = frames_started + 1;
    sof = script_end_edge();
    for (int c = 0; c < old_settings.columns; c++) begin
      script_pixel(8'($urandom), c == 0, (c == 0) ^ (c == old_settings.columns - 1));
    end
    script_idle(4);
    for (int r = 1; r < old_settings.rows; r++) begin
      script_line(CONTENT_RANDOM, $urandom, r, old_settings.columns, 1'b0);
      script_idle(4);
    end
    script_idle(4 * (old_settings.columns + 4));
    wait_idle();
    stream_idle(6);
    expect_settings(frame, sof, old_settings, 1'b1, "frame under HOLD with tlast flipped on its first pixel");
    hold_read(ADDRESS_STATUS, TLAST_ERR);
    hold_write(ADDRESS_STATUS, ALL_FLAGS);
    hold_read(ADDRESS_STATUS, 0);

    // a second round of writes while HOLD stays 1, then HOLD released: the next frame takes every register
    hold_configure(other_settings);
    hold_frame(old_settings, old_settings, 1'b1, "frame under HOLD after a second round of writes");
    hold_configure(new_settings);
    hold_write(ADDRESS_HOLD, 0);
    hold_frame(new_settings, new_settings, 1'b0, "first frame after HOLD = 0");
    hold_read(ADDRESS_STATUS, 0);
    hold_check();
    run_hold_steps();
  endtask

  task automatic test_hold_settings();
    distinct_frames = 0;
    ambiguous_frames = 0;
    for (int i = 0; i < 4; i++) hold_settings_case(i % 2 ? 7 : 1, i % 2 ? 1 : 7, i / 2);
    $display("%0d frames kept their copies under HOLD", frames_kept);
    report_distinct_frames("hold_settings");
  endtask

  // A core reset of minimum length with HOLD at 1, in a kept frame (even variants) or while idle. HOLD is
  // read or written at the first axi_clk edge after the core's first working edge, m + 2 (variants 0 to 3),
  // or while the core is in reset (4 and 5). The first start of frame after the reset, at m + 2 or m + 3,
  // copies the registers.
  task automatic hold_core_reset_case(int variant);
    settings_t first;
    settings_t written;
    settings_t later;
    longint    frame;
    longint    sof;
    longint    reset_edge;
    longint    release_edge;
    longint    target;
    int        shift;
    bit        access_write;
    first = settings_of(5, 3, 36, 1'b0);
    written = settings_of(7, 2, 14, variant % 2);
    later = settings_of(4, 3, 52, 1'b0);
    access_write = variant == 2 || variant == 3 || variant == 5;
    shift = (variant / 2) % 2;
    set_probes(3, 36, 14, 52);

    hold_write(ADDRESS_HOLD, 0);
    hold_configure(first);
    hold_frame(first, first, 1'b0, "frame before HOLD");
    hold_write(ADDRESS_HOLD, 1);
    hold_configure(written);
    run_hold_steps();
    stream_idle(4);

    // the reset: its port sampled low at reset_edge and reset_edge + 1, and high again at m = release_edge
    reset_edge = script_end_edge() + 6;
    if (variant % 2 == 0) begin
      reset_edge = script_end_edge() + 2 * (first.columns + 4) + 3;
      script_frame(CONTENT_RANDOM, $urandom, first.columns, first.rows);
    end
    release_edge = reset_edge + 2;
    script_cut(release_edge + 2);
    target = (variant >= 4) ? next_axi_edge(reset_edge + 2) : next_axi_edge(release_edge + 3);
    fork
      play_script();
      begin
        wait_until_edge(reset_edge);
        core_rst_n = 1'b0;
        wait_until_edge(release_edge);
        core_rst_n = 1'b1;
      end
      begin
        if (access_write) hold_write(ADDRESS_HOLD, 1, 4'hF, OKAY, target);
        else hold_read(ADDRESS_HOLD, 1, OKAY, target);
        run_hold_steps();
      end
      begin
        wait_until_edge(release_edge + 2 + shift);
        script_pad(release_edge + 2 + shift);
        frame = frames_started + 1;
        sof = script_end_edge();
        script_frame(CONTENT_RANDOM, $urandom, written.columns, written.rows);
        play_script();
      end
    join
    if (core_release_edge != release_edge) begin
      fail($sformatf("core reset released at edge %0d, planned at %0d", core_release_edge, release_edge));
    end
    wait_idle();
    expect_settings(frame, sof, written, 1'b0, "first frame after a core reset with HOLD at 1");

    // HOLD still 1: the next frame keeps the copies of the first one, then HOLD = 0 lets the registers in
    hold_configure(later);
    hold_frame(written, written, 1'b1, "second frame after a core reset with HOLD at 1");
    hold_write(ADDRESS_HOLD, 0);
    hold_frame(later, later, 1'b0, "frame after HOLD = 0");
    hold_read(ADDRESS_STATUS, 0);
    hold_check();
    run_hold_steps();
  endtask

  // An AXI reset of minimum length with HOLD at 1, its port first sampled low at axi_clk edge n and falling
  // in either half of the axi_clk cycle before, and a start of frame at n + offset. One at n + 2 or earlier
  // keeps the copies whole; one at n + 3 or later copies the reset values. The first access after the
  // reset, at m + 3, writes HOLD = 1 again after a kept frame, or reads HOLD.
  task automatic hold_axi_reset_case(int offset, bit early_phase);
    settings_t kept_settings;
    settings_t written;
    longint    frame;
    longint    sof;
    longint    low_edge;
    bit        keep;
    bit        access_write;
    kept_settings = settings_of(12, 6, 50, 1'b1);
    written = settings_of(9, 4, 20, 1'b0);
    set_probes(3, 16, 50, 20);

    hold_write(ADDRESS_HOLD, 0);
    hold_configure(kept_settings);
    hold_frame(kept_settings, kept_settings, 1'b0, "frame before HOLD");
    hold_write(ADDRESS_HOLD, 1);
    hold_configure(written);
    run_hold_steps();
    stream_idle(4);
    low_edge = next_axi_edge(edge_count + 8);
    sof = low_edge + offset;
    keep = offset <= 2;
    access_write = keep;
    frame = frames_started + 1;
    fork
      begin
        wait_until_edge(low_edge - early_phase);
        axi_reset(2);
        if (access_write) hold_write(ADDRESS_HOLD, 1);
        else hold_read(ADDRESS_HOLD, 0);
        run_hold_steps();
        if (last_handshake(access_write, ADDRESS_HOLD) != axi_release_edge + 6) begin
          fail($sformatf("first HOLD %s after an AXI reset: handshake at edge %0d, m = %0d",
                         access_write ? "write" : "read", last_handshake(access_write, ADDRESS_HOLD),
                         axi_release_edge));
        end
      end
      begin
        script_pad(sof);
        if (keep) begin
          script_frame(CONTENT_RANDOM, $urandom, kept_settings.columns, kept_settings.rows);
        end else begin
          // five 512-pixel lines give the first output row of the reset-sized frame
          for (int r = 0; r < 5; r++) begin
            script_line(CONTENT_RANDOM, $urandom, r, 512, r == 0);
            script_idle(4);
          end
          script_idle(4 * 516);
        end
        play_script();
      end
    join
    if (axi_low_edge != low_edge) begin
      fail($sformatf("AXI reset port first sampled low at edge %0d, planned at %0d", axi_low_edge, low_edge));
    end

    // after a kept frame HOLD was set again, so the next frame keeps the same copies; after a reset-sized
    // frame the registers are written and the next start of frame cuts it
    if (keep) begin
      expect_settings(frame, sof, kept_settings, 1'b1, $sformatf("start of frame at n + %0d", offset));
      hold_frame(kept_settings, kept_settings, 1'b1, "frame after an AXI reset, HOLD written 1 again");
      hold_read(ADDRESS_LINE_LENGTH, 512);
      hold_write(ADDRESS_HOLD, 0);
    end else begin
      expect_settings(frame, sof, RESET_SETTINGS, 1'b0, $sformatf("start of frame at n + %0d", offset), 512);
      hold_configure(written);
      hold_frame(written, written, 1'b0, "frame after an AXI reset");
      hold_read(ADDRESS_STATUS, FRAME_SHORT);
      hold_write(ADDRESS_STATUS, FRAME_SHORT);
    end
    hold_read(ADDRESS_STATUS, 0);
    hold_check();
    run_hold_steps();
  endtask

  // Both resets at once with HOLD at 1: HOLD reads 0 at the first access, and after HOLD = 1 is written
  // again the first start of frame still copies the registers
  task automatic hold_both_resets_case();
    settings_t first;
    settings_t written;
    settings_t later;
    longint    frame;
    longint    sof;
    first = settings_of(5, 2, 30, 1'b1);
    written = settings_of(6, 3, 11, 1'b0);
    later = settings_of(2, 4, 47, 1'b1);
    set_probes(3, 30, 11, 47);
    hold_write(ADDRESS_HOLD, 0);
    hold_configure(first);
    hold_frame(first, first, 1'b0, "frame before HOLD");
    hold_write(ADDRESS_HOLD, 1);
    run_hold_steps();
    stream_idle(4);
    fork
      core_reset(2);
      axi_reset(2);
    join
    hold_read(ADDRESS_HOLD, 0);
    hold_write(ADDRESS_HOLD, 1);
    hold_configure(written);
    hold_frame(written, written, 1'b0, "first frame after both resets, HOLD written 1");
    hold_configure(later);
    hold_frame(written, written, 1'b1, "second frame after both resets, HOLD at 1");
    hold_write(ADDRESS_HOLD, 0);
    hold_frame(later, later, 1'b0, "frame after HOLD = 0");
    hold_read(ADDRESS_STATUS, 0);
    hold_check();
    run_hold_steps();
    if (first_handshake(1'b0, ADDRESS_HOLD, axi_release_edge) != axi_release_edge + 6) begin
      fail($sformatf("first HOLD read after both resets: handshake at edge %0d, m = %0d",
                     first_handshake(1'b0, ADDRESS_HOLD, axi_release_edge), axi_release_edge));
    end
  endtask

  task automatic test_hold_resets();
    distinct_frames = 0;
    ambiguous_frames = 0;
    for (int variant = 0; variant < 6; variant++) hold_core_reset_case(variant);
    for (int offset = -2; offset <= 5; offset++) begin
      for (int phase = 0; phase < 2; phase++) hold_axi_reset_case(offset, phase);
    end
    hold_both_resets_case();
    $display("%0d frames kept their copies under HOLD", frames_kept);
    report_distinct_frames("hold_resets");
  endtask

  // HOLD with every wstrb value and its address aliases, 0x14 beside it, CONTROL written with every bit
  // set, and a read beside a HOLD write
  task automatic test_hold_registers();
    settings_t first;
    settings_t second;
    settings_t third;
    longint    frame;
    longint    sof;
    bit        expected;
    bit [31:0] data;
    bit [1:0]  response;
    bit [1:0]  response_b;
    distinct_frames = 0;
    ambiguous_frames = 0;
    set_probes(4, 40, 25, 9, 33);
    hold_read(ADDRESS_HOLD, 0);

    // wstrb[0] decides; the frame after a GAIN write shows whether HOLD kept the gain before it
    hold_configure(settings_of(5, 3, 40, 1'b0));
    for (int old = 0; old < 2; old++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        hold_write(ADDRESS_HOLD, 0);
        hold_write(ADDRESS_GAIN, 40);
        hold_frame(settings_of(5, 3, 40, 1'b0), settings_of(5, 3, 40, 1'b0), 1'b0, "frame before a HOLD write");
        hold_write(8'(ADDRESS_HOLD + $urandom % 4), old ? 32'hFFFF_FFFF : 32'h0000_0000);
        hold_read(8'(ADDRESS_HOLD + $urandom % 4), old);
        expected = strobe[0] ? !old : old;
        hold_write(8'(ADDRESS_HOLD + $urandom % 4), old ? {$urandom, 1'b0} : {$urandom, 1'b1}, 4'(strobe));
        hold_read(8'(ADDRESS_HOLD + $urandom % 4), expected);

        // 0x14 answers SLVERR and changes neither HOLD nor CONTROL
        hold_write(8'h14 + 8'($urandom % 4), 32'hFFFF_FFFF, 4'(strobe), SLVERR);
        hold_read(8'h14 + 8'($urandom % 4), 0, SLVERR);
        hold_read(ADDRESS_HOLD, expected);
        hold_read(ADDRESS_CONTROL, 0);
        hold_write(ADDRESS_GAIN, 25);
        hold_frame(settings_of(5, 3, 40, 1'b0), settings_of(5, 3, expected ? 40 : 25, 1'b0), expected,
                   $sformatf("HOLD written with wstrb %b", 4'(strobe)));
        run_hold_steps();
      end
    end
    hold_write(ADDRESS_HOLD, 0);

    // no other offset reaches HOLD
    for (int address = 8'h1C; address <= 8'hFC; address += 4) begin
      hold_write(8'(address + $urandom % 4), 32'hFFFF_FFFF, 4'hF, SLVERR);
      hold_read(8'(address + $urandom % 4), 0, SLVERR);
      run_hold_steps();
    end
    hold_read(ADDRESS_HOLD, 0);

    // CONTROL = 0xFFFFFFFF, as release 1.3's software may write it, sets BYPASS alone, in mid-frame, and
    // the next frame takes every new value; CONTROL = 0xFFFFFFFE then clears BYPASS
    first = settings_of(6, 3, 40, 1'b0);
    second = settings_of(4, 5, 9, 1'b1);
    third = settings_of(5, 2, 33, 1'b0);
    hold_configure(first);
    run_hold_steps();
    frame = frames_started + 1;
    sof = script_end_edge();
    fork
      send_frame(CONTENT_RANDOM, $urandom, first.columns, first.rows);
      begin
        wait_cycles(20);
        hold_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
        hold_write(ADDRESS_LINE_LENGTH, second.columns);
        hold_write(ADDRESS_FRAME_LINES, second.rows);
        hold_write(ADDRESS_GAIN, second.gain);
        run_hold_steps();
      end
    join
    wait_idle();
    expect_settings(frame, sof, first, 1'b0, "frame with CONTROL written 0xFFFFFFFF in its middle");
    hold_read(ADDRESS_HOLD, 0);
    hold_read(ADDRESS_CONTROL, 1);
    hold_frame(second, second, 1'b0, "frame after CONTROL = 0xFFFFFFFF");
    hold_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    hold_write(ADDRESS_LINE_LENGTH, third.columns);
    hold_write(ADDRESS_FRAME_LINES, third.rows);
    hold_write(ADDRESS_GAIN, third.gain);
    hold_read(ADDRESS_HOLD, 0);
    hold_read(ADDRESS_CONTROL, 0);
    hold_frame(third, third, 1'b0, "frame after CONTROL = 0xFFFFFFFE");
    run_hold_steps();

    // a read beside a write of HOLD returns the value before it
    for (int value = 1; value >= 0; value--) begin
      fork
        axi_write(ADDRESS_HOLD, value, 4'h1, response);
        axi_read(ADDRESS_HOLD, data, response_b);
      join
      if (data !== !value || response !== OKAY || response_b !== OKAY) begin
        fail($sformatf("HOLD read beside a write of %0d gave 0x%08h %b %b", value, data, response_b, response));
      end
    end
    hold_read(ADDRESS_HOLD, 0);
    hold_read(ADDRESS_STATUS, 0);
    run_hold_steps();
    report_distinct_frames("hold_registers");
  endtask
