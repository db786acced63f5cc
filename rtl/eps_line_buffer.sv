// Eight previous lines in four SRAMs, and the column that enters the window
//
// Every slot reads its column from port B, and the data land in capture flops at E1. Port A writes
// the column back two edges after the read, shifted down by one line, so line 8 drops out and the
// new pixel becomes line 1. The vertical border multiplexer then gives window row j the line
// min(j, rows_since_sof), which replicates the first row of a frame upward.
module eps_line_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [7:0]  new_pixel,
  input  logic        virtual_slot,
  input  logic [3:0]  rows_since_sof,
  output logic [71:0] column_pixels
);

  logic [3:0][15:0] read_data;
  logic [3:0][15:0] captured;
  logic [3:0][15:0] write_data;
  logic [8:0][7:0]  line;

  // memories
  for (genvar m = 0; m < 4; m++) begin : gen_ram
    eps_line_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[m]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[m])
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

  // lines of the column, line 0 is the new row
  assign line[0] = virtual_slot ? captured[0][15:8] : new_pixel;

  for (genvar m = 0; m < 4; m++) begin : gen_line
    assign line[2*m+1] = captured[m][15:8];
    assign line[2*m+2] = captured[m][7:0];
  end

  // Write-back shifted by one line. The new byte passes one multiplexer, because a virtual
  // slot writes line 1 again, and the negative DIN setup of the macro leaves room for it.
  assign write_data[0] = {line[0], line[1]};
  assign write_data[1] = {line[2], line[3]};
  assign write_data[2] = {line[4], line[5]};
  assign write_data[3] = {line[6], line[7]};

  // vertical border multiplexer
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      column_pixels[8*j +: 8] = line[j];
      for (int m = 0; m < j; m++) begin
        if (rows_since_sof == 4'(m)) begin
          column_pixels[8*j +: 8] = line[m];
        end
      end
    end
  end

endmodule
