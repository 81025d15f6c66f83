module sce_reset_sync (
  input  logic clk,
  input  logic async_reset,
  input  logic request,
  output logic reset
);

  logic first;

  // async_reset asserts at once, request only through both stages
  always_ff @(posedge clk or posedge async_reset) begin
    if (async_reset) begin
      first <= 1'b1;
      reset <= 1'b1;
    end else begin
      first <= request;
      reset <= first;
    end
  end

endmodule
