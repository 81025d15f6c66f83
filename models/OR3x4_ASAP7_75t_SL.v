module OR3x4_ASAP7_75t_SL (Y, A, B, C);
  output Y;
  input A;
  input B;
  input C;

  assign Y = A | B | C;

endmodule
