// Eight previous lines in eight byte slots of four SRAMs, and the column that enters the window
//
// Each line of a frame stays in the slot that it was written to, slot = line number mod 8, where slot s is
// the upper byte of SRAM s/2 for even s and the lower byte for odd s. Every slot reads its column from all
// four SRAMs on port B, and the data land in capture flops at E1. Port A writes the new pixel two edges
// after the read into the one byte of the one SRAM that the line's slot names, through the bit mask, while
// the other three SRAMs stay disabled. The row select then gives each window row the slot, or the new
// pixel, that the framer's registered row source names.
module eps_line_buffer
  import eps_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    read_enable,
  input  logic [8:0]                              read_address,
  input  logic [3:0]                              write_enable,
  input  logic [SLOTS-1:0]                        write_mask,
  input  logic [8:0]                              write_address,
  input  logic [1:0][PIXEL_BITS-1:0]              write_pixel,
  input  logic [PIXEL_BITS-1:0]                   new_pixel,
  input  logic [WINDOW_SIZE-1:0][ROW_SOURCE_BITS-1:0] row_source,
  output logic [WINDOW_SIZE*PIXEL_BITS-1:0]       column_pixels
);

  logic [3:0][15:0]                  read_data;
  logic [3:0][15:0]                  captured;
  logic [SLOTS-1:0][PIXEL_BITS-1:0]  slot_pixel;

  // memories, write data copy m/2 and the masks of slots 2m and 2m+1
  for (genvar m = 0; m < 4; m++) begin : gen_ram
    eps_line_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[m]),
      .write_enable  (write_enable[m]),
      .write_address (write_address),
      .write_data    ({write_pixel[m/2], write_pixel[m/2]}),
      .write_mask    ({{PIXEL_BITS{write_mask[2*m]}}, {PIXEL_BITS{write_mask[2*m+1]}}})
    );
  end

  // capture flops, straight from DOUT
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      captured <= '0;
    end else begin
      captured <= read_data;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    assign slot_pixel[s] = (s % 2 == 0) ? captured[s/2][15:8] : captured[s/2][7:0];
  end

  // row select
  always_comb begin
    for (int j = 0; j < WINDOW_SIZE; j++) begin
      if (row_source[j][SLOT_BITS]) begin
        column_pixels[PIXEL_BITS*j +: PIXEL_BITS] = new_pixel;
      end else begin
        column_pixels[PIXEL_BITS*j +: PIXEL_BITS] = slot_pixel[row_source[j][SLOT_BITS-1:0]];
      end
    end
  end

endmodule
