// Virtual rows at the input's line period

  typedef struct {
    int     row;
    int     column;
    longint output_edge;
    longint input_edge;
    int     offset;
  } period_due_t;

  // Outputs of the watched frames, in the order they leave
  period_due_t period_due [$];
  bit          period_watch = 1'b0;
  int          period_checked = 0;
  int          period_fixed = 0;

  // Edges of the frame just pushed: each pixel in raster order, and each row's first and last pixel
  longint period_pixel [$];
  longint period_first [$];
  longint period_last [$];

  // Every output of a watched frame must leave at the edge that section Pixel output of the interface
  // gives for its slot, and at input edge + 4P + 12 where the frame keeps one line period throughout
  always @(negedge core_clk) begin : period_monitor
    period_due_t due;
    if (period_watch && m_axis_tvalid === 1'b1) begin
      if (period_due.size() == 0) begin
        fail($sformatf("line period: output at edge %0d with none due", edge_count + 1));
      end else begin
        due = period_due.pop_front();
        if (edge_count + 1 != due.output_edge) begin
          fail($sformatf("line period: output (%0d, %0d) at edge %0d, due at %0d", due.row, due.column,
                         edge_count + 1, due.output_edge));
        end
        if (due.offset > 0) begin
          if (edge_count + 1 - due.input_edge != due.offset) begin
            fail($sformatf("line period: output (%0d, %0d) %0d edges after its input pixel, expected %0d",
                           due.row, due.column, edge_count + 1 - due.input_edge, due.offset));
          end
          period_fixed++;
        end
        period_checked++;
      end
    end
  end

  // A frame of `rows` lines with `gap` idle cycles after each, `last_gap` after line R - 2 where it is
  // 0 or more, a bubble of `bubble` cycles before the last pixel of line R - 1, and `tail` idle cycles
  // after the last pixel. Returns the frame's line period, the fewest edges between two line starts, at
  // most 65,535.
  function automatic int period_frame(int columns, int rows, int gap, int tail, int last_gap = -1,
                                      int bubble = 0);
    int unsigned content_seed;
    longint      fewest;
    content_seed = $urandom;
    period_pixel.delete();
    period_first.delete();
    period_last.delete();
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < columns; c++) begin
        if (r == rows - 1 && c == columns - 1 && c > 0) script_idle(bubble);
        if (c == 0) period_first.push_back(script_end_edge());
        if (c == columns - 1) period_last.push_back(script_end_edge());
        period_pixel.push_back(script_end_edge());
        script_pixel(content_pixel(CONTENT_RANDOM, content_seed, r, c), r == 0 && c == 0, c == columns - 1);
      end
      if (r < rows - 1) script_idle((r == rows - 2 && last_gap >= 0) ? last_gap : gap);
    end
    script_idle(tail);
    if (rows == 1) return columns + 4;
    fewest = MAX_PERIOD;
    for (int r = 1; r < rows; r++) begin
      if (period_first[r] - period_first[r - 1] < fewest) fewest = period_first[r] - period_first[r - 1];
    end
    return int'(fewest);
  endfunction

  // Output edges of the frame just pushed, slot + 8 by the interface's slot rules; `offset` > 0 also asks
  // for output (r, c) at input (r, c) + offset
  function automatic void period_expect(int columns, int rows, int period, int offset);
    longint virtual_start;
    period_due_t due;
    virtual_start = period_first[rows - 1] + period;
    if (period_last[rows - 1] + 5 > virtual_start) virtual_start = period_last[rows - 1] + 5;
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < columns; c++) begin
        due.row = r;
        due.column = c;
        if (r + 4 >= rows) due.output_edge = virtual_start + (r + 4 - rows) * period + c + 4;
        else if (c + 4 >= columns) due.output_edge = period_last[r + 4] + 1 + (c + 4 - columns);
        else due.output_edge = period_pixel[(r + 4) * columns + c + 4];
        due.output_edge += LATENCY;
        due.input_edge = period_pixel[r * columns + c];
        due.offset = offset;
        period_due.push_back(due);
      end
    end
  endfunction

  // Two frames of one size and gap: the first followed by the least blanking that rule 5 allows, the
  // second by its own gap and four idle lines of its period
  task automatic period_pair(int columns, int rows, int gap);
    int period;
    configure(columns, rows, $urandom % 64);
    for (int i = 0; i < 2; i++) begin
      period = (rows == 1) ? columns + 4 : columns + gap;
      period = period_frame(columns, rows, gap, (i == 0) ? 4 + 4 * period : gap + 4 * period);
      period_expect(columns, rows, period, 4 * period + 12);
    end
    play_script();
    wait_idle();
  endtask

  task automatic period_done(string label);
    if (period_due.size() != 0) begin
      fail($sformatf("line period: %s left %0d outputs unseen", label, period_due.size()));
      period_due.delete();
    end
  endtask

  task automatic test_line_period();
    int gaps [4] = '{4, 5, 16, 40};
    int sizes [8][2] = '{'{1, 2}, '{6, 3}, '{13, 4}, '{3, 2}, '{9, 6}, '{5, 1}, '{512, 2}, '{512, 1}};
    int columns;
    int rows;
    int period;
    longint flush_start;
    longint cap_start;
    idle_noise = 1'b1;
    period_watch = 1'b1;

    // every line with the same gap, in frames shorter and taller than the four virtual rows
    foreach (gaps[g]) begin
      foreach (sizes[s]) period_pair(sizes[s][0], sizes[s][1], gaps[g]);
    end
    period_pair(512, 4, 5);
    period_done("frames of one gap");

    // a last gap that differs, longer or shorter: the virtual rows take the shortest period, 11 edges
    configure(7, 5, 20);
    period = period_frame(7, 5, 4, 4 + 4 * 11, 30);
    period_expect(7, 5, period, 0);
    period = period_frame(7, 5, 40, 4 + 4 * 11, 4);
    period_expect(7, 5, period, 0);
    play_script();
    wait_idle();
    period_done("frames of another last gap");

    // a bubble that ends the last line after the period: virtual row R starts five edges after it. With a
    // shorter bubble row R stays at s + P, the flush ends three edges before rule 5's edge, and a frame
    // that starts right after the flush is taken without a flag.
    configure(8, 3, 20);
    period = period_frame(8, 3, 16, 4 + 4 * 24, -1, 14);
    period_expect(8, 3, period, 0);
    period = period_frame(8, 3, 16, 1 + 4 * 24, -1, 3);
    period_expect(8, 3, period, 0);
    period = period_frame(8, 3, 16, 16 + 4 * 24);
    period_expect(8, 3, period, 4 * period + 12);
    play_script();
    wait_idle();
    period_done("frames with a bubble in their last line");
    expect_status(0, ALL_FLAGS);

    // Period cap
    // Two lines 65,600 edges apart take the 65,535 cap, so the virtual rows follow one another 65,535
    // edges apart and the bottom outputs leave against that spacing, not the input's.
    configure(6, 2, 20);
    cap_start = script_end_edge();
    period = period_frame(6, 2, 65594, 4 + 4 * MAX_PERIOD);
    if (period != MAX_PERIOD) fail($sformatf("line period: the cap frame took period %0d", period));
    period_expect(6, 2, period, 0);
    play_script();
    wait_idle();
    period_done("a frame over the period cap");
    expect_status(0, ALL_FLAGS);
    $display("line period: a frame of 2 lines of 6 pixels with lines 65,600 edges apart, %0d edges",
             script_end_edge() - cap_start);

    // flags in the flush of 6-pixel lines every 22 edges: a pixel with tuser = 0 in an empty cycle is
    // dropped and the outputs keep their edges; a start of frame at the first empty cycle before virtual
    // row 3, the last before virtual row 4, or the last edge of the flush cuts it
    configure(6, 3, 20);
    period = period_frame(6, 3, 16, 0);
    flush_start = period_first[2] + 10;
    script_pad(flush_start + 5);
    script_pixel(8'($urandom), 1'b0, 1'b0);
    script_pad(period_last[2] + 5 + 4 * period);
    period_expect(6, 3, period, 4 * period + 12);
    play_script();
    check_flags(UNFRAMED);
    period_done("a frame with a stray pixel in its flush");
    period_watch = 1'b0;
    for (int i = 0; i < 3; i++) begin
      period = period_frame(6, 3, 16, 0);
      if (i == 0) flush_start = period_first[2] + 10;
      else if (i == 1) flush_start = period_first[2] + 2 * period - 1;
      else flush_start = period_last[2] + 4 + 4 * period;
      script_pad(flush_start);
      script_frame(CONTENT_RANDOM, $urandom, 6, 3);
      play_script();
      check_flags(FLUSH_CUT);
    end
    $display("line period: %0d outputs checked against their slots, %0d of them also against input + 4P + 12",
             period_checked, period_fixed);
  endtask
