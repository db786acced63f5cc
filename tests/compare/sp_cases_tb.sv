// Directed stimulus for the side-by-side simulation of release 1.5 and the single-port derivative
`timescale 1ns / 1ps

module sp_cases_tb;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Pixel streams
  logic       s_axis_tvalid = 1'b0;
  logic [7:0] s_axis_tdata = 8'h00;
  logic       s_axis_tuser = 1'b0;
  logic       s_axis_tlast = 1'b0;
  logic       m_axis_tvalid;
  logic [7:0] m_axis_tdata;
  logic       m_axis_tuser;
  logic       m_axis_tlast;

  // Register interface
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr = 8'h00;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0]  s_axi_wstrb = 4'h0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr = 8'h00;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // Scan, held in functional mode
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  smiltene_eps dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Register map
  localparam bit [7:0] ADDRESS_LINE_LENGTH = 8'h00;
  localparam bit [7:0] ADDRESS_FRAME_LINES = 8'h04;
  localparam bit [7:0] ADDRESS_GAIN = 8'h08;
  localparam bit [7:0] ADDRESS_STATUS = 8'h0C;
  localparam bit [7:0] ADDRESS_CONTROL = 8'h10;
  localparam bit [7:0] ADDRESS_HOLD = 8'h18;
  localparam bit [1:0] OKAY = 2'b00;

  // Run control
  localparam longint CYCLE_LIMIT = 400000;

  real    period_ns = 8.333;
  int     half_high_ps = 4167;
  int     half_low_ps = 4166;
  string  test_name = "lengths";
  longint edge_count = 0;
  int     failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at edge %0d: %s", edge_count, message);
  endfunction

  // Both clocks rise together, axi_clk on every other core_clk edge
  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    half_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    half_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - half_high_ps;
    forever begin
      #(half_low_ps * 1ps);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  initial begin : watchdog
    wait (edge_count >= CYCLE_LIMIT);
    fail($sformatf("run %s still going after %0d cycles", test_name, CYCLE_LIMIT));
    $finish;
  end

  // Output counts
  longint output_pixels = 0;
  longint output_lines = 0;
  longint output_frames = 0;

  always @(negedge core_clk) begin
    if (m_axis_tvalid === 1'b1) begin
      output_pixels++;
      if (m_axis_tlast === 1'b1) output_lines++;
      if (m_axis_tuser === 1'b1) output_frames++;
    end
  end

  // Numbers
  // A xorshift of our own, so that every simulator plays exactly the same stimulus.
  int unsigned noise_state = 32'h2545_f491;

  function automatic int unsigned next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // Pixel (row, column) of a frame: a hash of all three with a row term on top, so that no two lines of
  // a frame, or of neighbouring frames, are alike
  int frame_number = 0;

  function automatic bit [7:0] pixel_value(int row, int column);
    int unsigned mixed;
    mixed = (frame_number * 32'h9e37_79b1) ^ (row * 32'h85eb_ca77) ^ (column * 32'hc2b2_ae3d);
    mixed ^= mixed >> 15;
    mixed *= 32'h2c1b_3c6d;
    mixed ^= mixed >> 13;
    return 8'(mixed) ^ 8'(row * 29);
  endfunction

  // Stream
  typedef struct packed {
    bit       valid;
    bit [7:0] data;
    bit       user;
    bit       last;
    bit       core_reset;
    bit       axi_reset;
  } beat_t;

  // Beats still to play, one a cycle. A beat pushed on a falling edge is sampled at the next rising edge,
  // and its reset bits hold the reset ports low for that cycle.
  beat_t beats [$];

  initial begin : stream_player
    beat_t       beat;
    int unsigned noise;
    forever begin
      @(negedge core_clk);
      #1ps;
      beat = '0;
      if (beats.size() > 0) beat = beats.pop_front();
      if (!beat.valid) begin
        noise = next_noise();
        beat.data = noise[7:0];
        beat.user = noise[8];
        beat.last = noise[9];
      end
      s_axis_tvalid = beat.valid;
      s_axis_tdata = beat.data;
      s_axis_tuser = beat.user;
      s_axis_tlast = beat.last;
      core_rst_n = !beat.core_reset;
      axi_rst_n = !beat.axi_reset;
    end
  end

  function automatic void push_idle(int cycles);
    repeat (cycles) beats.push_back('0);
  endfunction

  function automatic void push_pixel(bit [7:0] data, bit user, bit last);
    beat_t beat;
    beat = '0;
    beat.valid = 1'b1;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beats.push_back(beat);
  endfunction

  // Reset ports low for `cycles` beats from beat `first` of the queue
  function automatic void mark_reset(int first, int cycles, bit core, bit axi);
    beat_t beat;
    for (int i = first; i < first + cycles; i++) begin
      beat = beats[i];
      beat.core_reset = core;
      beat.axi_reset = axi;
      beats[i] = beat;
    end
  endfunction

  function automatic void cut_queue(int size);
    while (beats.size() > size) void'(beats.pop_back());
  endfunction

  // Returns on the falling edge after the last beat was sampled
  task automatic play();
    wait (beats.size() == 0);
    @(negedge core_clk);
  endtask

  // Bubbles
  // Idle cycles before column c of a line, by pattern: none, after every odd column, after every even
  // column, before the last pixel, scattered runs, two before every column, before each of the last two
  // pixels, three before every third column
  localparam int PATTERNS = 8;

  function automatic int bubbles_before(int pattern, int column, int length);
    int unsigned noise;
    if (column == 0) return 0;
    case (pattern)
      1: return (column % 2 == 0) ? 1 : 0;
      2: return (column % 2 == 1) ? 1 : 0;
      3: return (column == length - 1) ? 1 + length % 3 : 0;
      4: begin
        noise = next_noise();
        return (noise % 4 == 0) ? 1 + int'((noise >> 8) % 3) : 0;
      end
      5: return 2;
      6: return (column >= length - 2) ? 1 : 0;
      7: return (column % 3 == 0) ? 3 : 0;
      default: return 0;
    endcase
  endfunction

  // Lines and frames
  // A line sends `length + extra` pixels, tlast on column `last_column` or else on the last one sent.
  // Frames of push_frame keep every input rule, so their output pixels, lines and frames are counted.
  longint expected_pixels = 0;
  longint expected_lines = 0;
  longint expected_frames = 0;

  function automatic void push_line(int row, int length, bit user, int pattern = 0, int extra = 0,
                                    int last_column = -1);
    int columns;
    columns = length + extra;
    if (last_column < 0) last_column = columns - 1;
    for (int c = 0; c < columns; c++) begin
      push_idle(bubbles_before(pattern, c, length));
      push_pixel(pixel_value(row, c), user && c == 0, c == last_column);
    end
  endfunction

  // Four idle cycles after each line, then four idle lines
  function automatic void push_frame(int length, int lines, int pattern_offset = -1);
    frame_number++;
    for (int r = 0; r < lines; r++) begin
      push_line(r, length, r == 0, (pattern_offset < 0) ? 0 : (r + pattern_offset) % PATTERNS);
      push_idle(4);
    end
    push_idle(4 * (length + 4));
    expected_pixels += longint'(length) * lines;
    expected_lines += lines;
    expected_frames++;
  endfunction

  // Register master
  // One transfer at a time, with bready and rready held at 1. Ready is high for one axi_clk cycle, and the
  // axi_clk edge that ends it is the handshake.
  localparam int AXI_TIMEOUT = 100;

  task automatic register_write(bit [7:0] address, bit [31:0] data, bit [1:0] expected = OKAY);
    int waited;
    @(negedge core_clk);
    #1ps;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (s_axi_awready !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
    end
    @(negedge core_clk);
    #1ps;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("write to 0x%02h not accepted", address));
      return;
    end

    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("no response to the write to 0x%02h", address));
      return;
    end
    if (s_axi_bresp !== expected) begin
      fail($sformatf("write 0x%08h to 0x%02h answered %b", data, address, s_axi_bresp));
    end
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic register_read(bit [7:0] address, output bit [31:0] data);
    int waited;
    data = '0;
    @(negedge core_clk);
    #1ps;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
    end
    @(negedge core_clk);
    #1ps;
    s_axi_arvalid = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("read of 0x%02h not accepted", address));
      return;
    end

    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("no response to the read of 0x%02h", address));
      return;
    end
    data = s_axi_rdata;
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic configure(int length, int lines, int gain);
    register_write(ADDRESS_LINE_LENGTH, length);
    register_write(ADDRESS_FRAME_LINES, lines);
    register_write(ADDRESS_GAIN, gain);
  endtask

  // The flags go through the comparison, then are cleared for the next case.
  int status_reads = 0;

  task automatic read_and_clear_status();
    bit [31:0] status;
    register_read(ADDRESS_STATUS, status);
    if (status[6:1] != 0) status_reads++;
    register_write(ADDRESS_STATUS, 32'h7e);
  endtask

  // Line lengths
  // Every length gives at least eleven lines, so that all nine window rows, and every slot of both
  // SRAMs, take lines of the frame.
  task automatic run_lengths();
    int lengths [9] = '{1, 2, 3, 4, 5, 6, 7, 511, 512};
    int lines;
    for (int i = 0; i < 9; i++) begin
      lines = (lengths[i] < 100) ? 20 : 11;
      configure(lengths[i], lines, (16 + 7 * i) % 64);
      repeat ((lengths[i] < 100) ? 3 : 2) push_frame(lengths[i], lines);
      play();
    end
    read_and_clear_status();
  endtask

  // Line gaps
  // After line k the next line comes after `gap` idle cycles, 0 to 3. With tuser at 0 its first pixels
  // fall in the border cycles and are dropped (LINE_GAP), and the rest of the frame follows at the usual
  // gaps. With tuser at 1 it starts a new frame.
  task automatic gap_case(int length, int lines, int line, int gap, bit new_frame);
    frame_number++;
    for (int r = 0; r <= line; r++) begin
      push_line(r, length, r == 0);
      if (r < line) push_idle(4);
    end
    push_idle(gap);
    if (new_frame) begin
      push_frame(length, lines);
    end else begin
      for (int r = line + 1; r <= ((line + 1 < lines) ? lines - 1 : line + 1); r++) begin
        push_line(r, length, 1'b0);
        push_idle(4);
      end
      push_idle(4 * (length + 4));
    end
    play();
    read_and_clear_status();
  endtask

  task automatic run_gaps();
    int lengths [4] = '{4, 5, 6, 7};
    int rows [3] = '{2, 8, 11};
    for (int i = 0; i < 4; i++) begin
      configure(lengths[i], 12, 16);
      for (int k = 0; k < 3; k++) begin
        for (int gap = 0; gap < 4; gap++) begin
          gap_case(lengths[i], 12, rows[k], gap, 1'b0);
          gap_case(lengths[i], 12, rows[k], gap, 1'b1);
        end
      end
    end
    for (int length = 511; length <= 512; length++) begin
      configure(length, 12, 40);
      gap_case(length, 12, 9, 0, 1'b0);
      gap_case(length, 12, 9, 0, 1'b1);
    end
  endtask

  // Late and early tlast
  // Line r sends r mod 5 pixels past LINE_LENGTH with tlast on the last of them, so up to four pixels
  // land in the border cycles. In the second frame some lines carry tlast two columns early, and line 6
  // sends six pixels too many, whose last two start the next line.
  task automatic run_late_last();
    int lengths [6] = '{4, 5, 7, 8, 511, 512};
    int lines;
    for (int i = 0; i < 6; i++) begin
      lines = (lengths[i] < 100) ? 12 : 10;
      configure(lengths[i], lines, 24);

      frame_number++;
      for (int r = 0; r < lines; r++) begin
        push_line(r, lengths[i], r == 0, 0, r % 5);
        push_idle(4);
      end
      push_idle(4 * (lengths[i] + 4));
      play();
      read_and_clear_status();

      frame_number++;
      for (int r = 0; r < lines; r++) begin
        if (r == 6) begin
          push_line(r, lengths[i], 1'b0, 0, 6);
        end else begin
          push_line(r, lengths[i], r == 0, 0, 0, (r % 3 == 1) ? lengths[i] - 2 : -1);
        end
        push_idle(4);
      end
      push_idle(4 * (lengths[i] + 4));
      play();
      read_and_clear_status();
    end
  endtask

  // Bubbles inside lines, a pattern for each line, changing from frame to frame
  task automatic run_bubbles();
    int lengths [6] = '{5, 6, 7, 8, 511, 512};
    for (int i = 0; i < 6; i++) begin
      configure(lengths[i], 11, 16);
      push_frame(lengths[i], 11, 0);
      push_frame(lengths[i], 11, 3);
      play();
    end
    read_and_clear_status();
  endtask

  // Resets
  // Core reset alone, AXI reset alone or both, each for its minimum length (two edges of its own clock),
  // at one of these beats of a frame: an even and an odd column in mid-line, the last pixel of a line,
  // each of its four border cycles, and three places in the flush after the last line. After a core
  // reset the old frame's beats either go on, and are dropped, or give way to a new frame at the first
  // edge that works again, four beats after the first reset beat (six when the AXI reset is held too).
  localparam int RESET_PLACES = 10;

  task automatic reset_case(int length, int lines, int line, int place, bit core, bit axi, bit restart,
                            int column = 2);
    int line_start [$];
    int last_pixel;
    int at;
    int cycles;

    frame_number++;
    for (int r = 0; r < lines; r++) begin
      line_start.push_back(beats.size());
      push_line(r, length, r == 0);
      push_idle(4);
    end
    push_idle(4 * (length + 4));

    last_pixel = line_start[line] + length - 1;
    case (place)
      0: at = line_start[line] + column;
      1: at = line_start[line] + column + 1;
      2: at = last_pixel;
      3, 4, 5, 6: at = last_pixel + place - 2;
      7: at = line_start[lines - 1] + length + 4;
      8: at = line_start[lines - 1] + length + 4 + length + 1;
      default: at = line_start[lines - 1] + length + 4 + 3 * (length + 4) + 2;
    endcase
    cycles = axi ? 4 : 2;
    mark_reset(at, cycles, core, axi);
    if (restart) begin
      cut_queue(at + cycles);
      push_idle(2);
      frame_number++;
      for (int r = 0; r < lines; r++) begin
        push_line(r, length, r == 0);
        push_idle(4);
      end
      push_idle(4 * (length + 4));
    end
    play();
    read_and_clear_status();
  endtask

  task automatic run_resets();
    int lengths [2] = '{5, 6};
    int cases;
    cases = 0;
    for (int i = 0; i < 2; i++) begin
      for (int place = 0; place < RESET_PLACES; place++) begin
        for (int kind = 0; kind < 5; kind++) begin
          configure(lengths[i], 10, 16 + kind);
          case (kind)
            0: reset_case(lengths[i], 10, (cases % 2 == 0) ? 4 : 8, place, 1'b1, 1'b0, 1'b0);
            1: reset_case(lengths[i], 10, (cases % 2 == 0) ? 4 : 8, place, 1'b1, 1'b0, 1'b1);
            2: reset_case(lengths[i], 10, (cases % 2 == 0) ? 4 : 8, place, 1'b0, 1'b1, 1'b0);
            3: reset_case(lengths[i], 10, (cases % 2 == 0) ? 4 : 8, place, 1'b1, 1'b1, 1'b0);
            default: reset_case(lengths[i], 10, (cases % 2 == 0) ? 4 : 8, place, 1'b1, 1'b1, 1'b1);
          endcase
          cases++;
        end
      end
    end

    configure(511, 9, 16);
    reset_case(511, 9, 6, 1, 1'b1, 1'b0, 1'b1, 300);
    configure(511, 9, 16);
    reset_case(511, 9, 6, 0, 1'b0, 1'b1, 1'b0, 200);
    configure(511, 9, 16);
    reset_case(511, 9, 6, 4, 1'b1, 1'b1, 1'b1);
  endtask

  // BYPASS and HOLD through the registers, and CONTROL and HOLD written in mid-frame
  task automatic run_control();
    bit [31:0] value;

    configure(7, 10, 48);
    register_write(ADDRESS_CONTROL, 1);
    push_frame(7, 10);
    push_frame(7, 10);
    play();
    configure(6, 10, 48);
    push_frame(6, 10);
    play();
    register_write(ADDRESS_CONTROL, 0);
    push_frame(6, 10);
    play();

    // held frame, then the new settings
    register_write(ADDRESS_HOLD, 1);
    configure(5, 12, 8);
    register_write(ADDRESS_CONTROL, 1);
    push_frame(6, 10);
    play();
    register_write(ADDRESS_HOLD, 0);
    push_frame(5, 12);
    play();

    // mid-frame writes act from the next frame on
    push_frame(5, 12);
    repeat (30) @(negedge core_clk);
    register_write(ADDRESS_CONTROL, 0);
    play();
    push_frame(5, 12);
    repeat (40) @(negedge core_clk);
    register_write(ADDRESS_HOLD, 1);
    configure(3, 9, 63);
    play();
    push_frame(5, 12);
    repeat (20) @(negedge core_clk);
    register_write(ADDRESS_HOLD, 0);
    play();
    push_frame(3, 9);
    play();

    // full-length lines, bypassed and at both ends of the gain
    configure(512, 10, 63);
    register_write(ADDRESS_CONTROL, 1);
    push_frame(512, 10);
    play();
    register_write(ADDRESS_CONTROL, 0);
    push_frame(512, 10);
    play();
    configure(511, 10, 0);
    push_frame(511, 10);
    play();

    register_read(ADDRESS_CONTROL, value);
    register_read(ADDRESS_HOLD, value);
    read_and_clear_status();
  endtask

  // Main
  initial begin : main
    bit exact;
    void'($value$plusargs("test=%s", test_name));
    $display("test %s period %0.3f ns", test_name, period_ns);

    push_idle(8);
    mark_reset(0, 8, 1'b1, 1'b1);
    push_idle(4);
    play();

    exact = 1'b0;
    case (test_name)
      "lengths": begin
        run_lengths();
        exact = 1'b1;
      end
      "gaps": run_gaps();
      "late_last": run_late_last();
      "bubbles": begin
        run_bubbles();
        exact = 1'b1;
      end
      "resets": run_resets();
      "control": begin
        run_control();
        exact = 1'b1;
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    push_idle(40);
    play();

    // The comparison judges the values. The counts only show that the run drove the block.
    $display("run %s done at edge %0d: %0d output pixels, %0d lines, %0d frames, %0d STATUS reads with flags",
             test_name, edge_count, output_pixels, output_lines, output_frames, status_reads);
    if (exact) begin
      if (output_pixels != expected_pixels || output_lines != expected_lines ||
          output_frames != expected_frames) begin
        fail($sformatf("expected %0d output pixels, %0d lines and %0d frames", expected_pixels, expected_lines,
                       expected_frames));
      end
    end else if (output_pixels == 0) begin
      fail("no output pixel");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
