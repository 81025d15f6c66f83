module sce_clock_root_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_SL u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk)
  );

endmodule
