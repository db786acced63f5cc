// Buffer on the kit's cell, which synthesis keeps as placed
module eps_keep_buffer (
  input  logic a,
  output logic y
);

  sg13g2_buf_1 u_cell (
    .A (a),
    .X (y)
  );

endmodule
