// Shared constants of the filter: sizes, direction taps, weights and window positions
package eps_pkg;

  // sizes
  localparam int TAPS = 9;
  localparam int LATENCY = 8;
  localparam int PIXEL_BITS = 8;
  localparam int SQUARE_BITS = 16;
  localparam int SUM_BITS = 12;
  localparam int SQUARE_SUM_BITS = 20;
  localparam int VARIANCE_BITS = 21;
  localparam int GAIN_BITS = 6;
  localparam int WINDOW_SIZE = 9;
  localparam int DIRECTIONS = 8;
  localparam int POSITIONS = 57;
  localparam int PAIRS = POSITIONS / 2;
  localparam int CENTRE_POSITION = POSITIONS / 2;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam int ROW_SOURCE_BITS = SLOT_BITS + 1;

  // column operations
  localparam logic [1:0] COLUMN_HOLD = 2'd0;
  localparam logic [1:0] COLUMN_SHIFT = 2'd1;
  localparam logic [1:0] COLUMN_LOAD = 2'd2;
  localparam logic [1:0] COLUMN_REPEAT = 2'd3;

  // binomial weights, index k+4
  localparam int WEIGHT [TAPS] = '{1, 8, 28, 56, 70, 56, 28, 8, 1};

  // direction taps (dx, dy), index d*TAPS + k+4
  localparam int TAP_DX [DIRECTIONS * TAPS] = '{
    -4, -3, -2, -1, 0, 1, 2, 3, 4,
    -4, -3, -2, -1, 0, 1, 2, 3, 4,
    -4, -3, -2, -1, 0, 1, 2, 3, 4,
    -2, -1, -1, 0, 0, 0, 1, 1, 2,
    0, 0, 0, 0, 0, 0, 0, 0, 0,
    2, 1, 1, 0, 0, 0, -1, -1, -2,
    4, 3, 2, 1, 0, -1, -2, -3, -4,
    4, 3, 2, 1, 0, -1, -2, -3, -4
  };

  localparam int TAP_DY [DIRECTIONS * TAPS] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0,
    -2, -1, -1, 0, 0, 0, 1, 1, 2,
    -4, -3, -2, -1, 0, 1, 2, 3, 4,
    -4, -3, -2, -1, 0, 1, 2, 3, 4,
    -4, -3, -2, -1, 0, 1, 2, 3, 4,
    -4, -3, -2, -1, 0, 1, 2, 3, 4,
    -4, -3, -2, -1, 0, 1, 2, 3, 4,
    -2, -1, -1, 0, 0, 0, 1, 1, 2
  };

  // window position of each direction tap
  localparam int TAP_POSITION [DIRECTIONS * TAPS] = '{
    24, 25, 26, 27, 28, 29, 30, 31, 32,
    10, 17, 18, 27, 28, 29, 38, 39, 46,
    0, 5, 11, 19, 28, 37, 45, 51, 56,
    1, 6, 12, 20, 28, 36, 44, 50, 55,
    2, 7, 13, 20, 28, 36, 43, 49, 54,
    3, 8, 14, 20, 28, 36, 42, 48, 53,
    4, 9, 15, 21, 28, 35, 41, 47, 52,
    16, 23, 22, 29, 28, 27, 34, 33, 40
  };

  // across taps, tap +1 and -1 of direction (d+4) mod 8
  localparam int ACROSS_A_DX [DIRECTIONS] = '{0, 0, -1, -1, 1, 1, 1, 0};

  localparam int ACROSS_A_DY [DIRECTIONS] = '{1, 1, 1, 0, 0, 0, 1, 1};

  localparam int ACROSS_B_DX [DIRECTIONS] = '{0, 0, 1, 1, -1, -1, -1, 0};

  localparam int ACROSS_B_DY [DIRECTIONS] = '{-1, -1, -1, 0, 0, 0, -1, -1};

  localparam int ACROSS_A_POSITION [DIRECTIONS] = '{36, 36, 35, 27, 29, 29, 37, 36};

  localparam int ACROSS_B_POSITION [DIRECTIONS] = '{20, 20, 21, 29, 27, 27, 19, 20};

  // used window positions, ordered by row j = dy+4, then column p = dx+4
  localparam int POSITION_DX [POSITIONS] = '{
    -4, -2, 0, 2, 4, -3, -1, 0, 1, 3, -4, -2, -1, 0, 1, 2, 4, -3, -2,
    -1, 0, 1, 2, 3, -4, -3, -2, -1, 0, 1, 2, 3, 4, -3, -2, -1, 0, 1,
    2, 3, -4, -2, -1, 0, 1, 2, 4, -3, -1, 0, 1, 3, -4, -2, 0, 2, 4
  };

  localparam int POSITION_DY [POSITIONS] = '{
    -4, -4, -4, -4, -4, -3, -3, -3, -3, -3, -2, -2, -2, -2, -2, -2, -2, -1, -1,
    -1, -1, -1, -1, -1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1,
    1, 1, 2, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4
  };

  // tap lookup by direction and tap index k+4
  function automatic int tap_dx(input int direction, input int tap);
    return TAP_DX[direction * TAPS + tap];
  endfunction

  function automatic int tap_dy(input int direction, input int tap);
    return TAP_DY[direction * TAPS + tap];
  endfunction

  function automatic int tap_position(input int direction, input int tap);
    return TAP_POSITION[direction * TAPS + tap];
  endfunction

  // Mirror pair of a window position
  // Positions are numbered so that p and POSITIONS-1-p lie opposite each other about the centre, and
  // every direction's taps k and -k, and its across taps, form such a pair.
  function automatic int pair_index(input int position);
    return (position < PAIRS) ? position : POSITIONS - 1 - position;
  endfunction

  // window position number of (dx, dy), -1 when unused
  function automatic int position_index(input int dx, input int dy);
    int result;
    result = -1;
    for (int i = 0; i < POSITIONS; i++) begin
      if (POSITION_DX[i] == dx && POSITION_DY[i] == dy) begin
        result = i;
      end
    end
    return result;
  endfunction

endpackage
