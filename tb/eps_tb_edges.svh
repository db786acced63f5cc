// Reset edges in function mode, in mid-traffic

  localparam int RESET_CORE = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_BOTH = 2;

  // Transfer kinds of the tally
  localparam int KIND_OUTPUT = 0;
  localparam int KIND_SOF = 1;
  localparam int KIND_PIXEL = 2;
  localparam int KIND_WRITE = 3;
  localparam int KIND_READ = 4;
  localparam int KIND_STATUS_READ = 5;
  localparam int KIND_CLEAR = 6;
  localparam int KIND_STATUS_WRITE = 7;
  localparam int KINDS = 8;

  // Case variants
  localparam int CASE_SOF = 0;
  localparam int CASE_PIXEL = 1;
  localparam int CASE_WRITE = 2;
  localparam int CASE_READ = 3;
  localparam int CASE_STATUS_READ = 4;
  localparam int CASE_CLEAR = 5;
  localparam int CASE_RESPONSES = 6;

  // Positions of the reset in the frame before it
  localparam int AT_LINE = 0;
  localparam int AT_FLUSH = 1;
  localparam int AT_TAIL = 2;
  localparam int AT_IDLE = 3;

  localparam int EDGE_COLUMNS = 8;
  localparam int EDGE_PERIOD = 12;

  // Tally by length, phase, transfer kind and edge (n-1, n, n+1, n+2, m, m+1, m+2, m+3)
  int edge_runs [2][2][KINDS][8];
  int edge_counted [2][2][KINDS][8];
  int edge_failed [2][2][KINDS][8];
  int edge_failed_names [string];
  int tally_length;
  int tally_phase;

  function automatic string edge_name(int index);
    case (index)
      0: return "n-1";
      1: return "n";
      2: return "n+1";
      3: return "n+2";
      4: return "m";
      5: return "m+1";
      6: return "m+2";
      default: return "m+3";
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_OUTPUT: return "output";
      KIND_SOF: return "sof pixel";
      KIND_PIXEL: return "pixel tuser=0";
      KIND_WRITE: return "write";
      KIND_READ: return "read";
      KIND_STATUS_READ: return "status read";
      KIND_CLEAR: return "status clear";
      default: return "status write";
    endcase
  endfunction

  function automatic void edge_tally_clear();
    foreach (edge_runs[l, p, k, e]) begin
      edge_runs[l][p][k][e] = 0;
      edge_counted[l][p][k][e] = 0;
      edge_failed[l][p][k][e] = 0;
    end
    edge_failed_names.delete();
  endfunction

  // One named check: `name` gives the edge and the outcome that the interface states
  function automatic void edge_check(int kind, int index, bit counted, bit passed, string name, string seen);
    edge_runs[tally_length][tally_phase][kind][index]++;
    if (counted) edge_counted[tally_length][tally_phase][kind][index]++;
    if (!passed) begin
      edge_failed[tally_length][tally_phase][kind][index]++;
      if (edge_failed_names.exists(name)) edge_failed_names[name]++;
      else edge_failed_names[name] = 1;
      fail($sformatf("%s (%s)", name, seen));
    end
  endfunction

  task automatic print_edge_tally(string title, string length_text [2], string phase_text [2], string unit);
    int runs;
    int counted;
    int failed;
    string line;
    runs = 0;
    counted = 0;
    failed = 0;
    $display("%s tally, counted/run per edge of the %s", title, unit);
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < KINDS; k++) begin
          int row_runs;
          row_runs = 0;
          for (int e = 0; e < 8; e++) row_runs += edge_runs[l][p][k][e];
          if (row_runs == 0) continue;
          line = $sformatf("  %s %s %s", length_text[l], phase_text[p], kind_name(k));
          while (line.len() < 48) line = {line, " "};
          for (int e = 0; e < 8; e++) begin
            line = {line, $sformatf(" %s %0d/%0d", edge_name(e), edge_counted[l][p][k][e], edge_runs[l][p][k][e])};
            runs += edge_runs[l][p][k][e];
            counted += edge_counted[l][p][k][e];
            failed += edge_failed[l][p][k][e];
          end
          $display("%s", line);
        end
      end
    end
    foreach (edge_failed_names[name]) $display("  edge check missed %0d times: %s", edge_failed_names[name], name);
    $display("%s: %0d edge checks, %0d counted, %0d missed", title, runs, counted, failed);
  endtask

  // Port history by sample edge: the values that a receiver samples at that rising edge
  localparam int HISTORY = 512;
  longint history_edge [HISTORY];
  bit     history_tvalid [HISTORY];
  bit     history_tuser [HISTORY];
  bit     history_bvalid [HISTORY];
  bit     history_rvalid [HISTORY];

  always @(negedge core_clk) begin : edge_monitor
    int slot;
    slot = int'((edge_count + 1) % HISTORY);
    history_edge[slot] = edge_count + 1;
    history_tvalid[slot] = (m_axis_tvalid === 1'b1);
    history_tuser[slot] = (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1);
    history_bvalid[slot] = (s_axi_bvalid === 1'b1);
    history_rvalid[slot] = (s_axi_rvalid === 1'b1);
  end

  // -1 where the sample has left the history
  function automatic int sampled(longint at, int which);
    int slot;
    slot = int'(at % HISTORY);
    if (history_edge[slot] != at) return -1;
    case (which)
      0: return int'(history_tvalid[slot]);
      1: return int'(history_tuser[slot]);
      2: return int'(history_bvalid[slot]);
      default: return int'(history_rvalid[slot]);
    endcase
  endfunction

  // First sample edge at which the frame whose tuser is at `start` shows tuser, 8 columns wide at full
  // rate; the virtual rows keep the line period, so the frame's height does not matter
  function automatic longint first_output_sample(longint start);
    return start + 4 * EDGE_PERIOD + 4 + LATENCY;
  endfunction

  task automatic on_edge(longint target, string what);
    wait_until_edge(target);
    if (edge_count + 1 != target) fail($sformatf("edge case %s at edge %0d, planned for %0d", what, edge_count + 1, target));
  endtask

  // Beat sampled at `at`, in place of the scripted one or after idle beats
  function automatic void script_put(longint at, beat_t beat);
    int index;
    if (at >= script_end_edge()) begin
      script_pad(at);
      script.push_back(beat);
    end else begin
      index = int'(at - edge_count - 1);
      script[index] = beat;
    end
  endfunction

  function automatic beat_t script_get(longint at);
    beat_t idle;
    int    index;
    idle = '{1'b0, 8'h00, 1'b0, 1'b0};
    if (at >= script_end_edge() || at <= edge_count) return idle;
    index = int'(at - edge_count - 1);
    return script[index];
  endfunction

  // Register transfers of the edge cases, driven here for exact edges. Valid is first sampled at
  // target - 2 and held until the handshake; with `take` the response is accepted at once.
  task automatic edge_write(longint target, bit [7:0] address, bit [31:0] data, bit [3:0] strobe, bit take,
                            output longint handshake, output bit responded, output bit [1:0] response);
    on_edge(target - 2, "write valid");
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = take;
    handshake = -1;
    responded = 1'b0;
    response = 2'bxx;
    while (handshake < 0 && edge_count < target + 40) begin
      @(negedge core_clk);
      if ((edge_count + 1) % 2 == 1 && s_axi_awready === 1'b1) handshake = edge_count + 1;
    end
    if (handshake >= 0) begin
      @(negedge core_clk);
      responded = (s_axi_bvalid === 1'b1);
      response = s_axi_bresp;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (take) begin
      repeat (3) @(negedge core_clk);
      s_axi_bready = 1'b0;
    end
  endtask

  task automatic edge_read(longint target, bit [7:0] address, bit take, output longint handshake,
                           output bit responded, output bit [31:0] data, output bit [1:0] response);
    on_edge(target - 2, "read valid");
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = take;
    handshake = -1;
    responded = 1'b0;
    data = 'x;
    response = 2'bxx;
    while (handshake < 0 && edge_count < target + 40) begin
      @(negedge core_clk);
      if ((edge_count + 1) % 2 == 1 && s_axi_arready === 1'b1) handshake = edge_count + 1;
    end
    if (handshake >= 0) begin
      @(negedge core_clk);
      responded = (s_axi_rvalid === 1'b1);
      data = s_axi_rdata;
      response = s_axi_rresp;
    end
    s_axi_arvalid = 1'b0;
    if (take) begin
      repeat (3) @(negedge core_clk);
      s_axi_rready = 1'b0;
    end
  endtask

  // The reset of one case, on core edges: nc and mc for the core, na and ma (axi_clk edges) for the
  // AXI domain
  bit     has_core;
  bit     has_axi;
  longint nc;
  longint mc;
  longint na;
  longint ma;

  // Core edge k of the domain's list n-1 .. n+2, m .. m+3
  function automatic longint core_at(int k);
    return (k < 4) ? nc - 1 + k : mc + k - 4;
  endfunction

  function automatic longint axi_at(int k);
    return (k < 4) ? na + 2 * (k - 1) : ma + 2 * (k - 4);
  endfunction

  // Index of an edge in the domain's list, -1 if it is not there
  function automatic int index_of(longint at, bit axi_domain);
    for (int k = 0; k < 8; k++) begin
      if ((axi_domain ? axi_at(k) : core_at(k)) == at) return k;
    end
    return -1;
  endfunction

  // The interface's outcome at a core edge: a pixel is taken up to n and from m + 2
  function automatic bit core_takes(longint at);
    return !has_core || at <= nc || at >= mc + 2;
  endfunction

  // A STATUS access is answered SLVERR from n + 2 to m + 1
  function automatic bit core_refuses(longint handshake);
    return has_core && handshake >= nc + 2 && handshake <= mc + 1;
  endfunction

  // Handshake of a transfer with valid from target - 2: at n + 1 it is lost, from n + 2 it waits for m + 3
  function automatic longint axi_handshake(longint target);
    if (!has_axi || target <= na + 2) return target;
    if (target <= ma + 6) return ma + 6;
    return target;
  endfunction

  function automatic bit axi_loses(longint handshake);
    return has_axi && handshake == na + 2;
  endfunction

  // Core state at a read handshake: the effects of pixels before the core reset are gone from n + 1
  function automatic bit before_core_reset(longint handshake);
    return !has_core || handshake - 1 <= nc;
  endfunction

  // Close a frame that the case left waiting for pixels
  task automatic close_open_frame();
    play_script();
    if (framer_state == STATE_LINE || framer_state == STATE_GAP) begin
      configure(1, 1, 16);
      pixel_at_edge(edge_count + 3, 8'h80, 1'b1, 1'b1);
    end
  endtask

  // One reset with one transfer kind placed at edge k of its list. Variants: a start of frame, a
  // pixel with tuser = 0, a GAIN write, a GAIN read, a STATUS read, a STATUS clear, and (AXI
  // resets) held write and read responses.
  task automatic edge_case(int reset_kind, int length_index, int phase, int k, int variant, int position);
    int        rows;
    int        gain;
    int        new_gain;
    int        core_length;
    int        axi_length;
    longint    frame_start;
    longint    window;
    longint    pixel_edge;
    longint    target;
    longint    read_target;
    longint    last_sample;
    string     domain;
    string     name;
    string     seen;
    bit        frame_before;
    bit        full_frame;
    beat_t     beat;
    bit [6:0]  flag;
    longint    write_handshake;
    bit        write_responded;
    bit [1:0]  write_response;
    longint    read_handshake;
    bit        read_responded;
    bit [31:0] read_data;
    bit [1:0]  read_response;
    longint    final_handshake;
    bit        final_responded;
    bit [31:0] final_data;
    bit [1:0]  final_response;
    bit        final_read;

    has_core = (reset_kind != RESET_AXI);
    has_axi = (reset_kind != RESET_CORE);
    tally_length = length_index;
    tally_phase = phase;
    core_length = (length_index == 0) ? 2 : 5;
    axi_length = (length_index == 0) ? 2 : (reset_kind == RESET_AXI) ? 4 : 3;
    rows = (position == AT_LINE) ? 6 : (position == AT_FLUSH) ? 2 : 1;
    gain = 1 + $urandom % 63;
    if (gain == 16) gain = 17;
    new_gain = (gain + 21) % 64;
    if (new_gain == 16 || new_gain == 0) new_gain = 5;

    // settings and flags
    frame_before = (position != AT_IDLE) && !(reset_kind == RESET_AXI && variant <= CASE_PIXEL);
    configure((reset_kind == RESET_AXI && variant == CASE_SOF) ? 1 : EDGE_COLUMNS,
              (reset_kind == RESET_AXI && variant == CASE_SOF) ? 1 : rows, gain);
    wait_idle();
    clear_status();

    // A clear must change the toggle so that the AXI reset changes it back
    if (variant == CASE_CLEAR && clear_toggle) expect_write(ADDRESS_STATUS, 32'h0, 4'h0, OKAY);

    // stream
    frame_start = script_end_edge() + 12;
    if (variant == CASE_CLEAR) script_put(frame_start - 6, '{1'b1, 8'h33, 1'b0, 1'b0});
    script_pad(frame_start);
    if (frame_before) script_frame(CONTENT_RANDOM, $urandom, EDGE_COLUMNS, rows);
    window = frame_before ? frame_start + 61 : frame_start + 22;

    // reset edges
    if (has_core) begin
      nc = window + $urandom % 4;
      if (nc % 2 != phase) nc++;
      mc = nc + core_length;
      na = next_axi_edge(nc);
    end else begin
      nc = -100;
      mc = -100;
      na = next_axi_edge(window + 1);
    end
    ma = na + 2 * axi_length;
    if (has_core) script_cut(nc + 3);
    domain = has_core ? "core" : "axi";
    pixel_edge = has_core ? core_at(k) : axi_at(k);
    target = has_axi ? axi_at(k) : core_at(k);

    // pixel under test
    flag = 7'h00;
    full_frame = 1'b0;
    if (variant == CASE_SOF || variant == CASE_PIXEL) begin
      if (!has_core) begin
        if (variant == CASE_SOF) begin
          script_put(pixel_edge, '{1'b1, 8'($urandom), 1'b1, 1'b1});
        end else begin
          for (int c = 0; c < EDGE_COLUMNS; c++) begin
            script_put(pixel_edge - 3 + c, '{1'b1, 8'($urandom), c == 0, (c == 3) || (c == EDGE_COLUMNS - 1)});
          end
          flag = TLAST_ERR;
        end
      end else if (k < 4) begin
        beat = script_get(pixel_edge);
        if (variant == CASE_SOF) begin
          script_put(pixel_edge, '{1'b1, 8'($urandom), 1'b1, 1'b0});
          flag = (position == AT_LINE) ? SOF_IN_LINE : (position == AT_FLUSH) ? FLUSH_CUT : 7'h00;
          if (position == AT_LINE && pixel_edge == frame_start + 5 * EDGE_PERIOD) flag = FRAME_SHORT;
        end else if (position == AT_LINE) begin
          beat.last = !beat.last;
          script_put(pixel_edge, beat);
          flag = TLAST_ERR;
        end else begin
          script_put(pixel_edge, '{1'b1, 8'($urandom), 1'b0, 1'($urandom)});
          flag = UNFRAMED;
        end
      end else if (variant == CASE_SOF) begin
        full_frame = !has_axi && core_takes(pixel_edge);
        script_put(pixel_edge, '{1'b1, 8'($urandom), 1'b1, 1'b0});
        if (full_frame) begin
          script_line(CONTENT_RANDOM, $urandom, 0, EDGE_COLUMNS, 1'b0, EDGE_COLUMNS - 1, -2, 1);
          script_idle(4);
          for (int r = 1; r < rows; r++) begin
            script_line(CONTENT_RANDOM, $urandom, r, EDGE_COLUMNS, 1'b0);
            script_idle(4);
          end
        end
      end else if (k == 7) begin
        // inside the frame that starts at m + 2, with tlast on column 1
        script_put(pixel_edge - 1, '{1'b1, 8'($urandom), 1'b1, 1'b0});
        script_put(pixel_edge, '{1'b1, 8'($urandom), 1'b0, 1'b1});
        flag = TLAST_ERR;
      end else begin
        script_put(pixel_edge, '{1'b1, 8'($urandom), 1'b0, 1'b0});
        flag = UNFRAMED;
      end
    end

    // a flag after the clear, which the reset of the clear mask must keep
    if (variant == CASE_CLEAR && !has_core) begin
      beat = script_get(target + 1);
      beat.last = !beat.last;
      script_put(target + 1, beat);
    end
    if (variant == CASE_CLEAR && has_core && target <= mc + 1) script_put(mc + 2, '{1'b1, 8'h44, 1'b0, 1'b0});

    read_target = -1;
    if (variant == CASE_SOF) read_target = next_axi_edge(pixel_edge + 1);
    if (variant == CASE_PIXEL) read_target = next_axi_edge(pixel_edge + 2);
    if (variant == CASE_READ || variant == CASE_STATUS_READ) read_target = target;
    if (variant == CASE_CLEAR) read_target = has_core ? target + 2 : na + 4;
    if (variant == CASE_RESPONSES) read_target = na - 8;

    write_handshake = -1;
    read_handshake = -1;
    fork
      begin
        if (has_core) begin
          on_edge(nc, "core reset");
          core_rst_n = 1'b0;
          on_edge(mc, "core release");
          core_rst_n = 1'b1;
        end
      end
      begin
        if (has_axi) begin
          on_edge(has_core ? nc : na - phase, "AXI reset");
          axi_rst_n = 1'b0;
          on_edge(ma - phase, "AXI release");
          axi_rst_n = 1'b1;
        end
      end
      begin
        if (variant == CASE_WRITE || variant == CASE_CLEAR || variant == CASE_RESPONSES) begin
          edge_write((variant == CASE_RESPONSES) ? na - 8 : target,
                     (variant == CASE_CLEAR) ? ADDRESS_STATUS : ADDRESS_GAIN,
                     (variant == CASE_CLEAR) ? 32'(UNFRAMED | TLAST_ERR) : 32'(new_gain),
                     (variant == CASE_CLEAR) ? 4'h1 : 4'hF, variant != CASE_RESPONSES, write_handshake,
                     write_responded, write_response);
        end
      end
      begin
        if (read_target >= 0) begin
          edge_read(read_target, (variant == CASE_READ || variant == CASE_RESPONSES) ? ADDRESS_GAIN : ADDRESS_STATUS,
                    variant != CASE_RESPONSES, read_handshake, read_responded, read_data, read_response);
        end
      end
    join

    // Samples that the checks need must have been taken
    last_sample = has_axi ? ma + 8 : mc + 4;
    if (full_frame) last_sample = first_output_sample(pixel_edge) + 1;
    if (!has_core && variant == CASE_SOF) last_sample = pixel_edge + 4 * 8 + 1;
    wait_until_edge(last_sample + 1);
    play_script();

    // Later STATUS read, for effects that only show after the reset
    final_read = (variant == CASE_SOF || variant == CASE_PIXEL) && (!has_core || (k >= 4 && !core_takes(pixel_edge)));
    final_read = final_read || (variant == CASE_CLEAR && has_core && target <= mc + 1);
    if (final_read || variant == CASE_WRITE) begin
      edge_read(next_axi_edge(edge_count + 3), (variant == CASE_WRITE) ? ADDRESS_GAIN : ADDRESS_STATUS, 1'b1,
                final_handshake, final_responded, final_data, final_response);
    end

    // Stream outputs around the reset
    if (frame_before && has_core && variant != CASE_RESPONSES) begin
      for (int j = 0; j < 8; j++) begin
        int want;
        int got;
        want = (j < 3) ? 1 : 0;
        got = sampled(core_at(j), 0);
        name = $sformatf("core %s: output: m_axis_tvalid sampled %0d%s", edge_name(j), want,
                         (j == 2) ? ", the value of edge n" : (j == 3) ? ", in reset" : "");
        // Counted from n - 1 to n + 2 only: after m the stream is empty whichever edge the core wakes at
        edge_check(KIND_OUTPUT, j, j < 4, got == want, name, $sformatf("sampled %0d", got));
      end
    end
    if (frame_before && !has_core && variant != CASE_RESPONSES) begin
      for (int j = 0; j < 4; j++) begin
        int got;
        got = sampled(axi_at(j), 0);
        name = $sformatf("axi %s: output: m_axis_tvalid sampled 1, the frame goes on through the AXI reset",
                         edge_name(j));
        edge_check(KIND_OUTPUT, j, 1'b1, got == 1, name, $sformatf("sampled %0d", got));
      end
    end
    if (variant == CASE_RESPONSES) begin
      for (int j = 0; j < 8; j++) begin
        int want;
        int got_b;
        int got_r;
        want = (j < 3) ? 1 : 0;
        got_b = sampled(axi_at(j), 2);
        got_r = sampled(axi_at(j), 3);
        name = $sformatf("axi %s: output: bvalid and rvalid held by the master sampled %0d%s", edge_name(j), want,
                         (j == 2) ? ", the value of edge n" : (j == 3) ? ", in reset" : "");
        edge_check(KIND_OUTPUT, j, j < 4, got_b == want && got_r == want, name,
                   $sformatf("bvalid %0d rvalid %0d", got_b, got_r));
      end
    end

    // The pixel
    if (variant == CASE_SOF || variant == CASE_PIXEL) begin
      bit       taken;
      bit       counted;
      bit       passed;
      bit       present;
      bit       flag_shown;
      bit       busy_shown;
      bit       busy_wanted;
      bit       reset_copy;
      bit       use_read;
      longint   handshake;
      bit [6:0] care;
      bit [6:0] wanted;
      string    outcome;
      int       kind;
      kind = (variant == CASE_SOF) ? KIND_SOF : KIND_PIXEL;
      taken = core_takes(pixel_edge);
      reset_copy = !has_core && variant == CASE_SOF && pixel_edge > na + 2;
      if (reset_copy) flag = TLAST_ERR;
      passed = 1'b1;
      seen = "";
      outcome = taken ? "taken" : "lost";
      if (variant == CASE_SOF && !has_core) outcome = reset_copy ? "copies the reset values" : "copies the registers";

      // paired read, which returns the core state after edge h - 1
      handshake = axi_handshake(read_target);
      use_read = !axi_loses(handshake) && !core_refuses(handshake);
      if (!taken) present = 1'b0;
      else if (has_core && pixel_edge <= nc) present = (handshake - 1 <= nc);
      else present = 1'b1;
      flag_shown = present && flag != 0 && handshake - 1 >= pixel_edge + 1;
      busy_shown = present && variant == CASE_SOF && handshake - 1 >= pixel_edge;
      busy_wanted = busy_shown || !has_core || (frame_before && before_core_reset(handshake)) ||
                    (present && variant == CASE_PIXEL && has_core && k == 7);
      if (use_read) begin
        care = STATUS_BUSY | SOF_IN_LINE | FRAME_SHORT | FLUSH_CUT | UNFRAMED | TLAST_ERR;
        wanted = (busy_wanted ? STATUS_BUSY : 7'h00) | (flag_shown ? flag : 7'h00);
        if (read_handshake != handshake || !read_responded || read_response !== OKAY ||
            (read_data[6:0] & care) != wanted) passed = 1'b0;
        seen = $sformatf("STATUS at %0d: %b 0x%02h, wanted 0x%02h of 0x%02h", read_handshake, read_response,
                         read_data[6:0], wanted, care);
      end

      // later read: the flags as the core holds them after the reset
      if (final_read) begin
        care = has_core ? (STATUS_BUSY | UNFRAMED | TLAST_ERR) : TLAST_ERR;
        wanted = (!has_core && (variant == CASE_PIXEL || reset_copy)) ? TLAST_ERR : 7'h00;
        if (final_response !== OKAY || (final_data[6:0] & care) != wanted) passed = 1'b0;
        seen = {seen, $sformatf(" later STATUS at %0d: %b 0x%02h, wanted 0x%02h of 0x%02h", final_handshake,
                                final_response, final_data[6:0], wanted, care)};
      end

      // output pixel (0, 0) of the frame that the pixel starts
      if (full_frame || (!has_core && variant == CASE_SOF)) begin
        longint at;
        int     got;
        at = full_frame ? first_output_sample(pixel_edge) : pixel_edge + 4 * 8;
        got = sampled(at, 1);
        if (got != (reset_copy ? 0 : 1)) passed = 1'b0;
        seen = {seen, $sformatf(" tuser output at %0d: %0d", at, got)};
        if (full_frame) outcome = {outcome, ", output (0, 0) at the usual latency"};
        else if (!reset_copy) outcome = {outcome, ", output (0, 0) of a 1x1 frame"};
      end

      // Before the reset only a flag or BUSY that a read returns before n + 2 shows the pixel; n + 1 and
      // n + 2 leave nothing, since the reset clears the frame. After it, BUSY or the flag at a read shows
      // whether the pixel was taken. Every pixel of m .. m + 3 after an AXI reset copies the reset values.
      if (!has_core) counted = (variant == CASE_PIXEL) || k < 4;
      else if (k >= 4) counted = 1'b1;
      else counted = taken && use_read && (flag_shown || (busy_shown && !frame_before));

      if (flag != 0 && taken) outcome = {outcome, $sformatf(", STATUS shows 0x%02h", flag)};
      if (has_core && k < 4) begin
        case (position)
          AT_LINE: outcome = {outcome, (flag == FRAME_SHORT) ? " (before a line)" : " (mid-line)"};
          AT_FLUSH: outcome = {outcome, " (bottom flush)"};
          AT_TAIL: outcome = {outcome, " (outputs still leaving)"};
          default: outcome = {outcome, " (no frame)"};
        endcase
      end
      name = $sformatf("%s %s: %s: %s", domain, edge_name(k), kind_name(kind), outcome);
      edge_check(kind, k, counted, passed, name, seen);
    end

    // The paired read of a pixel is also a STATUS read at its own edge
    if ((variant == CASE_SOF || variant == CASE_PIXEL) && index_of(read_target, has_axi) >= 0) begin
      longint want_handshake;
      bit     want_response;
      int     j;
      j = index_of(read_target, has_axi);
      want_handshake = axi_handshake(read_target);
      want_response = !axi_loses(want_handshake);
      name = $sformatf("%s %s: status read: handshake at %s, %s", has_axi ? "axi" : "core", edge_name(j),
                       (want_handshake == read_target) ? "its edge" : "m+3",
                       !want_response ? "lost without a response" : core_refuses(want_handshake) ? "SLVERR" : "OKAY");
      edge_check(KIND_STATUS_READ, j, 1'b1,
                 read_handshake == want_handshake && read_responded == want_response &&
                 (!want_response || read_response == (core_refuses(want_handshake) ? SLVERR : OKAY)),
                 name, $sformatf("handshake %0d responded %b %b", read_handshake, read_responded, read_response));
    end

    // Register transfers
    if (variant == CASE_WRITE || variant == CASE_READ || variant == CASE_STATUS_READ || variant == CASE_CLEAR) begin
      longint    want_handshake;
      bit        want_response;
      bit        passed;
      bit [1:0]  want_code;
      string     outcome;
      longint    got_handshake;
      bit        got_responded;
      bit [1:0]  got_response;
      int        kind;
      int        index;
      bit        counted;
      want_handshake = axi_handshake(target);
      want_response = !axi_loses(want_handshake);
      want_code = (variant != CASE_WRITE && variant != CASE_READ && core_refuses(want_handshake)) ? SLVERR : OKAY;
      got_handshake = (variant == CASE_WRITE || variant == CASE_CLEAR) ? write_handshake : read_handshake;
      got_responded = (variant == CASE_WRITE || variant == CASE_CLEAR) ? write_responded : read_responded;
      got_response = (variant == CASE_WRITE || variant == CASE_CLEAR) ? write_response : read_response;
      passed = got_handshake == want_handshake && got_responded == want_response &&
               (!want_response || got_response == want_code);
      outcome = (want_handshake != target) ? "handshake at m+3" : "handshake at its edge";
      outcome = {outcome, !want_response ? ", lost without a response" : (want_code == SLVERR) ? ", SLVERR" : ", OKAY"};
      seen = $sformatf("handshake %0d responded %b %b", got_handshake, got_responded, got_response);
      kind = (variant == CASE_WRITE) ? KIND_WRITE : (variant == CASE_READ) ? KIND_READ :
             (variant == CASE_STATUS_READ) ? KIND_STATUS_READ : KIND_CLEAR;
      index = k;
      counted = 1'b1;

      if (variant == CASE_READ && want_response) begin
        int want_data;
        want_data = (has_axi && want_handshake >= ma + 6) ? 16 : gain;
        if (read_data !== 32'(want_data)) passed = 1'b0;
        outcome = {outcome, $sformatf(", GAIN %s", (want_data == 16) ? "reset value" : "as written")};
        seen = {seen, $sformatf(" data 0x%08h", read_data)};
      end
      if (variant == CASE_STATUS_READ && want_response) begin
        bit [6:0] want_busy;
        if (want_code == SLVERR) begin
          if (read_data !== 32'h0) passed = 1'b0;
        end else begin
          want_busy = (before_core_reset(want_handshake) && frame_before) ? STATUS_BUSY : 7'h00;
          if (read_data[0] !== want_busy[0]) passed = 1'b0;
          if (has_core && !before_core_reset(want_handshake) && read_data !== 32'h0) passed = 1'b0;
          outcome = {outcome, want_busy[0] ? ", BUSY" : ", BUSY and flags 0"};
        end
        seen = {seen, $sformatf(" data 0x%08h", read_data)};
      end
      if (variant == CASE_CLEAR) begin
        // Tallied at the edge where the toggle reaches the core, n .. n + 2, for a core reset alone
        if (has_core && !has_axi) begin
          if (k <= 2) index = k + 1;
          else kind = KIND_STATUS_WRITE;
        end
        if (has_core && !has_axi && k <= 2) outcome = {outcome, $sformatf(", crossing at %s", edge_name(k + 1))};
        if (has_core && want_response && want_code == OKAY && read_responded && read_response == OKAY &&
            before_core_reset(read_handshake) && read_handshake - 1 >= want_handshake + 1) begin
          if (read_data[5] !== 1'b0) passed = 1'b0;
          outcome = {outcome, ", clears UNFRAMED"};
          seen = {seen, $sformatf(" STATUS at %0d 0x%02h", read_handshake, read_data[6:0])};
        end else if (has_core && !has_axi && k <= 2) begin
          // the clear acts at n + 1 or later, where the reset clears the flags anyway
          counted = want_code == OKAY && k == 2 ? 1'b1 : 1'b0;
        end
        if (!has_core) begin
          bit want_cleared;
          want_cleared = want_response;
          if (read_response !== OKAY || read_data[5] !== !want_cleared || read_data[6] !== 1'b1) passed = 1'b0;
          outcome = {outcome, want_cleared ? ", UNFRAMED cleared" : ", UNFRAMED kept",
                     ", TLAST_ERR set after it kept by the reset of the mask"};
          seen = {seen, $sformatf(" STATUS at %0d %b 0x%02h", read_handshake, read_response, read_data[6:0])};
        end
        if (final_read) begin
          if (final_response !== OKAY || final_data[5] !== 1'b1) passed = 1'b0;
          outcome = {outcome, ", UNFRAMED of m+2 stays set"};
          seen = {seen, $sformatf(" later STATUS at %0d %b 0x%02h", final_handshake, final_response, final_data[6:0])};
          if (k >= 1) counted = 1'b1;
        end
      end
      name = $sformatf("%s %s: %s: %s", has_axi ? "axi" : "core", edge_name(k), kind_name(kind), outcome);
      edge_check(kind, index, counted, passed, name, seen);
    end

    // A GAIN write shows in the register afterwards
    if (variant == CASE_WRITE) begin
      int want_data;
      want_data = (!has_axi || axi_handshake(target) >= ma + 6) ? new_gain : 16;
      name = $sformatf("%s %s: write: GAIN reads %s afterwards", has_axi ? "axi" : "core", edge_name(k),
                       (want_data == 16) ? "its reset value" : "the written value");
      edge_check(KIND_WRITE, k, 1'b1, final_response === OKAY && final_data === 32'(want_data), name,
                 $sformatf("data 0x%08h %b", final_data, final_response));
    end

    close_open_frame();
    wait_idle();
    stream_idle(4);
  endtask

  // One process runs every case, so that the simulator builds the case once
  typedef struct {
    int reset_kind;
    int length_index;
    int phase;
    int k;
    int variant;
    int position;
  } edge_plan_t;

  edge_plan_t edge_plans [$];
  int         edge_runs_asked = 0;
  int         edge_runs_done = 0;

  initial begin : edge_case_server
    edge_plan_t plan;
    forever begin
      wait (edge_runs_asked != edge_runs_done);
      while (edge_plans.size() > 0) begin
        plan = edge_plans.pop_front();
        edge_case(plan.reset_kind, plan.length_index, plan.phase, plan.k, plan.variant, plan.position);
      end
      edge_runs_done++;
    end
  end

  function automatic void plan_case(int reset_kind, int length_index, int phase, int k, int variant, int position);
    edge_plans.push_back('{reset_kind, length_index, phase, k, variant, position});
  endfunction

  task automatic run_edge_plans();
    edge_runs_asked++;
    wait (edge_runs_done == edge_runs_asked);
  endtask

  function automatic bit core_axi_edge(int k, int phase, int core_length);
    int at;
    at = (k < 4) ? phase - 1 + k : phase + core_length + k - 4;
    return (at % 2 + 2) % 2 == 1;
  endfunction

  task automatic test_core_reset_edges();
    string length_text [2];
    string phase_text [2];
    length_text = '{"2 low edges", "5 low edges"};
    phase_text = '{"n even", "n odd "};
    edge_tally_clear();
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 8; k++) begin
          for (int position = 0; position < 4; position++) begin
            if (k >= 4 && position != AT_TAIL) continue;
            plan_case(RESET_CORE, l, p, k, CASE_SOF, position);
            plan_case(RESET_CORE, l, p, k, CASE_PIXEL, position);
          end
          if (core_axi_edge(k, p, l == 0 ? 2 : 5)) begin
            plan_case(RESET_CORE, l, p, k, CASE_WRITE, AT_LINE);
            plan_case(RESET_CORE, l, p, k, CASE_READ, AT_LINE);
            plan_case(RESET_CORE, l, p, k, CASE_STATUS_READ, (k % 3 == 0) ? AT_FLUSH : AT_LINE);
            if (k <= 5) plan_case(RESET_CORE, l, p, k, CASE_CLEAR, AT_LINE);
          end
        end
      end
    end
    run_edge_plans();
    print_edge_tally("core_reset_edges", length_text, phase_text, "core clock");
  endtask

  task automatic test_axi_reset_edges();
    string length_text [2];
    string phase_text [2];
    length_text = '{"2 low edges", "4 low edges"};
    phase_text = '{"port late ", "port early"};
    edge_tally_clear();
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 8; k++) begin
          plan_case(RESET_AXI, l, p, k, CASE_SOF, AT_IDLE);
          plan_case(RESET_AXI, l, p, k, CASE_PIXEL, AT_IDLE);
          plan_case(RESET_AXI, l, p, k, CASE_WRITE, AT_LINE);
          plan_case(RESET_AXI, l, p, k, CASE_READ, AT_LINE);
          plan_case(RESET_AXI, l, p, k, CASE_STATUS_READ, AT_LINE);
          if (k <= 2) plan_case(RESET_AXI, l, p, k, CASE_CLEAR, AT_LINE);
        end
        plan_case(RESET_AXI, l, p, 0, CASE_RESPONSES, AT_LINE);
      end
    end
    run_edge_plans();
    print_edge_tally("axi_reset_edges", length_text, phase_text, "axi clock");
  endtask

  task automatic test_both_reset_edges();
    string length_text [2];
    string phase_text [2];
    length_text = '{"2 and 2 low edges", "5 and 3 low edges"};
    phase_text = '{"n even", "n odd "};
    edge_tally_clear();
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 8; k++) begin
          for (int position = 0; position < 4; position++) begin
            if (k >= 4 && position != AT_TAIL) continue;
            plan_case(RESET_BOTH, l, p, k, CASE_SOF, position);
            plan_case(RESET_BOTH, l, p, k, CASE_PIXEL, position);
          end
          plan_case(RESET_BOTH, l, p, k, CASE_WRITE, AT_LINE);
          plan_case(RESET_BOTH, l, p, k, CASE_READ, AT_LINE);
          plan_case(RESET_BOTH, l, p, k, CASE_STATUS_READ, AT_LINE);
          if (k <= 1) plan_case(RESET_BOTH, l, p, k, CASE_CLEAR, AT_LINE);
        end
        plan_case(RESET_BOTH, l, p, 0, CASE_RESPONSES, AT_LINE);
      end
    end
    run_edge_plans();
    print_edge_tally("both_reset_edges", length_text, phase_text, "core clock for pixels, outputs and the clear, axi clock for transfers");
  endtask
