// Row select checks, bound into the framer and the line buffer

module eps_framer_row_checks
  import eps_pkg::*;
(
  input logic                                    clk,
  input logic                                    reset_n,
  input logic [3:0]                              slot_rows,
  input logic                                    slot_flush,
  input logic [WINDOW_SIZE-1:0][ROW_SOURCE_BITS-1:0] row_source
);

  // virtual row at E1, where the codes that slot_flush chose are registered
  logic virtual_row;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      virtual_row <= 1'b0;
    end else begin
      virtual_row <= slot_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (slot_rows <= 4'd8)
        else $error("row check: slot_rows is %0d, above 8", slot_rows);
      for (int j = 0; j < WINDOW_SIZE; j++) begin
        assert (!(virtual_row && row_source[j][SLOT_BITS]))
          else $error("row check: window row %0d takes the new pixel in a virtual row", j);
      end
    end
  end

endmodule

module eps_line_buffer_row_checks
  import eps_pkg::*;
(
  input logic                                    clk,
  input logic                                    reset_n,
  input logic [3:0][15:0]                        captured,
  input logic [PIXEL_BITS-1:0]                   new_pixel,
  input logic [WINDOW_SIZE-1:0][ROW_SOURCE_BITS-1:0] row_source,
  input logic [WINDOW_SIZE*PIXEL_BITS-1:0]       column_pixels
);

  // slot s is the upper byte of captured[s/2] for even s and the lower byte for odd s
  function automatic logic [PIXEL_BITS-1:0] source_pixel(logic [ROW_SOURCE_BITS-1:0] source);
    logic [SLOT_BITS-1:0] slot;
    slot = source[SLOT_BITS-1:0];
    if (source[SLOT_BITS]) begin
      return new_pixel;
    end
    return slot[0] ? captured[slot / 2][7:0] : captured[slot / 2][15:8];
  endfunction

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int j = 0; j < WINDOW_SIZE; j++) begin
        assert (column_pixels[PIXEL_BITS*j +: PIXEL_BITS] == source_pixel(row_source[j]))
          else $error("row check: window row %0d is %02h, where source %h gives %02h", j,
                      column_pixels[PIXEL_BITS*j +: PIXEL_BITS], row_source[j], source_pixel(row_source[j]));
      end
    end
  end

endmodule

bind eps_framer eps_framer_row_checks u_row_checks (
  .clk        (clk),
  .reset_n    (reset_n),
  .slot_rows  (slot_rows),
  .slot_flush (slot_flush),
  .row_source (row_source)
);

bind eps_line_buffer eps_line_buffer_row_checks u_row_checks (
  .clk           (clk),
  .reset_n       (reset_n),
  .captured      (captured),
  .new_pixel     (new_pixel),
  .row_source    (row_source),
  .column_pixels (column_pixels)
);
