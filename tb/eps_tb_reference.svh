// Reference filter and test image content

  // Direction taps (dx, dy) for k = -4 .. 4, dy > 0 points to earlier rows
  localparam int TAP_DX [8][9] = '{
    '{-4, -3, -2, -1, 0,  1,  2,  3,  4},
    '{-4, -3, -2, -1, 0,  1,  2,  3,  4},
    '{-4, -3, -2, -1, 0,  1,  2,  3,  4},
    '{-2, -1, -1,  0, 0,  0,  1,  1,  2},
    '{ 0,  0,  0,  0, 0,  0,  0,  0,  0},
    '{ 2,  1,  1,  0, 0,  0, -1, -1, -2},
    '{ 4,  3,  2,  1, 0, -1, -2, -3, -4},
    '{ 4,  3,  2,  1, 0, -1, -2, -3, -4}
  };
  localparam int TAP_DY [8][9] = '{
    '{ 0,  0,  0,  0, 0,  0,  0,  0,  0},
    '{-2, -1, -1,  0, 0,  0,  1,  1,  2},
    '{-4, -3, -2, -1, 0,  1,  2,  3,  4},
    '{-4, -3, -2, -1, 0,  1,  2,  3,  4},
    '{-4, -3, -2, -1, 0,  1,  2,  3,  4},
    '{-4, -3, -2, -1, 0,  1,  2,  3,  4},
    '{-4, -3, -2, -1, 0,  1,  2,  3,  4},
    '{-2, -1, -1,  0, 0,  0,  1,  1,  2}
  };
  localparam int WEIGHT [9] = '{1, 8, 28, 56, 70, 56, 28, 8, 1};

  // Current input frame as the framer takes it
  bit [7:0] image [1024][512];
  int       image_columns = 512;
  int       image_rows = 512;

  // Filter statistics, for the content checks of some runs
  int direction_count [8];
  int tie_count = 0;
  int clamp_low_count = 0;
  int clamp_high_count = 0;

  function automatic int image_pixel(int row, int column);
    if (row < 0) row = 0;
    if (row > image_rows - 1) row = image_rows - 1;
    if (column < 0) column = 0;
    if (column > image_columns - 1) column = image_columns - 1;
    return int'(image[row][column]);
  endfunction

  function automatic int direction_result(int row, int column, int direction, int gain,
                                          output int unclamped);
    int across;
    int sum;
    int x_center;
    int x_a;
    int x_b;
    across = (direction + 4) % 8;
    sum = 0;
    for (int k = 0; k < 9; k++) begin
      sum += WEIGHT[k] * image_pixel(row - TAP_DY[direction][k], column + TAP_DX[direction][k]);
    end
    x_center = image_pixel(row, column);
    x_a = image_pixel(row - TAP_DY[across][5], column + TAP_DX[across][5]);
    x_b = image_pixel(row - TAP_DY[across][3], column + TAP_DX[across][3]);
    sum += 16 * gain * (2 * x_center - x_a - x_b);
    unclamped = (sum + 128) >>> 8;
    if (unclamped < 0) return 0;
    if (unclamped > 255) return 255;
    return unclamped;
  endfunction

  // Output pixel (row, column) of the current frame
  function automatic bit [7:0] reference_pixel(int row, int column, int gain);
    longint variance [8];
    int     best;
    int     result;
    int     unclamped;
    int     other;
    int     other_unclamped;
    for (int d = 0; d < 8; d++) begin
      longint s1;
      longint s2;
      s1 = 0;
      s2 = 0;
      for (int k = 0; k < 9; k++) begin
        int x;
        x = image_pixel(row - TAP_DY[d][k], column + TAP_DX[d][k]);
        s1 += x;
        s2 += x * x;
      end
      variance[d] = 9 * s2 - s1 * s1;
    end
    best = 0;
    for (int d = 1; d < 8; d++) begin
      if (variance[d] < variance[best]) best = d;
    end
    result = direction_result(row, column, best, gain, unclamped);
    direction_count[best]++;
    if (unclamped < 0) clamp_low_count++;
    if (unclamped > 255) clamp_high_count++;
    for (int d = best + 1; d < 8; d++) begin
      if (variance[d] == variance[best]) begin
        other = direction_result(row, column, d, gain, other_unclamped);
        if (other != result) begin
          tie_count++;
          break;
        end
      end
    end
    return result[7:0];
  endfunction

  // Test content
  localparam int CONTENT_SPECKLE = 0;
  localparam int CONTENT_RANDOM = 1;
  localparam int CONTENT_BINARY = 2;
  localparam int CONTENT_CONSTANT = 3;
  localparam int CONTENT_EDGE = 4;
  localparam int CONTENT_LINE = 5;
  localparam int CONTENT_EXTREME = 6;
  localparam int CONTENT_RAMP = 7;
  localparam int CONTENT_STRIPES = 8;
  localparam int CONTENT_KINDS = 9;

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned x;
    x = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic int clamp_byte(int value);
    if (value < 0) return 0;
    if (value > 255) return 255;
    return value;
  endfunction

  // Content of pixel (row, column); the direction of edges and lines is picked by the seed
  function automatic bit [7:0] content_pixel(int kind, int unsigned content_seed, int row, int column);
    int unsigned h;
    int direction;
    int x;
    int y;
    int side;
    int base;
    h = mix(content_seed, row, column);
    direction = content_seed % 8;
    x = column - 11 - int'(content_seed % 5);
    y = 9 + int'(content_seed % 3) - row;
    side = x * TAP_DY[direction][8] - y * TAP_DX[direction][8];
    case (kind)
      CONTENT_SPECKLE: begin
        base = (((row >> 5) + (column >> 6)) % 2 == 1) ? 150 : 70;
        base = base + ((row + 2 * column) % 97) / 3;
        return 8'(clamp_byte(base * int'(h % 64 + 8) / 40 - 10));
      end
      CONTENT_RANDOM: return h[7:0];
      CONTENT_BINARY: return (h % 4 == 0) ? 8'd180 : 8'd20;
      CONTENT_CONSTANT: return content_seed[7:0];
      CONTENT_EDGE: return 8'((side > 0 ? 200 : 50) + int'(h % 8));
      CONTENT_LINE: return 8'(((side >= -2 && side <= 2) ? 220 : 40) + int'(h % 16));
      CONTENT_EXTREME: return h[0] ? 8'd255 : 8'd0;
      CONTENT_RAMP: return 8'(row * 3 + column * 5 + int'(content_seed));
      default: return (((column >> (content_seed % 2)) + (row >> 1)) % 2 == 1) ? 8'd230 : 8'd10;
    endcase
  endfunction
