// Eight previous lines in two single-port SRAMs, and the column that enters the window
//
// SRAM h holds slots 4h to 4h+3, and its word w holds columns 2w and 2w+1 of each, so one read gives a
// pair of columns of all eight slots. While the framer's next column is even both SRAMs read its pair; the
// capture flops take the even column and the holding register the odd one, which the capture flops take
// on the next odd column. Cycles with an odd next column, and border cycles, are free: in them the line's
// slot writes its last completed pair of pixels through the bit mask. The row select is the two-port
// line buffer's.
module eps_line_buffer_sp
  import eps_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    s_axis_tvalid,
  input  logic                                    s_axis_tuser,
  input  logic                                    read_enable,
  input  logic [8:0]                              read_address,
  input  logic [3:0]                              write_enable,
  input  logic [SLOTS-1:0]                        write_mask,
  input  logic [8:0]                              write_address,
  input  logic [1:0][PIXEL_BITS-1:0]              write_pixel,
  input  logic [1:0]                              column_op,
  input  logic [PIXEL_BITS-1:0]                   new_pixel,
  input  logic [WINDOW_SIZE-1:0][ROW_SOURCE_BITS-1:0] row_source,
  output logic [WINDOW_SIZE*PIXEL_BITS-1:0]       column_pixels
);

  // read side, for the macro edge at the end of this cycle
  logic read_pair;
  logic free_cycle;

  assign read_pair = read_enable && !read_address[0];
  assign free_cycle = !read_pair;

  // slot at E1, from the framer
  logic pixel_in_e1;
  logic odd_in_e1;
  logic even_in_e1;
  logic border_in_e1;

  assign pixel_in_e1 = write_enable != '0;
  assign odd_in_e1 = pixel_in_e1 && write_address[0];
  assign even_in_e1 = pixel_in_e1 && !write_address[0];
  assign border_in_e1 = column_op == COLUMN_REPEAT;

  // pair being formed
  logic                                start_in_e0;
  logic [1:0][PIXEL_BITS-1:0]          even_pixel;
  logic [PIXEL_BITS-1:0]               odd_pixel;
  logic [7:0]                          pair_word;
  logic [SLOTS-1:0]                    pair_slot;
  logic                                unpaired;
  logic                                odd_pending;

  // Write request
  // A full pair is written from the E1 pixel while it is there and from the odd copy after that. The
  // half pair of an odd line goes out in its first border slot. A start of frame in E0 drops whatever
  // the old frame still had to write.
  logic want_full;
  logic want_half;
  logic write_pair;

  assign want_full = odd_in_e1 || odd_pending;
  assign want_half = unpaired && border_in_e1;
  assign write_pair = (want_full || want_half) && free_cycle && !start_in_e0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_in_e0 <= 1'b0;
      even_pixel <= '0;
      odd_pixel <= '0;
      pair_word <= '0;
      pair_slot <= '0;
      unpaired <= 1'b0;
      odd_pending <= 1'b0;
    end else begin
      start_in_e0 <= s_axis_tvalid && s_axis_tuser;
      if (even_in_e1) begin
        even_pixel <= {write_pixel[0], write_pixel[0]};
        pair_word <= write_address[8:1];
        pair_slot <= write_mask;
      end
      if (odd_in_e1 && !free_cycle) begin
        odd_pixel <= write_pixel[1];
      end
      if (start_in_e0) begin
        unpaired <= 1'b0;
        odd_pending <= 1'b0;
      end else begin
        if (even_in_e1) begin
          unpaired <= 1'b1;
        end else if (odd_in_e1 || (want_half && free_cycle)) begin
          unpaired <= 1'b0;
        end
        if (odd_in_e1) begin
          odd_pending <= !free_cycle;
        end else if (free_cycle) begin
          odd_pending <= 1'b0;
        end
      end
    end
  end

  // Write checks
  // One pair at most waits, a half pair never meets a full one, and the first border slot is free.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(odd_in_e1 && odd_pending));
      assert (!(even_in_e1 && odd_pending));
      assert (!(want_half && want_full));
      assert (!want_half || free_cycle);
      assert (!odd_in_e1 || unpaired || start_in_e0);
    end
  end

  // memories
  logic [PIXEL_BITS-1:0] odd_data;
  logic [7:0]            address;
  logic [1:0][63:0]      read_data;

  assign odd_data = odd_pending ? odd_pixel : write_pixel[1];
  assign address = read_pair ? read_address[8:1] : pair_word;

  for (genvar h = 0; h < 2; h++) begin : gen_ram
    logic        selected;
    logic        write;
    logic [63:0] write_data;
    logic [63:0] write_mask_bits;

    assign selected = pair_slot[4*h +: 4] != '0;
    assign write = write_pair && selected;

    for (genvar k = 0; k < 4; k++) begin : gen_slot_bits
      assign write_data[16*k +: 16] = {odd_data, even_pixel[h]};
      assign write_mask_bits[16*k +: 16] = {{PIXEL_BITS{pair_slot[4*h+k] && want_full}}, {PIXEL_BITS{pair_slot[4*h+k]}}};
    end

    eps_line_ram_sp u_ram (
      .clk        (clk),
      .reset_n    (reset_n),
      .enable     (read_pair || write),
      .read       (read_pair),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .write_mask (write_mask_bits),
      .border     (!read_enable),
      .read_data  (read_data[h])
    );
  end

  // Capture
  // After a read the capture flops take the even column and the holding register the odd one. On an odd
  // column the capture flops take the holding register. In border and idle cycles both keep their values,
  // so that the last column enters again and a column that no line wrote never reaches the window.
  logic                              read_done;
  logic                              odd_next;
  logic [SLOTS-1:0][PIXEL_BITS-1:0]  captured;
  logic [SLOTS-1:0][PIXEL_BITS-1:0]  holding;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_done <= 1'b0;
      odd_next <= 1'b0;
      captured <= '0;
      holding <= '0;
    end else begin
      read_done <= read_pair;
      odd_next <= read_enable && read_address[0];
      for (int s = 0; s < SLOTS; s++) begin
        if (read_done) begin
          captured[s] <= read_data[s/4][16*(s%4) +: PIXEL_BITS];
          holding[s] <= read_data[s/4][16*(s%4)+PIXEL_BITS +: PIXEL_BITS];
        end else if (odd_next) begin
          captured[s] <= holding[s];
        end
      end
    end
  end

  // row select
  always_comb begin
    for (int j = 0; j < WINDOW_SIZE; j++) begin
      if (row_source[j][SLOT_BITS]) begin
        column_pixels[PIXEL_BITS*j +: PIXEL_BITS] = new_pixel;
      end else begin
        column_pixels[PIXEL_BITS*j +: PIXEL_BITS] = captured[row_source[j][SLOT_BITS-1:0]];
      end
    end
  end

endmodule
