// The runs

  // A stray pixel while no frame is open
  task automatic stray_pixel();
    script_idle(1);
    script_pixel(8'($urandom), 1'b0, 1'($urandom));
    script_idle(1);
    play_script();
  endtask

  // Sustained back-to-back 512x512 frames at minimum blanking
  task automatic test_workload();
    idle_noise = 1'b0;
    axi_noise = 1'b0;
    fork
      for (int i = 0; i < 2; i++) send_frame(CONTENT_SPECKLE, seed + i, 512, 512);
      begin
        wait_cycles(3000);
        expect_status(STATUS_BUSY, ALL_FLAGS);
      end
    join
  endtask

  // Edges and lines in all eight directions, exact variance ties, gain 0 and 63
  task automatic test_filter();
    int kinds [$];
    int seeds [$];
    int gains [$];
    for (int d = 0; d < 8; d++) begin
      kinds.push_back(CONTENT_EDGE);
      seeds.push_back(d + 8 * seed);
      gains.push_back(16);
      kinds.push_back(CONTENT_LINE);
      seeds.push_back(d + 8 * seed);
      gains.push_back(16 + 4 * d);
    end
    kinds = {kinds, CONTENT_BINARY, CONTENT_CONSTANT, CONTENT_CONSTANT, CONTENT_SPECKLE, CONTENT_RAMP,
             CONTENT_STRIPES, CONTENT_STRIPES, CONTENT_RANDOM, CONTENT_EXTREME, CONTENT_EXTREME,
             CONTENT_BINARY, CONTENT_RANDOM};
    seeds = {seeds, seed, 0, 255, seed, seed, 0, 1, seed, seed, seed + 1, seed + 1, seed + 1};
    gains = {gains, 16, 16, 16, 16, 16, 16, 16, 0, 0, 63, 63, 63};
    for (int i = 0; i < 4; i++) begin
      kinds.push_back(CONTENT_RANDOM);
      seeds.push_back(seed + 2 + i);
      gains.push_back($urandom % 64);
    end
    for (int i = 0; i < kinds.size(); i++) begin
      int columns;
      int rows;
      columns = (i < kinds.size() - 4) ? 32 : 19;
      rows = (i < kinds.size() - 4) ? 24 : 13;
      configure(columns, rows, gains[i]);
      send_frame(kinds[i], seeds[i], columns, rows);
    end
    wait_idle();
    $display("directions chosen %0d %0d %0d %0d %0d %0d %0d %0d, ties %0d, clamped low %0d high %0d",
             direction_count[0], direction_count[1], direction_count[2], direction_count[3],
             direction_count[4], direction_count[5], direction_count[6], direction_count[7], tie_count,
             clamp_low_count, clamp_high_count);
    for (int d = 0; d < 8; d++) begin
      if (direction_count[d] == 0) fail($sformatf("direction %0d never chosen", d));
    end
    if (tie_count == 0) fail("no variance tie with different results");
    if (clamp_low_count == 0 || clamp_high_count == 0) fail("output clamp not reached");
    expect_status(0, ALL_FLAGS);
  endtask

  // Line lengths and frame sizes from 1 to their maximum, line gaps, bubbles, back-to-back frames
  task automatic test_geometry();
    int columns_list [$] = {1, 1, 1, 1, 2, 2, 2, 2, 4, 4, 4, 4, 5, 5, 5, 5, 3, 6, 17, 512, 512, 512, 1, 2, 7};
    int rows_list [$] = {1, 2, 4, 5, 1, 2, 4, 5, 1, 2, 4, 5, 1, 2, 4, 5, 3, 9, 11, 1, 2, 5, 1024, 1024, 3};
    int gap_choices [4] = '{0, 0, 5, 40};
    int bubble_choices [4] = '{0, 0, 15, 40};
    configure(columns_list[0], rows_list[0], $urandom % 64);
    for (int i = 0; i < columns_list.size(); i++) begin
      int     columns;
      int     rows;
      longint pixels_before;
      columns = columns_list[i];
      rows = rows_list[i];
      line_gap = 4;
      line_gap_extra = gap_choices[$urandom % 4];
      bubble_percent = bubble_choices[$urandom % 4];
      blank_lines = chance(70) ? 4 : 6;
      if (rows == 1024 || columns == 512) begin
        line_gap_extra = 0;
        bubble_percent = 0;
      end
      pixels_before = output_pixels;
      fork
        send_frame($urandom % CONTENT_KINDS, $urandom, columns, rows);
        begin
          wait_cycles(2);
          if (i + 1 < columns_list.size()) configure(columns_list[i + 1], rows_list[i + 1], $urandom % 64);
        end
      join
      wait_idle();
      if (output_pixels - pixels_before != columns * rows) begin
        fail($sformatf("%0dx%0d frame gave %0d output pixels", columns, rows, output_pixels - pixels_before));
      end
    end
    expect_status(0, ALL_FLAGS);
  endtask

  // Register steps: a write with its response, or a read with its response and data
  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit [1:0]  response;
  } register_step_t;
  register_step_t register_steps [$];

  function automatic void step_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] response);
    register_step_t step;
    step.write = 1'b1;
    step.address = address;
    step.data = data;
    step.strobe = strobe;
    step.response = response;
    register_steps.push_back(step);
  endfunction

  function automatic void step_read(bit [7:0] address, bit [31:0] data, bit [1:0] response = OKAY);
    register_step_t step;
    step.write = 1'b0;
    step.address = address;
    step.data = data;
    step.strobe = 4'h0;
    step.response = response;
    register_steps.push_back(step);
  endfunction

  task automatic run_register_steps();
    foreach (register_steps[i]) begin
      if (register_steps[i].write) begin
        expect_write(register_steps[i].address, register_steps[i].data, register_steps[i].strobe,
                     register_steps[i].response);
      end else begin
        expect_read(register_steps[i].address, register_steps[i].data, register_steps[i].response);
      end
    end
    register_steps.delete();
  endtask

  // Register map, responses, strobes, ranges and handshakes
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] data_b;
    bit [1:0]  response;
    bit [1:0]  response_b;
    axi_response_delay = 3;

    // reset values, decode of bits 7:2, unmapped offsets
    step_read(ADDRESS_LINE_LENGTH, 512);
    step_read(ADDRESS_FRAME_LINES, 512);
    step_read(ADDRESS_GAIN, 16);
    step_read(ADDRESS_STATUS, 0);
    step_read(8'h01, 512);
    step_read(8'h06, 512);
    step_read(8'h0B, 16);
    step_read(8'h0F, 0);
    step_read(ADDRESS_CONTROL, 0);
    step_read(8'h13, 0);
    step_read(ADDRESS_HOLD, 0);
    step_read(8'h1B, 0);

    // HOLD answers OKAY since release 1.4; a zero in bit 0 leaves it clear
    for (int address = 8'h14; address <= 8'hFC; address += 4) begin
      if (address == ADDRESS_HOLD) begin
        step_read(8'(address + $urandom % 4), 0, OKAY);
        step_write(8'(address + $urandom % 4), {$urandom, 1'b0}, 4'($urandom), OKAY);
      end else begin
        step_read(8'(address + $urandom % 4), 0, SLVERR);
        step_write(8'(address + $urandom % 4), $urandom, 4'($urandom), SLVERR);
      end
    end
    step_read(ADDRESS_LINE_LENGTH, 512);
    step_read(ADDRESS_FRAME_LINES, 512);
    step_read(ADDRESS_GAIN, 16);
    step_read(ADDRESS_CONTROL, 0);
    step_read(ADDRESS_HOLD, 0);

    // LINE_LENGTH range and strobes
    step_write(ADDRESS_LINE_LENGTH, 1, 4'hF, OKAY);
    step_write(ADDRESS_LINE_LENGTH, 0, 4'hF, SLVERR);
    step_read(ADDRESS_LINE_LENGTH, 1);
    step_write(ADDRESS_LINE_LENGTH, 513, 4'hF, SLVERR);
    step_write(ADDRESS_LINE_LENGTH, 1023, 4'hF, SLVERR);
    step_write(ADDRESS_LINE_LENGTH, 32'h400, 4'hF, SLVERR);
    step_read(ADDRESS_LINE_LENGTH, 1);
    step_write(ADDRESS_LINE_LENGTH, 32'hFFFF_FE00, 4'hF, OKAY);
    step_read(ADDRESS_LINE_LENGTH, 512);
    step_write(ADDRESS_LINE_LENGTH, 32'h0000_0010, 4'h1, SLVERR);
    step_write(ADDRESS_LINE_LENGTH, 511, 4'hF, OKAY);
    step_write(ADDRESS_LINE_LENGTH, 32'h0000_0003, 4'h1, OKAY);
    step_read(ADDRESS_LINE_LENGTH, 32'h103);
    step_write(ADDRESS_LINE_LENGTH, 32'h0000_0200, 4'h2, SLVERR);
    step_write(ADDRESS_LINE_LENGTH, 32'h0000_0000, 4'h2, OKAY);
    step_read(ADDRESS_LINE_LENGTH, 3);
    step_write(ADDRESS_LINE_LENGTH, 32'h1234_0000, 4'hC, OKAY);
    step_write(ADDRESS_LINE_LENGTH, 32'h0000_0000, 4'h0, OKAY);
    step_write(ADDRESS_LINE_LENGTH, 32'h0000_0000, 4'h1, SLVERR);
    step_read(ADDRESS_LINE_LENGTH, 3);
    step_write(ADDRESS_LINE_LENGTH, 2, 4'hF, OKAY);
    step_write(ADDRESS_LINE_LENGTH, 512, 4'hF, OKAY);

    // FRAME_LINES range and strobes
    step_write(ADDRESS_FRAME_LINES, 1024, 4'hF, OKAY);
    step_write(ADDRESS_FRAME_LINES, 1025, 4'hF, SLVERR);
    step_write(ADDRESS_FRAME_LINES, 2047, 4'hF, SLVERR);
    step_write(ADDRESS_FRAME_LINES, 0, 4'hF, SLVERR);
    step_write(ADDRESS_FRAME_LINES, 32'h800, 4'hF, SLVERR);
    step_read(ADDRESS_FRAME_LINES, 1024);
    step_write(ADDRESS_FRAME_LINES, 32'hFFFF_F801, 4'hF, OKAY);
    step_read(ADDRESS_FRAME_LINES, 1);
    step_write(ADDRESS_FRAME_LINES, 32'h0000_0400, 4'h2, SLVERR);
    step_read(ADDRESS_FRAME_LINES, 1);
    step_write(ADDRESS_FRAME_LINES, 32'h0000_0300, 4'h2, OKAY);
    step_read(ADDRESS_FRAME_LINES, 32'h301);
    step_write(ADDRESS_FRAME_LINES, 32'h0000_0000, 4'h1, OKAY);
    step_read(ADDRESS_FRAME_LINES, 32'h300);
    step_write(ADDRESS_FRAME_LINES, 32'h0000_0000, 4'h2, SLVERR);
    step_read(ADDRESS_FRAME_LINES, 32'h300);
    step_write(ADDRESS_FRAME_LINES, 512, 4'hF, OKAY);

    // GAIN takes its six bits, STATUS writes with nothing set, BUSY is read-only
    step_write(ADDRESS_GAIN, 32'hFFFF_FFFF, 4'hF, OKAY);
    step_read(ADDRESS_GAIN, 63);
    step_write(ADDRESS_GAIN, 32'h0000_0000, 4'hE, OKAY);
    step_read(ADDRESS_GAIN, 63);
    step_write(ADDRESS_GAIN, 32'hFFFF_FF00, 4'h1, OKAY);
    step_read(ADDRESS_GAIN, 0);
    step_write(ADDRESS_GAIN, 32'h0000_0025, 4'hF, OKAY);
    step_read(ADDRESS_GAIN, 37);
    step_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    step_read(ADDRESS_STATUS, 0);

    // CONTROL keeps bit 0 and takes it with wstrb[0]
    step_write(ADDRESS_CONTROL, 32'hFFFF_FFFF, 4'hF, OKAY);
    step_read(ADDRESS_CONTROL, 1);
    step_read(8'h12, 1);
    step_write(ADDRESS_CONTROL, 32'h0000_0000, 4'hE, OKAY);
    step_read(ADDRESS_CONTROL, 1);
    step_write(8'h11, 32'hFFFF_FFFE, 4'h1, OKAY);
    step_read(ADDRESS_CONTROL, 0);
    step_read(ADDRESS_GAIN, 37);
    run_register_steps();

    // A read and a write of one register at the same edge return the old value
    configure(40, 30, 16);
    stray_pixel();
    stream_idle(6);
    for (int i = 0; i < 6; i++) begin
      bit [7:0]  address;
      bit [31:0] value;
      bit [31:0] old;
      address = (i == 4) ? 8'h20 : (i == 5) ? ADDRESS_CONTROL : 8'(4 * i);
      value = (i == 0) ? 33 : (i == 1) ? 44 : (i == 2) ? 55 : (i == 3) ? 32'h7E : 32'h1;
      old = (i == 0) ? 40 : (i == 1) ? 30 : (i == 2) ? 16 : (i == 3) ? 32'(UNFRAMED) : 0;
      fork
        axi_write(address, value, 4'hF, response);
        axi_read(address, data_b, response_b);
      join
      if (data_b !== old) begin
        fail($sformatf("read of 0x%02h beside a write gave 0x%08h, expected 0x%08h", address, data_b, old));
      end
    end
    expect_registers(33, 44, 55);
    expect_read(ADDRESS_STATUS, 0);
    expect_read(ADDRESS_CONTROL, 1);
    write_register(ADDRESS_CONTROL, 0);

    // A second request waits while a response is pending
    axi_write_issue(ADDRESS_GAIN, 7, 4'hF);
    fork
      axi_write_response(6, response);
      axi_write_issue(ADDRESS_GAIN, 9, 4'hF);
    join
    axi_write_response(2, response_b);
    axi_read_issue(ADDRESS_GAIN);
    fork
      axi_read_response(5, data, response);
      axi_read_issue(ADDRESS_LINE_LENGTH);
    join
    axi_read_response(1, data_b, response_b);
    if (data !== 9 || data_b !== 33) fail($sformatf("pending reads gave %0d %0d", data, data_b));

    // Address and data valid apart: ready waits for both
    for (int lead = -3; lead <= 3; lead++) begin
      axi_write(ADDRESS_GAIN, 32'(20 + lead), 4'hF, response, lead);
      expect_read(ADDRESS_GAIN, 20 + lead);
    end

    // Writes in mid-frame are used from the next frame
    for (int i = 0; i < 2; i++) begin
      configure(i == 0 ? 12 : 7, i == 0 ? 5 : 3, i == 0 ? 30 : 50);
      fork
        send_frame(CONTENT_RANDOM, seed + i, i == 0 ? 12 : 7, i == 0 ? 5 : 3);
        begin
          wait_cycles(30);
          configure(7, 3, 50);
          expect_status(STATUS_BUSY, ALL_FLAGS);
        end
      join
    end
    wait_idle();
    expect_read(ADDRESS_STATUS, 0);

    // Random accesses, some beside frames
    for (int i = 0; i < 150; i++) begin
      bit [7:0]  address;
      bit [31:0] value;
      int pick;
      pick = $urandom % 8;
      address = (pick < 4) ? 8'(4 * pick) : 8'($urandom);
      case ($urandom % 6)
        0: value = $urandom;
        1: value = $urandom % 4;
        2: value = 510 + $urandom % 4;
        3: value = 1022 + $urandom % 4;
        default: value = $urandom % 64;
      endcase
      axi_response_delay = $urandom % 4;
      fork
        if (chance(70)) axi_write(address, value, 4'($urandom), response);
        if (chance(50)) axi_read(chance(50) ? address : 8'($urandom % 20), data, response_b);
      join
    end

    // a random write may have set HOLD, which would keep an older frame size
    write_register(ADDRESS_HOLD, 0);
    configure(9, 6, 21);
    fork
      send_frame(CONTENT_RANDOM, seed + 2, 9, 6);
      for (int i = 0; i < 12; i++) axi_read(8'($urandom % 16), data, response);
    join
  endtask

  // Every input rule broken once, STATUS after each
  task automatic check_flags(bit [6:0] flags);
    wait_idle();
    stream_idle(6);
    expect_status(flags, ALL_FLAGS & ~flags);
    clear_status();
    expect_status(0, ALL_FLAGS);
  endtask

  task automatic test_input_errors();
    int columns;
    int rows;
    longint pixels_before;
    columns = 8;
    rows = 6;
    configure(columns, rows, 20);

    // noise on an idle input sets nothing, a pixel without tuser is unframed
    stream_idle(100);
    expect_status(0, ALL_FLAGS);
    repeat (3) stray_pixel();
    check_flags(UNFRAMED);

    // tuser in mid-line
    for (int r = 0; r < 5; r++) begin
      script_line(CONTENT_RANDOM, seed, r, columns, r == 0);
      script_idle(4);
    end
    script_line(CONTENT_RANDOM, seed, 5, columns, 1'b0, 3);
    script_frame(CONTENT_RANDOM, seed + 1, columns, rows);
    play_script();
    check_flags(SOF_IN_LINE);

    // tlast early, tlast missing, tlast on a one-pixel line missing
    for (int r = 0; r < rows; r++) begin
      script_line(CONTENT_RANDOM, seed, r, columns, r == 0, -1, r == 2 ? 3 : columns - 1);
      script_idle(4);
    end
    script_idle(4 * (columns + 4));
    play_script();
    check_flags(TLAST_ERR);
    for (int r = 0; r < rows; r++) begin
      script_line(CONTENT_RANDOM, seed, r, columns, r == 0, -1, r == 4 ? -1 : columns - 1);
      script_idle(4);
    end
    script_idle(4 * (columns + 4));
    play_script();
    check_flags(TLAST_ERR);
    script_line(CONTENT_RANDOM, seed, 0, columns, 1'b1, -1, 0);
    script_idle(4);
    for (int r = 1; r < rows; r++) begin
      script_line(CONTENT_RANDOM, seed, r, columns, 1'b0);
      script_idle(4);
    end
    script_idle(4 * (columns + 4));
    play_script();
    check_flags(TLAST_ERR);
    configure(1, 3, 20);
    for (int r = 0; r < 3; r++) begin
      script_line(CONTENT_RANDOM, seed, r, 1, r == 0, -1, r == 1 ? -1 : 0);
      script_idle(4);
    end
    script_idle(20);
    play_script();
    check_flags(TLAST_ERR);
    configure(columns, rows, 20);

    // a line that starts within four cycles of the last; its frame then lacks pixels and is closed by
    // the next start of frame
    for (int gap = 0; gap < 4; gap++) begin
      for (int r = 0; r < rows; r++) begin
        script_line(CONTENT_RANDOM, seed + gap, r, columns, r == 0);
        script_idle(r == 1 ? gap : 4);
      end
      script_idle(4 * (columns + 4));
      script_frame(CONTENT_RANDOM, seed + 5, columns, rows);
      play_script();
      wait_idle();
      stream_idle(6);
      expect_status(LINE_GAP | TLAST_ERR, FLUSH_CUT | UNFRAMED);
      clear_status();
    end

    // a new frame in the border slots of a line
    for (int r = 0; r < 3; r++) begin
      script_line(CONTENT_RANDOM, seed, r, columns, r == 0);
      script_idle(r == 2 ? 2 : 4);
    end
    script_frame(CONTENT_RANDOM, seed + 3, columns, rows);
    play_script();
    check_flags(LINE_GAP);

    // a frame with fewer lines
    for (int r = 0; r < 3; r++) begin
      script_line(CONTENT_RANDOM, seed, r, columns, r == 0);
      script_idle(r == 2 ? 9 : 4);
    end
    script_frame(CONTENT_RANDOM, seed + 4, columns, rows);
    play_script();
    check_flags(FRAME_SHORT);

    // a new frame during the flush, at its first, a middle and its last cycle, and one cycle after
    for (int i = 0; i < 6; i++) begin
      int idle;
      bit [6:0] flags;
      idle = (i == 0) ? 4 : (i == 1) ? 5 : (i == 2) ? 17 : (i == 3) ? 3 + 4 * (columns + 4) :
             (i == 4) ? 4 + 4 * (columns + 4) : 3;
      flags = (i < 4) ? FLUSH_CUT : (i == 4) ? 7'h00 : LINE_GAP;
      for (int r = 0; r < rows; r++) begin
        script_line(CONTENT_RANDOM, seed + i, r, columns, r == 0);
        script_idle(r == rows - 1 ? idle : 4);
      end
      script_frame(CONTENT_RANDOM, seed + 10 + i, columns, rows);
      play_script();
      check_flags(flags);
    end

    // more lines than FRAME_LINES: the extra lines are dropped and the flush completes
    configure(columns, 4, 20);
    pixels_before = output_pixels;
    for (int r = 0; r < 7; r++) begin
      script_line(CONTENT_RANDOM, seed, r, columns, r == 0);
      script_idle(4);
    end
    script_idle(4 * (columns + 4));
    play_script();
    check_flags(UNFRAMED);
    if (output_pixels - pixels_before != columns * 4) begin
      fail($sformatf("frame with extra lines gave %0d output pixels", output_pixels - pixels_before));
    end
    send_frame(CONTENT_RANDOM, seed + 20, columns, 4);
    check_flags(0);

    // frames of the stated size after all of this
    configure(columns, rows, 20);
    send_frame(CONTENT_SPECKLE, seed + 21, columns, rows);
    check_flags(0);
  endtask

  // STATUS writes against flags that the hardware sets around them
  task automatic test_status_clear();
    bit [1:0]  response;
    bit [1:0]  read_response;
    bit [31:0] data;
    longint    handshake;
    configure(1, 1, 16);

    // the clear lasts one core cycle: a flag set from the cycle after the write on stays set
    for (int source = 0; source < 2; source++) begin
      bit [6:0] flag;
      flag = (source == 0) ? UNFRAMED : TLAST_ERR;
      for (int offset = -6; offset <= 6; offset++) begin
        if (source == 0) stray_pixel();
        else pixel_at_edge(edge_count + 2, 8'($urandom), 1'b1, 1'b0);
        wait_idle();
        stream_idle(4);
        expect_status(flag);
        handshake = next_axi_edge(edge_count + 10);
        fork
          write_at_edge(handshake, ADDRESS_STATUS, 32'(flag), 4'h1, response);
          begin
            pixel_at_edge(handshake + offset, 8'($urandom), source == 1, 1'b0);
            stream_idle(1);
          end
        join
        wait_idle();
        stream_idle(4);
        axi_read(ADDRESS_STATUS, data, read_response);
        if (offset >= 1 && (data[6:0] & flag) == 0) begin
          fail($sformatf("flag 0x%02h set %0d cycles after its clear was lost", flag, offset));
        end
        if (offset <= -3 && (data[6:0] & flag) != 0) begin
          fail($sformatf("flag 0x%02h set %0d cycles pixels_before its clear survived", flag, -offset));
        end
        clear_status();
      end
    end

    // a read beside a clear returns the flags before it
    stray_pixel();
    stream_idle(6);
    handshake = next_axi_edge(edge_count + 10);
    fork
      write_at_edge(handshake, ADDRESS_STATUS, 32'h7E, 4'hF, response);
      read_at_edge(handshake, ADDRESS_STATUS, data, read_response);
    join
    if (data !== 32'(UNFRAMED)) fail($sformatf("STATUS read beside its clear gave 0x%08h", data));
    expect_read(ADDRESS_STATUS, 0);

    // only the written bits of byte lane 0 clear
    stray_pixel();
    pixel_at_edge(edge_count + 2, 8'h11, 1'b1, 1'b0);
    wait_idle();
    stream_idle(4);
    expect_status(UNFRAMED | TLAST_ERR);
    expect_write(ADDRESS_STATUS, 32'hFFFF_FF7E, 4'hE, OKAY);
    expect_status(UNFRAMED | TLAST_ERR);
    expect_write(ADDRESS_STATUS, 32'hFFFF_FF81, 4'hF, OKAY);
    expect_status(UNFRAMED | TLAST_ERR);
    expect_write(ADDRESS_STATUS, 32'(UNFRAMED), 4'h1, OKAY);
    expect_status(TLAST_ERR, UNFRAMED);
    expect_write(ADDRESS_STATUS, 32'(TLAST_ERR), 4'h1, OKAY);
    expect_status(0, ALL_FLAGS);

    // BUSY reads 1 from the edge after an accepted start of frame to the edge of the last output pixel
    configure(3, 1, 16);
    for (int offset = -2; offset <= 3; offset++) begin
      longint start;
      longint last_output;
      start = script_end_edge() + 6;
      if ((start + offset) % 2 == 0) start++;
      last_output = start + 2 + 4 + 4 * (3 + 4) + LATENCY;
      script_pad(start);
      script_frame(CONTENT_RANDOM, $urandom, 3, 1);
      read_at_edge(start + offset, ADDRESS_STATUS, data, read_response);
      if (data[0] !== (offset >= 1)) fail($sformatf("BUSY %b %0d edges after a start of frame", data[0], offset));
      read_at_edge(last_output + offset, ADDRESS_STATUS, data, read_response);
      if (data[0] !== (offset <= 0)) begin
        fail($sformatf("BUSY %b %0d edges after the last output pixel", data[0], offset));
      end
      wait_idle();
    end

    // a frame with fewer lines keeps BUSY at 1 until the next start of frame
    configure(3, 3, 16);
    script_line(CONTENT_RANDOM, seed, 0, 3, 1'b1);
    script_idle(200);
    play_script();
    expect_status(STATUS_BUSY);
    send_frame(CONTENT_RANDOM, seed, 3, 3);
    wait_idle();
    expect_status(FRAME_SHORT);
    clear_status();
    configure(1, 1, 16);

    // an AXI reset after an odd or even number of STATUS writes clears no flag
    for (int writes = 1; writes <= 4; writes++) begin
      pixel_at_edge(edge_count + 2, 8'h22, 1'b1, 1'b0);
      wait_idle();
      for (int w = 0; w < writes; w++) begin
        expect_write(ADDRESS_STATUS, 32'(UNFRAMED), 4'h1, OKAY);
        stray_pixel();
      end
      stream_idle(3);
      if (writes % 2 == 1) repeat ($urandom % 6) @(negedge core_clk);
      axi_reset(2 + writes % 2);
      stream_idle(4);
      expect_status(UNFRAMED | TLAST_ERR);
      configure(1, 1, 16);
      clear_status();
      expect_status(0, ALL_FLAGS);
    end
  endtask

  // GAIN and AXI resets around starts of frame at minimum blanking, and within a frame
  task automatic test_gain_timing();
    bit [1:0] response;
    int       columns;
    int       rows;
    int       period;
    longint   origin;
    int       gains [4] = '{0, 63, 5, 37};
    columns = 9;
    rows = 3;
    period = (rows + 4) * (columns + 4);

    // GAIN written from 13 cycles before to 9 cycles after each start of frame
    configure(columns, rows, 40);
    origin = script_end_edge();
    for (int i = 0; i < 24; i++) begin
      script_frame(i % 2 == 1 ? CONTENT_EXTREME : CONTENT_RANDOM, seed + i, columns, rows);
    end
    fork
      play_script();
      for (int i = 1; i < 24; i++) begin
        write_at_edge(next_axi_edge(origin + i * period - 14 + i), ADDRESS_GAIN, gains[i % 4], 4'hF,
                      response);
      end
    join
    wait_idle();

    // AXI resets from 10 cycles before to 10 after each start of frame
    configure(columns, rows, 50);
    origin = script_end_edge();
    for (int i = 0; i < 12; i++) begin
      script_frame(i % 2 == 1 ? CONTENT_EXTREME : CONTENT_RANDOM, seed + 30 + i, columns, rows);
    end
    fork
      play_script();
      for (int i = 1; i < 12; i++) begin
        wait_until_edge(origin + i * period - 12 + 2 * i);
        axi_reset(2 + i % 3);
        configure(columns, rows, 1 + 5 * i);
      end
    join
    wait_idle();
    stream_idle(4);
    clear_status();

    // GAIN, LINE_LENGTH and FRAME_LINES writes and an AXI reset after a start of frame
    configure(12, 10, 45);
    fork
      send_frame(CONTENT_EXTREME, seed + 50, 12, 10);
      begin
        wait_cycles(20);
        configure(5, 2, 3);
        wait_cycles(30);
        axi_reset(2);
        expect_registers(512, 512, 16);
        configure(12, 10, 60);
      end
    join
    send_frame(CONTENT_EXTREME, seed + 51, 12, 10);
    wait_idle();
    expect_status(0, ALL_FLAGS);
  endtask

  // Position of a reset in a frame of the stream script: mid-line, border slots, between lines, flush,
  // after the flush with outputs still leaving, or anywhere
  function automatic int reset_position(int position, int columns, int rows, int gap);
    case (position)
      0: return 2 * (columns + gap) + 5 + $urandom % 4;
      1: return 3 * (columns + gap) + columns + $urandom % 4;
      2: return columns + 4 + $urandom % (gap - 4);
      3: return (rows - 1) * (columns + gap) + columns + 14 + $urandom % 20;
      4: return (rows - 1) * (columns + gap) + columns + 4 + 4 * (columns + 4) + $urandom % 6;
      default: return $urandom % ((rows + 4) * (columns + gap));
    endcase
  endfunction

  task automatic check_status_access(bit [1:0] response, bit [31:0] data, bit [1:0] expected, bit is_read,
                                     string when);
    if (response !== expected || (is_read && expected == SLVERR && data !== 0)) begin
      fail($sformatf("STATUS %s %s answered %b data 0x%08h, expected %b", is_read ? "read" : "write", when,
                     response, data, expected));
    end
  endtask

  // A core reset of `length` edges in a frame, with STATUS accesses during it and on the first axi_clk
  // edge after it, and a new frame whose tuser falls `shift` edges after the first free edge
  task automatic core_reset_case(int position, bit assert_odd, int length, int shift, bit write_during);
    int        columns;
    int        rows;
    int        gap;
    int        gain;
    int        sent_columns;
    int        sent_rows;
    longint    origin;
    longint    reset_edge;
    longint    release_edge;
    longint    during;
    longint    after;
    bit [1:0]  response_during;
    bit [1:0]  response_after;
    bit [31:0] data_during;
    bit [31:0] data_after;
    columns = 12;
    rows = 6;
    gap = (position == 2) ? 10 : 4;
    gain = $urandom % 64;
    configure(columns, rows, gain);
    line_gap = gap;
    line_gap_extra = 0;
    bubble_percent = 0;
    origin = script_end_edge();
    script_frame(CONTENT_RANDOM, $urandom, columns, rows);
    script_idle(60);
    reset_edge = origin + reset_position(position, columns, rows, gap);
    if ((reset_edge % 2 == 1) != assert_odd) reset_edge++;
    release_edge = reset_edge + length;
    during = next_axi_edge(reset_edge + 2);
    after = next_axi_edge(release_edge + 2);
    script_cut(release_edge + 2 + shift);
    fork
      begin
        wait_until_edge(release_edge + 2 + shift);
        line_gap = 4;
        send_register_frame(CONTENT_RANDOM, $urandom, rows, sent_columns, sent_rows);
      end
      begin
        wait_until_edge(reset_edge);
        core_rst_n = 1'b0;
        wait_until_edge(release_edge);
        core_rst_n = 1'b1;
      end
      begin
        if (write_during) write_at_edge(during, ADDRESS_STATUS, 32'h7E, 4'hF, response_during);
        else read_at_edge(during, ADDRESS_STATUS, data_during, response_during);
      end
      begin
        if (write_during) read_at_edge(after, ADDRESS_STATUS, data_after, response_after);
        else write_at_edge(after, ADDRESS_STATUS, 32'h7E, 4'hF, response_after);
      end
    join
    check_status_access(response_during, data_during, SLVERR, !write_during, "during a core reset");
    check_status_access(response_after, data_after, OKAY, write_during, "after a core reset");
    wait_idle();
    expect_registers(columns, rows, gain);
    clear_status();
  endtask

  task automatic test_core_reset();
    int shift;
    for (int position = 0; position < 6; position++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int length = 2; length <= 3; length++) begin
          shift = (position + parity + length) % 4 - 1;
          core_reset_case(position, parity, length, shift, (position + parity) % 2 == 1);
        end
      end
    end
    for (int i = 0; i < 6; i++) begin
      core_reset_case(5, $urandom % 2, random_range(2, 24), random_range(-2, 3), $urandom % 2);
    end
    configure(16, 8, 33);
    send_frame(CONTENT_SPECKLE, seed, 16, 8);
    expect_status(0, ALL_FLAGS);
  endtask

  // An AXI reset of `length` axi_clk edges in a frame, with a transaction cut by it or started in the
  // first cycle after it. In transaction 6 a master that is not reset sees its write handshake at the
  // edge after the port's first low sample, which the reset loses without a response.
  task automatic axi_reset_case(int position, int length, int transaction, bit early_phase);
    int        columns;
    int        rows;
    int        gap;
    longint    origin;
    longint    reset_edge;
    bit [1:0]  response;
    bit [1:0]  response_b;
    bit [31:0] data;
    bit [6:0]  flags_before;
    columns = 12;
    rows = 6;
    gap = (position == 2) ? 10 : 4;
    axi_master_kept = 1'b0;
    configure(columns, rows, 1 + $urandom % 63);
    axi_master_kept = (transaction == 6);
    line_gap = gap;
    line_gap_extra = 0;
    bubble_percent = 0;
    origin = script_end_edge();
    script_frame(CONTENT_EXTREME, $urandom, columns, rows);
    script_idle(40);
    reset_edge = next_axi_edge(origin + reset_position(position, columns, rows, gap));
    fork
      play_script();
      begin
        wait_until_edge(reset_edge - early_phase);
        axi_reset(length);
        if (transaction == 5) begin
          fork
            axi_read(ADDRESS_GAIN, data, response);
            axi_write(ADDRESS_FRAME_LINES, rows, 4'hF, response_b);
          join
          if (data !== 16 || response !== OKAY || response_b !== OKAY) begin
            fail($sformatf("access after an AXI reset gave 0x%08h %b %b", data, response, response_b));
          end
        end
      end
      begin
        case (transaction)
          1: begin
            wait_until_edge(reset_edge - 3 - 2 * ($urandom % 3));
            axi_write(ADDRESS_GAIN, 2, 4'hF, response);
          end
          2: begin
            wait_until_edge(reset_edge - 3 - 2 * ($urandom % 3));
            axi_read(ADDRESS_LINE_LENGTH, data, response);
          end
          6: begin
            wait_until_edge(reset_edge - 1);
            axi_write_issue(ADDRESS_GAIN, 2, 4'hF);
          end
          3: begin
            wait_until_edge(reset_edge - 6);
            axi_write_issue(ADDRESS_GAIN, 3, 4'hF);
            axi_write_response(10, response);
          end
          4: begin
            wait_until_edge(reset_edge - 6);
            axi_read_issue(ADDRESS_STATUS);
            axi_read_response(10, data, response);
          end
          default: ;
        endcase
      end
    join
    wait_idle();
    axi_master_kept = 1'b0;
    flags_before = status_flags;
    expect_read(ADDRESS_LINE_LENGTH, 512);
    expect_read(ADDRESS_FRAME_LINES, transaction == 5 ? rows : 512);
    expect_read(ADDRESS_GAIN, 16);
    expect_status(flags_before, ALL_FLAGS & ~flags_before);
    clear_status();
  endtask

  task automatic test_axi_reset();
    bit [1:0] response;
    int       columns;
    int       rows;
    longint   handshake;
    for (int position = 0; position < 6; position++) begin
      for (int transaction = 0; transaction < 7; transaction++) begin
        axi_reset_case(position, (transaction % 2 == 0) ? 2 : random_range(2, 6), transaction,
                       (position + transaction) % 2);
      end
    end

    // an AXI reset across a LINE_LENGTH write: the next frame takes the old, the written or the reset
    // length, and its lines follow that length
    for (int offset = -8; offset <= 8; offset++) begin
      configure(12, 1, 20);
      handshake = next_axi_edge(edge_count + 12);
      fork
        write_at_edge(handshake, ADDRESS_LINE_LENGTH, 7, 4'hF, response);
        begin
          wait_until_edge(handshake + offset - random_range(1, 2));
          axi_reset(2);
        end
        begin
          wait_until_edge(handshake + offset + random_range(-2, 6));
          send_register_frame(CONTENT_RANDOM, $urandom, 1, columns, rows);
        end
      join
      if (!(shadow_columns inside {12, 7, 512})) fail($sformatf("frame took line length %0d", shadow_columns));
      if (shadow_rows > 1) begin
        configure(8, 2, 20);
        send_frame(CONTENT_RANDOM, $urandom, 8, 2);
      end
      wait_idle();
      stream_idle(4);
      clear_status();
    end
    configure(16, 8, 33);
    send_frame(CONTENT_SPECKLE, seed, 16, 8);
    expect_status(0, ALL_FLAGS);
  endtask

  // Both resets together, at random offsets and lengths, with accesses on the first free edges
  task automatic test_both_resets();
    int        columns;
    int        rows;
    int        sent_columns;
    int        sent_rows;
    longint    origin;
    longint    core_edge_low;
    longint    axi_edge_low;
    int        core_length;
    int        axi_length;
    bit [1:0]  response;
    bit [31:0] data;
    for (int i = 0; i < 20; i++) begin
      columns = random_range(1, 20);
      rows = random_range(1, 8);
      configure(columns, rows, $urandom % 64);
      line_gap = 4;
      line_gap_extra = $urandom % 3;
      bubble_percent = chance(30) ? 20 : 0;
      origin = script_end_edge();
      script_frame(CONTENT_RANDOM, $urandom, columns, rows);
      core_edge_low = origin + $urandom % (script.size() + 8);
      axi_edge_low = next_axi_edge(core_edge_low + random_range(-6, 6));
      core_length = (i < 8) ? 2 + i % 2 : random_range(2, 12);
      axi_length = (i < 8) ? 2 + (i / 2) % 2 : random_range(2, 6);
      script_cut(core_edge_low + core_length + 2 + (i % 3));
      fork
        begin
          wait_until_edge(core_edge_low + core_length + 2 + (i % 3));
          send_register_frame(CONTENT_RANDOM, $urandom, 3, sent_columns, sent_rows);
        end
        begin
          wait_until_edge(core_edge_low);
          core_rst_n = 1'b0;
          wait_until_edge(core_edge_low + core_length);
          core_rst_n = 1'b1;
        end
        begin
          wait_until_edge(axi_edge_low - (i % 2));
          axi_reset(axi_length);
          fork
            axi_read(ADDRESS_STATUS, data, response);
            axi_write(ADDRESS_LINE_LENGTH, columns, 4'hF, response);
          join
          axi_write(ADDRESS_FRAME_LINES, rows, 4'hF, response);
        end
      join
      if (shadow_rows > sent_rows) begin
        configure(columns, rows, 9);
        send_frame(CONTENT_RANDOM, $urandom, columns, rows);
      end
      wait_idle();
      stream_idle(4);
      clear_status();
    end
    configure(16, 8, 33);
    send_frame(CONTENT_SPECKLE, seed, 16, 8);
    expect_status(0, ALL_FLAGS);
  endtask

  // Random frames, broken rules, register traffic and resets
  bit traffic_done;

  task automatic random_register_traffic();
    bit [31:0] data;
    bit [1:0]  response;
    while (!traffic_done) begin
      axi_response_delay = $urandom % 4;
      case ($urandom % 6)
        0, 1: axi_read(8'($urandom % 24), data, response);
        2: axi_read(8'($urandom), data, response);
        3: axi_write(ADDRESS_GAIN, $urandom, 4'($urandom), response);
        4: axi_write(ADDRESS_STATUS, $urandom, 4'($urandom), response);
        5: begin
          if (chance(25)) axi_write(ADDRESS_HOLD, $urandom, 4'($urandom), response);
          else repeat (random_range(1, 30)) @(negedge core_clk);
        end
        default: repeat (random_range(1, 30)) @(negedge core_clk);
      endcase
    end
  endtask

  task automatic random_frame_script(int columns, int rows);
    int kind;
    int error;
    int unsigned content_seed;
    int cut_row;
    int cut_column;
    int period;
    kind = $urandom % CONTENT_KINDS;
    content_seed = $urandom;
    error = $urandom % 14;
    cut_row = $urandom % rows;
    cut_column = $urandom % columns;
    for (int r = 0; r < rows; r++) begin
      if (error == 8 && r == cut_row) begin
        script_line(kind, content_seed, r, columns, r == 0, cut_column + 1);
        script_frame(kind, content_seed + 1, columns, rows);
        return;
      end
      if (error == 9 && r == cut_row && r > 0) begin
        script_idle(random_range(0, 20));
        script_frame(kind, content_seed + 1, columns, rows);
        return;
      end
      script_line(kind, content_seed, r, columns, r == 0, -1,
                  (error == 7 && r == cut_row) ? int'($urandom % (columns + 1)) - 1 : columns - 1);
      if (error == 10 && r == cut_row && r < rows - 1) script_idle(random_range(0, 3));
      else if (r == rows - 1 && error == 11) begin
        script_idle(random_range(4, 3 + 4 * script_line_period(columns)));
        script_frame(kind, content_seed + 1, columns, rows);
        return;
      end else begin
        script_idle(line_gap + random_range(0, line_gap_extra));
      end
    end
    period = script_line_period(columns);
    if (error == 12) begin
      for (int r = 0; r < random_range(1, 3); r++) begin
        script_line(kind, content_seed, rows + r, columns, 1'b0);
        script_idle(line_gap + random_range(0, line_gap_extra));
      end
    end
    if (error == 13) begin
      script_idle(random_range(0, 4 * period));
      repeat (random_range(1, 4)) script_pixel(8'($urandom), 1'b0, 1'($urandom));
    end
    script_idle(blank_lines * period);
  endtask

  task automatic test_random();
    longint stop;
    int     columns;
    int     rows;
    int     pick;
    int     action;
    stop = edge_count + 120000;
    while (edge_count < stop) begin
      pick = $urandom % 10;
      columns = (pick < 7) ? random_range(1, 24) : (pick < 9) ? random_range(25, 64) : 512;
      rows = (columns == 512) ? random_range(1, 2) : random_range(1, 12);
      configure(columns, rows, $urandom % 64);
      line_gap = 4;
      line_gap_extra = chance(50) ? 0 : random_range(1, 12);
      bubble_percent = chance(60) ? 0 : random_range(5, 40);
      blank_lines = chance(70) ? 4 : random_range(5, 6);
      random_frame_script(columns, rows);
      action = $urandom % 20;
      traffic_done = 1'b0;
      fork
        begin
          play_script();
          traffic_done = 1'b1;
        end
        random_register_traffic();
        begin
          if (action >= 14) begin
            repeat ($urandom % (script.size() + 1)) @(negedge core_clk);
            if (action < 17) core_reset(random_range(2, 10));
            else if (action < 19) axi_reset(random_range(2, 5));
            else begin
              fork
                core_reset(random_range(2, 10));
                begin
                  repeat ($urandom % 8) @(negedge core_clk);
                  axi_reset(random_range(2, 5));
                end
              join
            end
          end
        end
      join
      if (chance(30)) begin
        bit [31:0] data;
        bit [1:0]  response;
        axi_read(ADDRESS_STATUS, data, response);
        if (chance(50)) clear_status();
      end
    end
    write_register(ADDRESS_HOLD, 0);
    configure(16, 8, 33);
    send_frame(CONTENT_SPECKLE, seed, 16, 8);
    wait_idle();
    clear_status();
    expect_status(0, ALL_FLAGS);
  endtask

  // Frame and stream cases of the reference model in tests/cases
  bit [7:0] case_input [8192];

  function automatic int open_case_file(string name);
    int    fd;
    string comment;
    fd = $fopen({"tests/cases/", name}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read tests/cases/%s", name));
      return 0;
    end
    void'($fgets(comment, fd));
    return fd;
  endfunction

  task automatic run_frame_case(string name, int columns, int rows, int gain, string input_file,
                                string output_file);
    int checked_before;
    if (columns * rows > 8192) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end
    $readmemh({"tests/cases/", input_file}, case_input, 0, columns * rows - 1);
    $readmemh({"tests/cases/", output_file}, case_output, 0, columns * rows - 1);
    configure(columns, rows, gain);
    case_columns = columns;
    case_frame = frames_started + 1;
    checked_before = case_checked;
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < columns; c++) begin
        script_pixel(case_input[r * columns + c], r == 0 && c == 0, c == columns - 1);
      end
      script_idle(4);
    end
    script_idle(4 * (columns + 4));
    play_script();
    wait_idle();
    if (case_checked - checked_before != columns * rows) begin
      fail($sformatf("case %s checked %0d of %0d output pixels", name, case_checked - checked_before,
                     columns * rows));
    end
    $display("case %s %0dx%0d gain %0d: %0d output pixels as the reference model gives", name, columns,
             rows, gain, case_checked - checked_before);
  endtask

  typedef struct {
    longint   cycle;
    bit [7:0] data;
    bit       user;
    bit       last;
    int       columns;
    int       rows;
    int       gain;
    bit       bypass;
  } case_input_t;

  task automatic run_stream_case(string name);
    case_input_t  inputs [$];
    case_input_t  beat;
    case_output_t listed;
    longint       listed_flags [$];
    int           fd;
    int           count;
    longint       cycle;
    int           bit_index;
    string        flag_name;
    bit [6:0]     flags;
    int           columns;
    int           rows;
    int           gain;
    bit           bypass;

    fd = open_case_file({name, ".in.txt"});
    if (fd == 0) return;
    while (!$feof(fd)) begin
      int fields [8];
      count = $fscanf(fd, "%d %d %d %d %d %d %d %d\n", fields[0], fields[1], fields[2], fields[3], fields[4],
                      fields[5], fields[6], fields[7]);
      if (count != 8) break;
      beat.cycle = fields[0];
      beat.data = fields[1];
      beat.user = fields[2];
      beat.last = fields[3];
      beat.columns = fields[4];
      beat.rows = fields[5];
      beat.gain = fields[6];
      beat.bypass = fields[7];
      inputs.push_back(beat);
    end
    $fclose(fd);
    fd = open_case_file({name, ".out.txt"});
    if (fd == 0) return;
    case_stream.delete();
    while (!$feof(fd)) begin
      int fields [6];
      count = $fscanf(fd, "%d %d %d %d %d %d\n", fields[0], fields[1], fields[2], fields[3], fields[4],
                      fields[5]);
      if (count != 6) break;
      listed.cycle = fields[0];
      listed.row = fields[1];
      listed.column = fields[2];
      listed.data = fields[3];
      listed.sof = fields[4];
      listed.eol = fields[5];
      case_stream.push_back(listed);
    end
    $fclose(fd);
    fd = open_case_file({name, ".flags.txt"});
    if (fd == 0) return;
    flags = '0;
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%d %d %s\n", cycle, bit_index, flag_name);
      if (count != 3) break;
      listed_flags.push_back(cycle * 8 + bit_index);
      flags[bit_index] = 1'b1;
    end
    $fclose(fd);
    if (inputs.size() == 0 || inputs[0].user != 1'b1) begin
      fail($sformatf("stream case %s does not start with a start of frame", name));
      return;
    end

    count = case_stream.size();
    configure(inputs[0].columns, inputs[0].rows, inputs[0].gain);
    write_register(ADDRESS_CONTROL, inputs[0].bypass);
    case_origin = script_end_edge() + 4;
    flag_log.delete();
    flag_log_active = 1'b1;
    case_stream_active = 1'b1;
    fork
      begin
        foreach (inputs[i]) begin
          script_pad(case_origin + inputs[i].cycle);
          script_pixel(inputs[i].data, inputs[i].user, inputs[i].last);
        end
        script_idle(1);
        play_script();
      end
      begin
        columns = inputs[0].columns;
        rows = inputs[0].rows;
        gain = inputs[0].gain;
        bypass = inputs[0].bypass;
        foreach (inputs[i]) begin
          if (inputs[i].user && i > 0 && (inputs[i].columns != columns || inputs[i].rows != rows ||
                                          inputs[i].gain != gain || inputs[i].bypass != bypass)) begin
            longint previous;
            previous = -1;
            for (int j = 0; j < i; j++) if (inputs[j].user) previous = inputs[j].cycle;
            wait_until_edge(case_origin + previous + 1);
            if (inputs[i].columns != columns) write_register(ADDRESS_LINE_LENGTH, inputs[i].columns);
            if (inputs[i].rows != rows) write_register(ADDRESS_FRAME_LINES, inputs[i].rows);
            if (inputs[i].gain != gain) write_register(ADDRESS_GAIN, inputs[i].gain);
            if (inputs[i].bypass != bypass) write_register(ADDRESS_CONTROL, inputs[i].bypass);
            if (edge_count >= case_origin + inputs[i].cycle) begin
              fail($sformatf("registers of stream case %s not written pixels_before cycle %0d", name,
                             inputs[i].cycle));
            end
            columns = inputs[i].columns;
            rows = inputs[i].rows;
            gain = inputs[i].gain;
            bypass = inputs[i].bypass;
          end
        end
      end
    join
    wait_idle();
    stream_idle(4);
    flag_log_active = 1'b0;
    case_stream_active = 1'b0;
    if (case_stream.size() != 0) begin
      fail($sformatf("stream case %s: %0d listed outputs not seen", name, case_stream.size()));
    end
    flag_log.sort();
    listed_flags.sort();
    if (flag_log != listed_flags) begin
      fail($sformatf("stream case %s: the bench's flag events differ from the reference model's", name));
      foreach (flag_log[i]) $display("  bench flag at cycle %0d bit %0d", flag_log[i] / 8, flag_log[i] % 8);
    end
    expect_status(flags, ALL_FLAGS & ~flags);
    clear_status();
    write_register(ADDRESS_CONTROL, 0);
    $display("stream case %s: %0d output pixels and %0d flag events as the reference model gives", name, count,
             listed_flags.size());
  endtask

  task automatic test_cases();
    int    fd;
    int    count;
    string name;
    string input_file;
    string output_file;
    int    columns;
    int    rows;
    int    gain;
    int    cases;
    cases = 0;
    fd = open_case_file("index.txt");
    if (fd == 0) return;
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s %d %d %d %s %s\n", name, columns, rows, gain, input_file, output_file);
      if (count != 6) break;
      run_frame_case(name, columns, rows, gain, input_file, output_file);
      cases++;
    end
    $fclose(fd);
    if (cases == 0) fail("no frame case in tests/cases/index.txt");
    case_frame = -1;
    run_stream_case("stream_frames");
    run_stream_case("stream_rule_breaks");
    run_stream_case("stream_bypass");
  endtask
