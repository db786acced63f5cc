// 9x9 filter window with the squares of its pixels
//
// Each new column is squared once on its way in, and every window cell keeps its pixel and square
// side by side, so the squares shift with their pixels. Only the 77 cells that a direction tap uses,
// or that shift into such a cell, are built, and the centre cell has copies because all eight
// direction units read it. A LOAD fills the centre and east columns and shifts the west ones, which
// hold the first column of the row after the four slots that precede its first output.
module eps_window
  import eps_pkg::*;
#(
  parameter int CENTRE_COPIES = 3
)
(
  input  logic                                                  clk,
  input  logic [1:0]                                            column_op,
  input  logic [WINDOW_SIZE*PIXEL_BITS-1:0]                     column_pixels,
  output logic [POSITIONS-1:0][PIXEL_BITS-1:0]                  position_pixels,
  output logic [POSITIONS-1:0][SQUARE_BITS-1:0]                 position_squares,
  output logic [CENTRE_COPIES-1:0][PIXEL_BITS-1:0]              centre_pixels,
  output logic [CENTRE_COPIES-1:0][SQUARE_BITS-1:0]             centre_squares
);

  localparam int CENTRE = WINDOW_SIZE / 2;

  // leftmost cell that a row needs
  function automatic int first_column(input int row);
    int result;
    result = WINDOW_SIZE - 1;
    for (int i = 0; i < POSITIONS; i++) begin
      if (POSITION_DY[i] + CENTRE == row && POSITION_DX[i] + CENTRE < result) begin
        result = POSITION_DX[i] + CENTRE;
      end
    end
    return result;
  endfunction

  // cell number of (column, row), rows stored one after another
  function automatic int cell_index(input int column, input int row);
    int result;
    result = 0;
    for (int j = 0; j < row; j++) begin
      result = result + WINDOW_SIZE - first_column(j);
    end
    return result + column - first_column(row);
  endfunction

  localparam int CELLS = cell_index(WINDOW_SIZE - 1, WINDOW_SIZE - 1) + 1;
  localparam int CENTRE_CELL = cell_index(CENTRE, CENTRE);

  logic [WINDOW_SIZE-1:0][PIXEL_BITS-1:0]  column_pixel;
  logic [WINDOW_SIZE-1:0][SQUARE_BITS-1:0] column_square;
  logic [CELLS-1:0][PIXEL_BITS-1:0]        pixel;
  logic [CELLS-1:0][SQUARE_BITS-1:0]       square;

  (* keep *) logic [CENTRE_COPIES-1:0][PIXEL_BITS-1:0]  centre_pixel;
  (* keep *) logic [CENTRE_COPIES-1:0][SQUARE_BITS-1:0] centre_square;

  // column squarers
  for (genvar j = 0; j < WINDOW_SIZE; j++) begin : gen_square
    assign column_pixel[j] = column_pixels[j*PIXEL_BITS +: PIXEL_BITS];
    assign column_square[j] = SQUARE_BITS'(column_pixel[j]) * SQUARE_BITS'(column_pixel[j]);
  end

  // window cells
  for (genvar j = 0; j < WINDOW_SIZE; j++) begin : gen_row
    for (genvar p = first_column(j); p < WINDOW_SIZE; p++) begin : gen_cell
      localparam int CELL = cell_index(p, j);

      if (p == WINDOW_SIZE - 1) begin : gen_east
        always_ff @(posedge clk) begin
          if (column_op == COLUMN_SHIFT || column_op == COLUMN_LOAD) begin
            pixel[CELL] <= column_pixel[j];
            square[CELL] <= column_square[j];
          end
        end
      end else if (p == CENTRE && j == CENTRE) begin : gen_centre
        assign pixel[CELL] = centre_pixel[0];
        assign square[CELL] = centre_square[0];
      end else if (p >= CENTRE) begin : gen_loaded
        always_ff @(posedge clk) begin
          if (column_op == COLUMN_LOAD) begin
            pixel[CELL] <= column_pixel[j];
            square[CELL] <= column_square[j];
          end else if (column_op != COLUMN_HOLD) begin
            pixel[CELL] <= pixel[CELL+1];
            square[CELL] <= square[CELL+1];
          end
        end
      end else begin : gen_shifted
        always_ff @(posedge clk) begin
          if (column_op != COLUMN_HOLD) begin
            pixel[CELL] <= pixel[CELL+1];
            square[CELL] <= square[CELL+1];
          end
        end
      end
    end
  end

  // centre cell and its copies
  for (genvar c = 0; c < CENTRE_COPIES; c++) begin : gen_centre_copy
    always_ff @(posedge clk) begin
      if (column_op == COLUMN_LOAD) begin
        centre_pixel[c] <= column_pixel[CENTRE];
        centre_square[c] <= column_square[CENTRE];
      end else if (column_op != COLUMN_HOLD) begin
        centre_pixel[c] <= pixel[CENTRE_CELL+1];
        centre_square[c] <= square[CENTRE_CELL+1];
      end
    end
  end

  // used positions, with copy 0 of the centre
  for (genvar i = 0; i < POSITIONS; i++) begin : gen_position
    localparam int CELL = cell_index(POSITION_DX[i] + CENTRE, POSITION_DY[i] + CENTRE);

    assign position_pixels[i] = pixel[CELL];
    assign position_squares[i] = square[CELL];
  end

  assign centre_pixels = centre_pixel;
  assign centre_squares = centre_square;

endmodule
