// Pixel input framing, slot generation and line-buffer addressing
//
// The framer takes the pixel stream straight into its state at E0 and classifies every core cycle
// as a pixel slot, a border slot, a virtual pixel slot or an empty cycle. Its column and row
// counters always hold the position of the next possible slot, so the counter is the SRAM read
// address for the next edge. After the last line of a frame it runs four virtual rows of
// LINE_LENGTH + 4 slots on its own, one every line period of the input, and it reports every broken input
// rule as a one-cycle event.
// At E1 it names the line-buffer slot that each window row takes, and the one SRAM byte that a pixel
// slot writes.
module eps_framer
  import eps_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // pixel input
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic [7:0]  s_axis_tdata,

  // registers, copied at every start of frame
  input  logic [9:0]  line_length,
  input  logic [10:0] frame_lines,
  input  logic [5:0]  gain,
  input  logic        bypass,
  input  logic        hold,

  // line-buffer read for the next edge
  output logic        read_enable,
  output logic [8:0]  read_address,

  // slot at E1
  output logic [3:0]  write_enable,
  output logic [7:0]  write_mask,
  output logic [8:0]  write_address,
  output logic [1:0][7:0] write_pixel,
  output logic [7:0]  new_pixel,
  output logic [WINDOW_SIZE-1:0][ROW_SOURCE_BITS-1:0] row_source,
  output logic [1:0]  column_op,
  output logic        marker_valid,
  output logic        marker_sof,
  output logic        marker_eol,
  output logic [5:0]  marker_gain,
  output logic        marker_bypass,

  // status
  output logic [5:0]  error_events,
  output logic        frame_open,
  output logic        slots_pending
);

  typedef enum logic [2:0] {
    IDLE,
    LINE,
    BORDER,
    GAP,
    FLUSH
  } state_t;

  typedef enum logic [1:0] {
    SLOT_NONE,
    SLOT_PIXEL,
    SLOT_VIRTUAL,
    SLOT_BORDER
  } slot_t;

  // event bits, in STATUS order
  localparam int SOF_IN_LINE = 0;
  localparam int LINE_GAP = 1;
  localparam int FRAME_SHORT = 2;
  localparam int FLUSH_CUT = 3;
  localparam int UNFRAMED = 4;
  localparam int TLAST_ERROR = 5;

  state_t      state;
  logic [9:0]  column;
  logic [10:0] row;
  logic [9:0]  line_length_shadow;
  logic [10:0] frame_lines_shadow;
  logic [5:0]  gain_shadow;
  logic        bypass_shadow;
  logic        settings_copied;

  // slot at E0
  slot_t       slot_kind;
  logic [9:0]  slot_column;
  logic [3:0]  slot_rows;
  logic [2:0]  slot_line;
  logic        slot_flush;
  logic [1:0]  slot_past;
  logic        slot_eol;
  logic [7:0]  slot_pixel;

  // position tests, from flops only
  logic [9:0]  column_plus_one;
  logic        last_pixel;
  logic        last_border;
  logic        last_row;
  logic        last_virtual_row;
  logic        in_border;
  logic        flush_reads_next;
  logic [3:0]  rows_clamped;
  logic        single_column_frame;

  assign column_plus_one = column + 10'd1;
  assign last_pixel = column_plus_one == line_length_shadow;
  assign last_border = column == line_length_shadow + 10'd3;
  assign last_row = row + 11'd1 == frame_lines_shadow;
  assign last_virtual_row = row == frame_lines_shadow + 11'd3;
  assign in_border = column >= line_length_shadow;
  assign flush_reads_next = last_border | (!in_border && !last_pixel);
  assign rows_clamped = (row > 11'd8) ? 4'd8 : row[3:0];

  // Row timing
  // The virtual rows follow one another at the frame's shortest line period, so that they take the place
  // of the input's idle lines, and a late line or a bubble cannot stretch the flush. A start of frame
  // clears the period, and a cleared period runs a one-row frame's virtual rows back to back. The timer
  // stops at its top value, and so does the period.
  localparam int TIMER_BITS = 16;

  logic [TIMER_BITS-1:0] row_timer;
  logic [TIMER_BITS-1:0] line_period;
  logic [TIMER_BITS:0]   row_timer_plus_one;
  logic [TIMER_BITS-1:0] row_period;
  logic                  period_shorter;
  logic                  row_due;
  logic                  flush_waits;

  assign row_timer_plus_one = {1'b0, row_timer} + 1'b1;
  assign row_period = row_timer_plus_one[TIMER_BITS] ? '1 : row_timer_plus_one[TIMER_BITS-1:0];
  assign period_shorter = line_period == '0 || row_period < line_period;
  assign row_due = row_timer_plus_one >= {1'b0, line_period};
  assign flush_waits = column == '0 && !row_due;

  // input classification
  logic accepted;
  logic start;
  logic pixel;

  assign accepted = s_axis_tvalid;
  assign start = s_axis_tvalid & s_axis_tuser;
  assign pixel = s_axis_tvalid & !s_axis_tuser;

  // Settings of a new frame. A start of frame keeps the copies of the frame before while HOLD is 1, except
  // the first one after a reset, which has no copies to keep. A kept line length also decides a
  // single-pixel line.
  logic settings_load;

  assign settings_load = start & !(hold & settings_copied);
  assign single_column_frame = settings_load ? line_length == 10'd1 : line_length_shadow == 10'd1;

  // next state
  state_t      state_next;
  logic [9:0]  column_next;
  logic [10:0] row_next;
  slot_t       slot_kind_next;
  logic        row_begins;
  logic        period_load;
  logic        taken;
  logic        expect_last;
  logic        read_enable_next;
  logic [5:0]  events_next;

  always_comb begin
    state_next = state;
    column_next = column;
    row_next = row;
    slot_kind_next = SLOT_NONE;
    row_begins = 1'b0;
    period_load = 1'b0;
    taken = 1'b0;
    expect_last = last_pixel;
    events_next = '0;

    unique case (state)
      IDLE: begin
        events_next[UNFRAMED] = pixel;
      end

      LINE: begin
        events_next[SOF_IN_LINE] = start;
        if (pixel) begin
          slot_kind_next = SLOT_PIXEL;
          taken = 1'b1;
          column_next = column_plus_one;
          if (last_pixel) begin
            state_next = BORDER;
          end
        end
      end

      BORDER: begin
        events_next[LINE_GAP] = accepted;
        slot_kind_next = SLOT_BORDER;
        column_next = column_plus_one;
        if (last_border) begin
          column_next = '0;
          row_next = row + 11'd1;
          state_next = last_row ? FLUSH : GAP;
        end
      end

      GAP: begin
        events_next[FRAME_SHORT] = start;
        if (pixel) begin
          slot_kind_next = SLOT_PIXEL;
          row_begins = 1'b1;
          period_load = 1'b1;
          taken = 1'b1;
          column_next = column_plus_one;
          state_next = last_pixel ? BORDER : LINE;
        end
      end

      FLUSH: begin
        events_next[FLUSH_CUT] = start;
        events_next[UNFRAMED] = pixel;
        if (!flush_waits) begin
          slot_kind_next = in_border ? SLOT_BORDER : SLOT_VIRTUAL;
          row_begins = column == '0;
          column_next = column_plus_one;
          if (last_border) begin
            column_next = '0;
            row_next = row + 11'd1;
            if (last_virtual_row) begin
              row_next = '0;
              state_next = IDLE;
            end
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // A start of frame overrides whatever the old frame had left.
    if (start) begin
      slot_kind_next = SLOT_PIXEL;
      row_begins = 1'b1;
      taken = 1'b1;
      expect_last = single_column_frame;
      column_next = 10'd1;
      row_next = '0;
      state_next = single_column_frame ? BORDER : LINE;
    end

    events_next[TLAST_ERROR] = taken && (s_axis_tlast != expect_last);

    unique case (state_next)
      BORDER: read_enable_next = 1'b0;
      FLUSH: read_enable_next = flush_reads_next || (state == FLUSH && flush_waits);
      default: read_enable_next = 1'b1;
    endcase
  end

  // E0: state, counters, shadows and the slot
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      column <= '0;
      row <= '0;
      row_timer <= '0;
      line_period <= '0;
      read_enable <= 1'b0;
      line_length_shadow <= '0;
      frame_lines_shadow <= '0;
      gain_shadow <= '0;
      bypass_shadow <= 1'b0;
      settings_copied <= 1'b0;
      slot_kind <= SLOT_NONE;
      slot_column <= '0;
      slot_rows <= '0;
      slot_line <= '0;
      slot_flush <= 1'b0;
      slot_past <= '0;
      slot_eol <= 1'b0;
      slot_pixel <= '0;
      error_events <= '0;
    end else begin
      state <= state_next;
      column <= column_next;
      row <= row_next;
      if (row_begins) begin
        row_timer <= '0;
      end else if (state != IDLE && row_timer != '1) begin
        row_timer <= row_timer + 1'b1;
      end
      if (start) begin
        line_period <= '0;
      end else if (period_load && period_shorter) begin
        line_period <= row_period;
      end
      read_enable <= read_enable_next;
      if (settings_load) begin
        line_length_shadow <= line_length;
        frame_lines_shadow <= frame_lines;
        gain_shadow <= gain;
        bypass_shadow <= bypass;
      end
      if (start) begin
        settings_copied <= 1'b1;
      end
      slot_kind <= slot_kind_next;
      slot_column <= start ? 10'd0 : column;
      slot_rows <= start ? 4'd0 : rows_clamped;
      slot_line <= start ? 3'd0 : row[2:0];
      slot_flush <= !start && state == FLUSH;
      slot_past <= row[1:0] - frame_lines_shadow[1:0];
      slot_eol <= slot_kind_next == SLOT_BORDER && last_border;
      slot_pixel <= s_axis_tdata;
      error_events <= events_next;
    end
  end

  assign read_address = column[8:0];

  // Read checks
  // The read enable leaves reset at 0 in IDLE, so IDLE is not checked. The slot that follows IDLE is
  // pixel (0, 0) of a frame, which takes no SRAM data.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      if (slot_kind_next == SLOT_BORDER) begin
        assert (!read_enable);
      end
      if (state == LINE || state == GAP || slot_kind_next == SLOT_VIRTUAL) begin
        assert (read_enable);
      end
    end
  end

  // E1: column operation and markers
  logic slot_present;
  logic slot_outputs;

  assign slot_present = slot_kind != SLOT_NONE;
  assign slot_outputs = slot_present && slot_rows >= 4'd4 && slot_column >= 10'd4;

  // Row sources
  // Row j of a frame line n takes line max(n - j, 0), and from a virtual line, which writes nothing, at
  // most the last line F - 1. Line m lies in slot m mod 8. Row 0 and every row of line 0 take the new
  // pixel; border slots read nothing, so their sources only follow their line's.
  logic [WINDOW_SIZE-1:0][ROW_SOURCE_BITS-1:0] row_source_next;

  for (genvar j = 0; j < WINDOW_SIZE; j++) begin : gen_row_source
    logic [3:0] rows_back;
    logic [3:0] lines_back;
    logic       take_new;

    assign rows_back = (4'(j) < slot_rows) ? 4'(j) : slot_rows;
    assign lines_back = (slot_flush && rows_back <= 4'(slot_past)) ? 4'(slot_past) + 4'd1 : rows_back;
    assign take_new = !slot_flush && (j == 0 || slot_rows == 4'd0);
    assign row_source_next[j] = take_new ? {1'b1, 3'd0} : {1'b0, slot_line - lines_back[2:0]};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      column_op <= COLUMN_HOLD;
      marker_valid <= 1'b0;
      marker_sof <= 1'b0;
      marker_eol <= 1'b0;
      marker_gain <= '0;
      marker_bypass <= 1'b0;
      write_enable <= '0;
      write_mask <= '0;
      write_address <= '0;
      write_pixel <= '0;
      new_pixel <= '0;
      row_source <= '0;
    end else begin
      unique case (slot_kind)
        SLOT_NONE: column_op <= COLUMN_HOLD;
        SLOT_BORDER: column_op <= COLUMN_REPEAT;
        default: column_op <= (slot_column == 10'd0) ? COLUMN_LOAD : COLUMN_SHIFT;
      endcase
      marker_valid <= slot_outputs;
      marker_sof <= slot_outputs && slot_rows == 4'd4 && slot_column == 10'd4;
      marker_eol <= slot_outputs && slot_eol;
      marker_gain <= gain_shadow;
      marker_bypass <= bypass_shadow;
      for (int m = 0; m < 4; m++) begin
        write_enable[m] <= slot_kind == SLOT_PIXEL && slot_line[2:1] == 2'(m);
      end
      for (int slot = 0; slot < 8; slot++) begin
        write_mask[slot] <= slot_line == 3'(slot);
      end
      write_address <= slot_column[8:0];
      write_pixel <= {slot_pixel, slot_pixel};
      new_pixel <= slot_pixel;
      row_source <= row_source_next;
    end
  end

  // Reset checks
  // Every control flop clears as soon as the internal reset asserts, and none may move while it is held.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assert (state == IDLE && !read_enable && slot_kind == SLOT_NONE && error_events == '0);
      assert (column_op == COLUMN_HOLD && !marker_valid && write_enable == '0);
    end
  end

  // activity
  assign frame_open = state != IDLE;
  assign slots_pending = slot_present || column_op != COLUMN_HOLD;

endmodule
