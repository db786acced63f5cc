// Stream source, register master and reset drivers

  // Stream settings
  int  line_gap = 4;
  int  line_gap_extra = 0;
  int  bubble_percent = 0;
  int  blank_lines = 4;
  bit  idle_noise = 1'b1;

  // Register master settings; the master is reset with the slave unless axi_master_kept is set
  int  axi_resets = 0;
  bit  axi_master_kept = 1'b0;
  int  axi_response_delay = 0;
  bit  axi_noise = 1'b1;
  int  axi_timeout = 200;

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Test code runs on falling edges of core_clk. A drive made there is sampled at edge_count + 1.
  task automatic wait_until_edge(longint target);
    while (edge_count + 1 < target) @(negedge core_clk);
  endtask

  function automatic longint next_axi_edge(longint after);
    return (after % 2 == 1) ? after : after + 1;
  endfunction

  // Stream
  typedef struct {
    bit       valid;
    bit [7:0] data;
    bit       user;
    bit       last;
  } beat_t;

  // Beats still to play; pushed on a falling edge, the first is sampled at edge_count + 1
  beat_t  script [$];

  // The player drives one beat a cycle, 1 ps after the falling edge, so that the test code on that
  // edge has already pushed its beats. Idle beats carry noise on tdata, tuser and tlast.
  initial begin : stream_player
    beat_t beat;
    forever begin
      @(negedge core_clk);
      #1ps;
      beat = '{1'b0, 8'h00, 1'b0, 1'b0};
      if (script.size() > 0) beat = script.pop_front();
      if (!beat.valid && idle_noise) beat = '{1'b0, 8'($urandom), 1'($urandom), 1'($urandom)};
      s_axis_tvalid = beat.valid;
      s_axis_tdata = beat.data;
      s_axis_tuser = beat.user;
      s_axis_tlast = beat.last;
    end
  end

  // Edge at which the next pushed beat is sampled
  function automatic longint script_end_edge();
    return edge_count + 1 + script.size();
  endfunction

  function automatic void script_idle(int cycles);
    repeat (cycles) script.push_back('{1'b0, 8'h00, 1'b0, 1'b0});
  endfunction

  function automatic void script_pixel(bit [7:0] data, bit user, bit last);
    script.push_back('{1'b1, data, user, last});
  endfunction

  // Idle beats up to edge `target`, so that the next pushed beat is sampled there
  function automatic void script_pad(longint target);
    while (script_end_edge() < target) script_idle(1);
  endfunction

  // Drop the beats that would be sampled at `stop_edge` or later
  function automatic void script_cut(longint stop_edge);
    while (script.size() > 0 && script_end_edge() > stop_edge) void'(script.pop_back());
  endfunction

  // First-pixel edge of the last line pushed, and the fewest edges between two line starts since row 0
  longint line_start_last = -1;
  longint line_start_fewest = -1;

  // The line period that the framer takes for the frame just pushed, and so its virtual rows' spacing
  function automatic int script_line_period(int columns);
    if (line_start_fewest < 0) return columns + 4;
    return (line_start_fewest < MAX_PERIOD) ? int'(line_start_fewest) : MAX_PERIOD;
  endfunction

  // `count` pixels of a line (all by default), tlast on column `last_column` (the line's end by default)
  function automatic void script_line(int kind, int unsigned content_seed, int row, int columns, bit user,
                                      int count = -1, int last_column = -2, int first_column = 0);
    if (count < 0) count = columns - first_column;
    if (last_column == -2) last_column = columns - 1;
    for (int c = first_column; c < first_column + count; c++) begin
      if (!(user && c == 0)) begin
        while (bubble_percent > 0 && chance(bubble_percent)) script_idle(1);
      end
      if (c == 0) begin
        if (row == 0) line_start_fewest = -1;
        else if (line_start_fewest < 0 || script_end_edge() - line_start_last < line_start_fewest) begin
          line_start_fewest = script_end_edge() - line_start_last;
        end
        line_start_last = script_end_edge();
      end
      script_pixel(content_pixel(kind, content_seed, row, c), user && c == 0, c == last_column);
    end
  endfunction

  // `rows` lines of `columns` pixels with their line gaps, then the frame blanking of `blank_lines` line
  // periods
  function automatic void script_frame(int kind, int unsigned content_seed, int columns, int rows,
                                       int first_row = 0);
    for (int r = first_row; r < rows; r++) begin
      script_line(kind, content_seed, r, columns, r == 0);
      script_idle(line_gap + random_range(0, line_gap_extra));
    end
    script_idle(blank_lines * script_line_period(columns));
  endfunction

  // Wait until every pushed beat has been driven; returns on the falling edge after the last
  task automatic play_script();
    if (script.size() == 0) return;
    wait (script.size() == 0);
    @(negedge core_clk);
  endtask

  task automatic stream_idle(int cycles);
    script_idle(cycles);
    play_script();
  endtask

  task automatic send_frame(int kind, int unsigned content_seed, int columns, int rows);
    script_frame(kind, content_seed, columns, rows);
    play_script();
  endtask

  // A pixel sampled at edge `target`
  task automatic pixel_at_edge(longint target, bit [7:0] data, bit user, bit last);
    wait_until_edge(target);
    script_pad(target);
    script_pixel(data, user, last);
    script_idle(1);
    play_script();
  endtask

  // A frame of the size that the registers hold when its tuser is sampled, at the next free edge, with
  // at most `max_rows` lines; a frame cut short that way stays open
  task automatic send_register_frame(int kind, int unsigned content_seed, int max_rows,
                                     output int columns, output int rows);
    int frame_rows;
    play_script();
    columns = int'(reg_line_length);
    frame_rows = int'(reg_frame_lines);
    rows = (frame_rows < max_rows) ? frame_rows : max_rows;
    for (int r = 0; r < rows; r++) begin
      script_line(kind, content_seed, r, columns, r == 0);
      script_idle(line_gap + random_range(0, line_gap_extra));
    end
    if (rows == frame_rows) script_idle(blank_lines * script_line_period(columns));
    play_script();
  endtask

  // Register master: one process for each channel, fed by the tasks below. Each step of a channel passes
  // exactly one rising edge of axi_clk and ends on a falling edge of core_clk in either half of its cycle.
  task automatic axi_next();
    @(posedge axi_clk);
    @(negedge core_clk);
    if (chance(50)) @(negedge core_clk);
  endtask

  int        write_issue_resets = 0;
  int        read_issue_resets = 0;
  bit [7:0]  write_address;
  bit [31:0] write_data;
  bit [3:0]  write_strobe;
  int        write_lead;
  int        write_issues = 0;
  int        write_issues_done = 0;
  int        write_response_wait;
  bit [1:0]  write_response_result;
  int        write_responses = 0;
  int        write_responses_done = 0;
  bit [7:0]  read_address;
  int        read_issues = 0;
  int        read_issues_done = 0;
  int        read_response_wait;
  bit [31:0] read_response_data;
  bit [1:0]  read_response_result;
  int        read_responses = 0;
  int        read_responses_done = 0;

  // Address and data valid; with write_lead > 0 awvalid comes that many steps first, below 0 wvalid
  initial begin : write_issue_server
    int waited;
    int resets;
    forever begin
      wait (write_issues != write_issues_done);
      if (!axi_rst_n && !axi_master_kept) wait (axi_rst_n);
      resets = axi_resets;
      write_issue_resets = resets;
      if (write_lead > 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = write_address;
      end else if (write_lead < 0) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = write_data;
        s_axi_wstrb = write_strobe;
      end
      repeat (write_lead < 0 ? -write_lead : write_lead) axi_next();
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = write_address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
      waited = 0;
      while (s_axi_awready !== 1'b1 && resets == axi_resets) begin
        axi_next();
        waited++;
        if (waited > axi_timeout) begin
          fail($sformatf("write to 0x%02h not accepted", write_address));
          break;
        end
      end
      if (s_axi_awready === 1'b1 && resets == axi_resets) axi_next();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (axi_noise) begin
        s_axi_awaddr = 8'($urandom);
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
      end
      write_issues_done++;
    end
  end

  initial begin : write_response_server
    int waited;
    int resets;
    forever begin
      wait (write_responses != write_responses_done);
      resets = write_issue_resets;
      write_response_result = 2'bxx;
      repeat (write_response_wait) if (resets == axi_resets) axi_next();
      s_axi_bready = (resets == axi_resets);
      waited = 0;
      while (s_axi_bvalid !== 1'b1 && resets == axi_resets) begin
        axi_next();
        waited++;
        if (waited > axi_timeout) begin
          fail("no write response");
          break;
        end
      end
      if (s_axi_bvalid === 1'b1 && resets == axi_resets) begin
        write_response_result = s_axi_bresp;
        axi_next();
      end
      s_axi_bready = 1'b0;
      write_responses_done++;
    end
  end

  initial begin : read_issue_server
    int waited;
    int resets;
    forever begin
      wait (read_issues != read_issues_done);
      if (!axi_rst_n && !axi_master_kept) wait (axi_rst_n);
      resets = axi_resets;
      read_issue_resets = resets;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = read_address;
      waited = 0;
      while (s_axi_arready !== 1'b1 && resets == axi_resets) begin
        axi_next();
        waited++;
        if (waited > axi_timeout) begin
          fail($sformatf("read of 0x%02h not accepted", read_address));
          break;
        end
      end
      if (s_axi_arready === 1'b1 && resets == axi_resets) axi_next();
      s_axi_arvalid = 1'b0;
      if (axi_noise) s_axi_araddr = 8'($urandom);
      read_issues_done++;
    end
  end

  initial begin : read_response_server
    int waited;
    int resets;
    forever begin
      wait (read_responses != read_responses_done);
      resets = read_issue_resets;
      read_response_data = 'x;
      read_response_result = 2'bxx;
      repeat (read_response_wait) if (resets == axi_resets) axi_next();
      s_axi_rready = (resets == axi_resets);
      waited = 0;
      while (s_axi_rvalid !== 1'b1 && resets == axi_resets) begin
        axi_next();
        waited++;
        if (waited > axi_timeout) begin
          fail("no read response");
          break;
        end
      end
      if (s_axi_rvalid === 1'b1 && resets == axi_resets) begin
        read_response_data = s_axi_rdata;
        read_response_result = s_axi_rresp;
        axi_next();
      end
      s_axi_rready = 1'b0;
      read_responses_done++;
    end
  end

  task automatic axi_write_issue(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, int lead = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_lead = lead;
    write_issues++;
    wait (write_issues_done == write_issues);
  endtask

  task automatic axi_write_response(int delay, output bit [1:0] response);
    write_response_wait = delay;
    write_responses++;
    wait (write_responses_done == write_responses);
    response = write_response_result;
  endtask

  task automatic axi_read_issue(bit [7:0] address);
    read_address = address;
    read_issues++;
    wait (read_issues_done == read_issues);
  endtask

  task automatic axi_read_response(int delay, output bit [31:0] data, output bit [1:0] response);
    read_response_wait = delay;
    read_responses++;
    wait (read_responses_done == read_responses);
    data = read_response_data;
    response = read_response_result;
  endtask

  // A whole write or read; the response is dropped when an AXI reset came first
  task automatic axi_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response,
                           input int lead = 0);
    axi_write_issue(address, data, strobe, lead);
    response = 2'bxx;
    if (write_issue_resets == axi_resets) axi_write_response(random_range(0, axi_response_delay), response);
  endtask

  task automatic axi_read(bit [7:0] address, output bit [31:0] data, output bit [1:0] response);
    axi_read_issue(address);
    data = 'x;
    response = 2'bxx;
    if (read_issue_resets == axi_resets) axi_read_response(random_range(0, axi_response_delay), data, response);
  endtask

  // A write or read whose handshake falls on axi edge `target` (odd): ready rises one axi edge after valid
  task automatic write_at_edge(longint target, bit [7:0] address, bit [31:0] data, bit [3:0] strobe,
                               output bit [1:0] response);
    wait_until_edge(target - 2);
    axi_write(address, data, strobe, response);
  endtask

  task automatic read_at_edge(longint target, bit [7:0] address, output bit [31:0] data,
                              output bit [1:0] response);
    wait_until_edge(target - 2);
    axi_read(address, data, response);
  endtask

  // Writes and reads that the test expects to succeed, with their own result check
  task automatic expect_write(bit [7:0] address, bit [31:0] value, bit [3:0] strobe,
                              bit [1:0] expected_response);
    bit [1:0] response;
    axi_write(address, value, strobe, response);
    if (response !== expected_response) begin
      fail($sformatf("write 0x%08h strobe %b to 0x%02h answered %b, expected %b", value, strobe, address,
                     response, expected_response));
    end
  endtask

  task automatic expect_read(bit [7:0] address, bit [31:0] value, bit [1:0] expected_response = OKAY);
    bit [31:0] data;
    bit [1:0]  response;
    axi_read(address, data, response);
    if (data !== value || response !== expected_response) begin
      fail($sformatf("read 0x%02h gave 0x%08h %b, expected 0x%08h %b", address, data, response, value,
                     expected_response));
    end
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    expect_write(address, data, 4'hF, OKAY);
  endtask

  task automatic configure(int columns, int rows, int gain);
    for (int i = 0; i < 3; i++) begin
      write_register(8'(4 * i), (i == 0) ? columns : (i == 1) ? rows : gain);
    end
  endtask

  task automatic expect_registers(int columns, int rows, int gain);
    for (int i = 0; i < 3; i++) begin
      expect_read(8'(4 * i), (i == 0) ? columns : (i == 1) ? rows : gain);
    end
  endtask

  // STATUS reads of expect_status, kept while status_recording is set
  bit       status_recording = 1'b0;
  bit [6:0] status_seen [$];

  // STATUS holds at least `present` and none of `absent`
  task automatic expect_status(bit [6:0] present, bit [6:0] absent = 7'h00);
    bit [31:0] data;
    bit [1:0]  response;
    axi_read(ADDRESS_STATUS, data, response);
    if (status_recording) status_seen.push_back(data[6:0]);
    if (response !== OKAY || (data[6:0] & present) != present || (data[6:0] & absent) != 0) begin
      fail($sformatf("STATUS 0x%02h %b, expected set 0x%02h and clear 0x%02h", data, response, present,
                     absent));
    end
  endtask

  task automatic clear_status();
    write_register(ADDRESS_STATUS, 32'h7E);
  endtask

  // Resets: `edges` rising edges of the reset's own clock sample the port low
  task automatic core_reset(int edges);
    core_rst_n = 1'b0;
    repeat (edges) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The master is reset with the slave: its valid and ready outputs fall with the port, and it starts
  // nothing while the port is low
  task automatic axi_reset(int edges);
    axi_rst_n = 1'b0;
    if (!axi_master_kept) begin
      axi_resets++;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end
    repeat (edges) @(posedge axi_clk);
    @(negedge core_clk);
    if (chance(50)) @(negedge core_clk);
    axi_rst_n = 1'b1;
  endtask

  // Wait until the stream is played, the framer is idle and every output has left
  task automatic wait_idle();
    int waited;
    play_script();
    waited = 0;
    while (framer_state != STATE_IDLE || expected_queue.size() > 0 || flag_events.size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 300000) begin
        fail($sformatf("framer state %0d, %0d outputs and %0d flag events still due", framer_state,
                       expected_queue.size(), flag_events.size()));
        break;
      end
    end
  endtask
