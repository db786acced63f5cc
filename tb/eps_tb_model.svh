// Cycle model of the framer, pipeline, STATUS and register slave, and the output checks

  localparam int LATENCY = 8;
  localparam int FLAG_DELAY = 1;

  localparam int STATE_IDLE = 0;
  localparam int STATE_LINE = 1;
  localparam int STATE_BORDER = 2;
  localparam int STATE_GAP = 3;
  localparam int STATE_FLUSH = 4;
  localparam int MAX_PERIOD = 65535;

  // STATUS bits
  localparam bit [6:0] STATUS_BUSY = 7'h01;
  localparam bit [6:0] SOF_IN_LINE = 7'h02;
  localparam bit [6:0] LINE_GAP = 7'h04;
  localparam bit [6:0] FRAME_SHORT = 7'h08;
  localparam bit [6:0] FLUSH_CUT = 7'h10;
  localparam bit [6:0] UNFRAMED = 7'h20;
  localparam bit [6:0] TLAST_ERR = 7'h40;
  localparam bit [6:0] ALL_FLAGS = 7'h7E;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam bit [7:0] ADDRESS_LINE_LENGTH = 8'h00;
  localparam bit [7:0] ADDRESS_FRAME_LINES = 8'h04;
  localparam bit [7:0] ADDRESS_GAIN = 8'h08;
  localparam bit [7:0] ADDRESS_STATUS = 8'h0C;
  localparam bit [7:0] ADDRESS_CONTROL = 8'h10;
  localparam bit [7:0] ADDRESS_HOLD = 8'h18;

  // Gains at which the smoothed value of each output pixel is also worked out, for runs that tell a
  // frame's gain and BYPASS setting from its output alone
  localparam int PROBES = 4;

  typedef struct {
    longint   slot_edge;
    longint   frame;
    int       row;
    int       column;
    bit [7:0] data;
    bit       sof;
    bit       eol;
    bit [7:0] source;
    bit       probed;
    bit [7:0] probe [PROBES];
  } expected_t;

  // What each frame copied at its start of frame, and what its outputs matched
  typedef struct {
    longint sof_edge;
    int     columns;
    int     rows;
    int     gain;
    bit     bypass;
    bit     kept;
    int     outputs;
    int     source_matches;
    int     probed;
    int     probe_matches [PROBES];
  } frame_record_t;

  // Accepted register transfers, as the slave's handshakes give them
  typedef struct {
    longint    handshake;
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit [1:0]  response;
  } transfer_t;

  typedef struct {
    longint   apply_edge;
    bit [6:0] flags;
  } flag_event_t;

  // Reset synchronizers as seen from the ports
  bit core_sync1;
  bit core_sync2;
  int core_low_samples;
  bit core_known;
  bit axi_sync1;
  bit axi_sync2;
  int axi_low_samples;
  bit axi_known;

  // Framer
  int framer_state;
  int framer_row;
  int framer_column;
  int framer_border;
  int row_timer;
  int line_period;
  int shadow_columns;
  int shadow_rows;
  int shadow_gain;
  bit shadow_bypass;
  bit settings_copied;

  // Pipeline and flags
  expected_t   expected_queue [$];
  flag_event_t flag_events [$];
  bit [6:0]    status_flags;
  bit          clear_copy;
  bit          model_busy;

  // Register slave
  bit [9:0]  reg_line_length;
  bit [10:0] reg_frame_lines;
  bit [5:0]  reg_gain;
  bit        reg_bypass;
  bit        reg_hold;
  bit        clear_toggle;
  bit [6:0]  clear_mask;
  bit        model_awready;
  bit        model_bvalid;
  bit [1:0]  model_bresp;
  bit        model_arready;
  bit        model_rvalid;
  bit [31:0] model_rdata;
  bit [1:0]  model_rresp;

  // Observations
  int     latency_measured;
  longint output_pixels;
  longint output_frames;
  longint last_sof_edge;
  longint sof_period;
  longint write_count;
  longint read_count;
  longint slverr_count;
  longint frames_started;
  longint frames_kept;

  // Frames, transfers and reset edges, for the runs of the smoothing bypass
  frame_record_t frame_records [$];
  transfer_t     transfers [$];
  int            probe_count = 0;
  int            probe_gains [PROBES];
  int            probe_stride = 1;
  longint        core_release_edge = -1;
  longint        axi_low_edge = -1;
  longint        axi_release_edge = -1;

  // Comparison with the reference model's cases
  bit [7:0] case_output [8192];
  longint   case_frame = -1;
  int       case_columns = 0;
  int       case_checked = 0;

  typedef struct {
    longint   cycle;
    int       row;
    int       column;
    bit [7:0] data;
    bit       sof;
    bit       eol;
  } case_output_t;
  case_output_t case_stream [$];
  bit           case_stream_active = 1'b0;
  longint       case_origin = 0;
  longint       flag_log [$];
  bit           flag_log_active = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("BENCH FAIL at edge %0d: %s", edge_count, message);
    end
  endfunction

  function automatic void model_initialize();
    core_sync1 = 1'b0;
    core_sync2 = 1'b0;
    core_low_samples = 0;
    core_known = 1'b0;
    axi_sync1 = 1'b0;
    axi_sync2 = 1'b0;
    axi_low_samples = 0;
    axi_known = 1'b0;
    core_model_reset();
    axi_model_reset();
    for (int d = 0; d < 8; d++) direction_count[d] = 0;
    tie_count = 0;
    clamp_low_count = 0;
    clamp_high_count = 0;
    latency_measured = -1;
    output_pixels = 0;
    output_frames = 0;
    last_sof_edge = -1;
    sof_period = -1;
    write_count = 0;
    read_count = 0;
    slverr_count = 0;
    frames_started = 0;
    frames_kept = 0;
  endfunction

  function automatic void core_model_reset();
    framer_state = STATE_IDLE;
    framer_row = 0;
    framer_column = 0;
    framer_border = 0;
    row_timer = 0;
    line_period = 0;
    shadow_columns = 512;
    shadow_rows = 512;
    shadow_gain = 16;
    shadow_bypass = 1'b0;
    settings_copied = 1'b0;
    expected_queue.delete();
    flag_events.delete();
    status_flags = '0;
    clear_copy = 1'b0;
    model_busy = 1'b0;
  endfunction

  function automatic void axi_model_reset();
    reg_line_length = 10'd512;
    reg_frame_lines = 11'd512;
    reg_gain = 6'h10;
    reg_bypass = 1'b0;
    reg_hold = 1'b0;
    clear_toggle = 1'b0;
    clear_mask = '0;
    model_awready = 1'b0;
    model_bvalid = 1'b0;
    model_bresp = OKAY;
    model_arready = 1'b0;
    model_rvalid = 1'b0;
    model_rdata = '0;
    model_rresp = OKAY;
  endfunction

  // Slot bookkeeping of one framer cycle
  bit       slot_happens;
  int       slot_row;
  int       slot_column;
  bit [6:0] slot_events;

  function automatic void take_pixel(int row, int column);
    image[row][column] = s_axis_tdata;
    if (s_axis_tlast != (column == shadow_columns - 1)) slot_events |= TLAST_ERR;
    slot_happens = 1'b1;
    slot_row = row;
    slot_column = column;
    framer_row = row;
    if (column == shadow_columns - 1) begin
      framer_state = STATE_BORDER;
      framer_border = 0;
    end else begin
      framer_state = STATE_LINE;
      framer_column = column + 1;
    end
  endfunction

  function automatic void framer_edge(bit [9:0] line_length, bit [10:0] frame_lines, bit [5:0] gain,
                                      bit bypass, bit hold);
    frame_record_t record;
    bit            keep;
    bit            row_starts;
    int            since;
    slot_happens = 1'b0;
    row_starts = 1'b0;
    slot_events = '0;
    if (s_axis_tvalid && s_axis_tuser) begin
      case (framer_state)
        STATE_LINE: slot_events |= SOF_IN_LINE;
        STATE_BORDER: slot_events |= LINE_GAP;
        STATE_GAP: slot_events |= FRAME_SHORT;
        STATE_FLUSH: slot_events |= FLUSH_CUT;
        default: ;
      endcase
      // HOLD keeps the copies of the frame before, unless none was copied since the core reset
      keep = hold && settings_copied;
      if (!keep) begin
        shadow_columns = int'(line_length);
        shadow_rows = int'(frame_lines);
        shadow_gain = int'(gain);
        shadow_bypass = bypass;
      end
      settings_copied = 1'b1;
      if (keep) frames_kept++;
      image_columns = shadow_columns;
      image_rows = shadow_rows;
      frames_started++;
      record = '{default: 0};
      record.sof_edge = edge_count;
      record.columns = shadow_columns;
      record.rows = shadow_rows;
      record.gain = shadow_gain;
      record.bypass = shadow_bypass;
      record.kept = keep;
      frame_records.push_back(record);
      line_period = 0;
      row_starts = 1'b1;
      take_pixel(0, 0);
    end else begin
      case (framer_state)
        STATE_IDLE: begin
          if (s_axis_tvalid) slot_events |= UNFRAMED;
        end
        STATE_LINE: begin
          if (s_axis_tvalid) take_pixel(framer_row, framer_column);
        end
        STATE_BORDER: begin
          if (s_axis_tvalid) slot_events |= LINE_GAP;
          slot_happens = 1'b1;
          slot_row = framer_row;
          slot_column = shadow_columns + framer_border;
          framer_border++;
          if (framer_border == 4) begin
            if (framer_row < shadow_rows - 1) begin
              framer_state = STATE_GAP;
            end else begin
              framer_state = STATE_FLUSH;
              framer_row = shadow_rows;
              framer_column = 0;
            end
          end
        end
        STATE_GAP: begin
          if (s_axis_tvalid) begin
            // The virtual rows take the frame's shortest line period
            since = (row_timer + 1 < MAX_PERIOD) ? row_timer + 1 : MAX_PERIOD;
            if (line_period == 0 || since < line_period) line_period = since;
            row_starts = 1'b1;
            take_pixel(framer_row + 1, 0);
          end
        end
        default: begin
          if (s_axis_tvalid) slot_events |= UNFRAMED;

          // A virtual row waits at column 0 until one line period has passed since the row before
          if (framer_column > 0 || row_timer + 1 >= line_period) begin
            row_starts = (framer_column == 0);
            slot_happens = 1'b1;
            slot_row = framer_row;
            slot_column = framer_column;
            framer_column++;
            if (framer_column == shadow_columns + 4) begin
              framer_column = 0;
              framer_row++;
              if (framer_row == shadow_rows + 4) framer_state = STATE_IDLE;
            end
          end
        end
      endcase
    end

    // Row timer: cycles since the first slot of the row, real or virtual
    if (row_starts) row_timer = 0;
    else if (row_timer < MAX_PERIOD) row_timer++;

    if (slot_happens && slot_row >= 4 && slot_column >= 4) begin
      expected_t entry;
      entry.slot_edge = edge_count;
      entry.frame = frames_started;
      entry.row = slot_row - 4;
      entry.column = slot_column - 4;
      entry.source = image[entry.row][entry.column];
      entry.data = shadow_bypass ? entry.source : reference_pixel(entry.row, entry.column, shadow_gain);
      entry.sof = (entry.row == 0 && entry.column == 0);
      entry.eol = (entry.column == shadow_columns - 1);
      entry.probed = probe_count > 0 && (shadow_columns * shadow_rows <= 4096 ||
                                         (entry.row * shadow_columns + entry.column) % probe_stride == 0);
      for (int k = 0; k < PROBES; k++) begin
        entry.probe[k] = (entry.probed && k < probe_count) ?
                         reference_pixel(entry.row, entry.column, probe_gains[k]) : 8'h00;
      end
      expected_queue.push_back(entry);
    end
    if (slot_events != 0) begin
      flag_event_t event_entry;
      event_entry.apply_edge = edge_count + FLAG_DELAY;
      event_entry.flags = slot_events;
      flag_events.push_back(event_entry);
      if (flag_log_active) begin
        for (int i = 1; i < 7; i++) begin
          if (slot_events[i]) flag_log.push_back((edge_count - case_origin) * 8 + i);
        end
      end
    end
  endfunction

  function automatic void status_edge(bit toggle, bit [6:0] mask);
    bit [6:0] set_now;
    set_now = '0;
    while (flag_events.size() > 0 && flag_events[0].apply_edge <= edge_count) begin
      set_now |= flag_events[0].flags;
      void'(flag_events.pop_front());
    end
    if (clear_copy != toggle) begin
      status_flags = (status_flags & ~mask) | set_now;
    end else begin
      status_flags = status_flags | set_now;
    end
    clear_copy = toggle;
  endfunction

  // BUSY after this edge: a frame is open or an output is still to leave
  function automatic bit busy_after_edge();
    if (framer_state != STATE_IDLE) return 1'b1;
    foreach (expected_queue[i]) begin
      if (expected_queue[i].slot_edge + LATENCY > edge_count) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Register slave
  function automatic bit [31:0] byte_mask(bit [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void register_read(bit [7:0] address, bit core_in_reset,
                                        bit [6:0] flags, bit busy,
                                        output bit [31:0] data, output bit [1:0] response);
    data = '0;
    response = OKAY;
    case (address[7:2])
      6'd0: data = {22'd0, reg_line_length};
      6'd1: data = {21'd0, reg_frame_lines};
      6'd2: data = {26'd0, reg_gain};
      6'd3: begin
        if (core_in_reset) response = SLVERR;
        else data = {25'd0, flags[6:1], busy};
      end
      6'd4: data = {31'd0, reg_bypass};
      6'd6: data = {31'd0, reg_hold};
      default: response = SLVERR;
    endcase
  endfunction

  function automatic bit [1:0] register_write(bit [7:0] address, bit [31:0] wdata, bit [3:0] strobe,
                                              bit core_in_reset);
    bit [31:0] mask;
    bit [31:0] merged;
    mask = byte_mask(strobe);
    case (address[7:2])
      6'd0: begin
        merged = ({22'd0, reg_line_length} & ~mask) | (wdata & mask);
        if (merged[9:0] >= 1 && merged[9:0] <= 512) begin
          reg_line_length = merged[9:0];
          return OKAY;
        end
        return SLVERR;
      end
      6'd1: begin
        merged = ({21'd0, reg_frame_lines} & ~mask) | (wdata & mask);
        if (merged[10:0] >= 1 && merged[10:0] <= 1024) begin
          reg_frame_lines = merged[10:0];
          return OKAY;
        end
        return SLVERR;
      end
      6'd2: begin
        merged = ({26'd0, reg_gain} & ~mask) | (wdata & mask);
        reg_gain = merged[5:0];
        return OKAY;
      end
      6'd3: begin
        if (core_in_reset) return SLVERR;
        clear_toggle = ~clear_toggle;
        clear_mask = strobe[0] ? (wdata[6:0] & ALL_FLAGS) : 7'h00;
        return OKAY;
      end
      6'd4: begin
        if (strobe[0]) reg_bypass = wdata[0];
        return OKAY;
      end
      6'd6: begin
        if (strobe[0]) reg_hold = wdata[0];
        return OKAY;
      end
      default: return SLVERR;
    endcase
  endfunction

  function automatic void axi_edge(bit core_in_reset, bit [6:0] flags, bit busy);
    bit run;
    bit write_fire;
    bit read_fire;
    bit next_awready;
    bit next_arready;
    transfer_t transfer;
    run = scan_mode ? axi_rst_n : (axi_known && axi_sync1 && axi_sync2);
    if (!run) begin
      axi_model_reset();
    end else begin
      write_fire = model_awready && s_axi_awvalid && s_axi_wvalid;
      read_fire = model_arready && s_axi_arvalid;
      next_awready = !model_awready && s_axi_awvalid && s_axi_wvalid && !model_bvalid;
      next_arready = !model_arready && s_axi_arvalid && !model_rvalid;
      if (read_fire) begin
        register_read(s_axi_araddr, core_in_reset, flags, busy, model_rdata, model_rresp);
        model_rvalid = 1'b1;
        read_count++;
        transfer = '{edge_count, 1'b0, s_axi_araddr, model_rdata, 4'h0, model_rresp};
        transfers.push_back(transfer);
        if (model_rresp == SLVERR) slverr_count++;
      end else if (model_rvalid && s_axi_rready) begin
        model_rvalid = 1'b0;
      end
      if (write_fire) begin
        model_bresp = register_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb, core_in_reset);
        model_bvalid = 1'b1;
        write_count++;
        transfer = '{edge_count, 1'b1, s_axi_awaddr, s_axi_wdata, s_axi_wstrb, model_bresp};
        transfers.push_back(transfer);
        if (model_bresp == SLVERR) slverr_count++;
      end else if (model_bvalid && s_axi_bready) begin
        model_bvalid = 1'b0;
      end
      model_awready = next_awready;
      model_arready = next_arready;
    end
    if (!axi_rst_n && axi_sync1) axi_low_edge = edge_count;
    if (axi_rst_n && !axi_sync1) axi_release_edge = edge_count;
    axi_sync2 = axi_sync1;
    axi_sync1 = axi_rst_n;
    axi_low_samples = axi_rst_n ? 0 : axi_low_samples + 1;
    if (axi_low_samples >= 2) axi_known = 1'b1;
  endfunction

  function automatic void core_edge(bit [9:0] line_length, bit [10:0] frame_lines, bit [5:0] gain,
                                    bit bypass, bit hold, bit toggle, bit [6:0] mask);
    bit run;
    run = scan_mode ? core_rst_n : (core_known && core_sync1 && core_sync2);
    if (!run) begin
      core_model_reset();
    end else begin
      framer_edge(line_length, frame_lines, gain, bypass, hold);
      status_edge(toggle, mask);
      model_busy = busy_after_edge();
    end
    if (core_rst_n && !core_sync1) core_release_edge = edge_count;
    core_sync2 = core_sync1;
    core_sync1 = core_rst_n;
    core_low_samples = core_rst_n ? 0 : core_low_samples + 1;
    if (core_low_samples >= 2) core_known = 1'b1;
  endfunction

  // One rising edge of core_clk; axi_clk rises on the odd ones
  always @(posedge core_clk) begin : model
    bit [9:0]  line_length;
    bit [10:0] frame_lines;
    bit [5:0]  gain;
    bit        bypass;
    bit        hold;
    bit        toggle;
    bit [6:0]  mask;
    bit        core_in_reset;
    bit [6:0]  flags;
    bit        busy;
    edge_count++;

    // In scan mode a low port has cleared its domain since the port fell, ahead of this edge
    if (scan_mode && !core_rst_n) core_model_reset();
    if (scan_mode && !axi_rst_n) axi_model_reset();

    line_length = reg_line_length;
    frame_lines = reg_frame_lines;
    gain = reg_gain;
    bypass = reg_bypass;
    hold = reg_hold;
    toggle = clear_toggle;
    mask = clear_mask;
    core_in_reset = scan_mode ? !core_rst_n : !(core_known && core_sync2);
    flags = status_flags;
    busy = model_busy;
    if (edge_count % 2 == 1) axi_edge(core_in_reset, flags, busy);
    core_edge(line_length, frame_lines, gain, bypass, hold, toggle, mask);
  end

  function automatic void check_case_output(expected_t entry, longint sample_edge);
    case_output_t wanted;
    if (entry.frame == case_frame) begin
      if (m_axis_tdata !== case_output[entry.row * case_columns + entry.column]) begin
        fail($sformatf("case output (%0d, %0d) 0x%02h, the reference model gives 0x%02h", entry.row,
                       entry.column, m_axis_tdata, case_output[entry.row * case_columns + entry.column]));
      end
      case_checked++;
    end
    if (case_stream_active) begin
      if (case_stream.size() == 0) begin
        fail("stream case output with none listed");
        return;
      end
      wanted = case_stream.pop_front();
      if (wanted.cycle + case_origin != sample_edge || wanted.row != entry.row ||
          wanted.column != entry.column || wanted.data !== m_axis_tdata || wanted.sof !== m_axis_tuser ||
          wanted.eol !== m_axis_tlast) begin
        fail($sformatf("stream case output at cycle %0d (%0d, %0d) 0x%02h %b %b, listed at %0d (%0d, %0d) 0x%02h %b %b",
                       sample_edge - case_origin, entry.row, entry.column, m_axis_tdata, m_axis_tuser,
                       m_axis_tlast, wanted.cycle, wanted.row, wanted.column, wanted.data, wanted.sof,
                       wanted.eol));
      end
      case_checked++;
    end
  endfunction

  // Outputs are compared between edges, against the model's state after the last edge
  always @(negedge core_clk) begin : output_compare
    longint sample_edge;
    sample_edge = edge_count + 1;
    if (core_known) check_stream(sample_edge);
    if (axi_known) check_registers();
  end

  function automatic void record_output(expected_t entry);
    int index;
    index = int'(entry.frame) - 1;
    if (index < 0 || index >= frame_records.size()) return;
    frame_records[index].outputs++;
    if (m_axis_tdata === entry.source) frame_records[index].source_matches++;
    if (entry.probed) begin
      frame_records[index].probed++;
      for (int k = 0; k < PROBES; k++) begin
        if (k < probe_count && m_axis_tdata === entry.probe[k]) frame_records[index].probe_matches[k]++;
      end
    end
  endfunction

  function automatic void check_stream(longint sample_edge);
    expected_t entry;
    int latency;
    if (m_axis_tvalid === 1'b1) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("output 0x%02h tuser %b tlast %b with no pixel due", m_axis_tdata, m_axis_tuser,
                       m_axis_tlast));
        return;
      end
      entry = expected_queue.pop_front();
      latency = int'(sample_edge - entry.slot_edge);
      if (latency_measured < 0) latency_measured = latency;
      if (latency != LATENCY || latency != latency_measured) begin
        fail($sformatf("output (%0d, %0d) latency %0d, expected %0d", entry.row, entry.column, latency,
                       LATENCY));
      end
      if (m_axis_tdata !== entry.data || m_axis_tuser !== entry.sof || m_axis_tlast !== entry.eol) begin
        fail($sformatf("output (%0d, %0d) data 0x%02h tuser %b tlast %b, expected 0x%02h %b %b",
                       entry.row, entry.column, m_axis_tdata, m_axis_tuser, m_axis_tlast, entry.data,
                       entry.sof, entry.eol));
      end
      check_case_output(entry, sample_edge);
      record_output(entry);
      output_pixels++;
      if (entry.sof) begin
        output_frames++;
        if (last_sof_edge >= 0) sof_period = sample_edge - last_sof_edge;
        last_sof_edge = sample_edge;
      end
    end else if (m_axis_tvalid === 1'b0) begin
      if (m_axis_tdata !== 8'h00 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0) begin
        fail($sformatf("tvalid low with tdata 0x%02h tuser %b tlast %b", m_axis_tdata, m_axis_tuser,
                       m_axis_tlast));
      end
      if (expected_queue.size() > 0 && expected_queue[0].slot_edge + LATENCY < sample_edge) begin
        entry = expected_queue.pop_front();
        fail($sformatf("output (%0d, %0d) 0x%02h missing at edge %0d", entry.row, entry.column, entry.data,
                       entry.slot_edge + LATENCY));
      end
    end else begin
      fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
    end
  endfunction

  function automatic void check_registers();
    if (s_axi_awready !== model_awready || s_axi_wready !== model_awready) begin
      fail($sformatf("awready %b wready %b, expected %b", s_axi_awready, s_axi_wready, model_awready));
    end
    if (s_axi_bvalid !== model_bvalid) begin
      fail($sformatf("bvalid %b, expected %b", s_axi_bvalid, model_bvalid));
    end else if (model_bvalid && s_axi_bresp !== model_bresp) begin
      fail($sformatf("bresp %b, expected %b", s_axi_bresp, model_bresp));
    end
    if (s_axi_arready !== model_arready) begin
      fail($sformatf("arready %b, expected %b", s_axi_arready, model_arready));
    end
    if (s_axi_rvalid !== model_rvalid) begin
      fail($sformatf("rvalid %b, expected %b", s_axi_rvalid, model_rvalid));
    end else if (model_rvalid && (s_axi_rdata !== model_rdata || s_axi_rresp !== model_rresp)) begin
      fail($sformatf("rdata 0x%08h rresp %b, expected 0x%08h %b", s_axi_rdata, s_axi_rresp, model_rdata,
                     model_rresp));
    end
  endfunction
