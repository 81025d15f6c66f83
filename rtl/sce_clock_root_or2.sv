module sce_clock_root_or2 (
  input  logic a,
  input  logic b,
  output logic y
);

  OR2x4_ASAP7_75t_SL u_cell (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
