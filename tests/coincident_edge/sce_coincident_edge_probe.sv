`timescale 1ns/1fs

module sce_coincident_edge_probe (
  input logic   clk_a,
  input logic   clk_b,
  input longint cycle,
  input bit     model_low,
  input bit     models_on,
  input bit     models_frozen
);

  longint rise_a_fs = -1;
  longint rise_b_fs = -1;
  longint cycle_after_a = -1;
  longint cycle_after_b = -1;
  longint first_fs = -1;
  longint first_step = -1;
  bit first_low;
  bit first_counted;

  function automatic longint now_fs();
    realtime now;
    now = $realtime;
    return longint'(now * 1.0e6);
  endfunction

  always @(posedge clk_a) rise_a_fs = now_fs();
  always @(posedge clk_b) rise_b_fs = now_fs();

  // cycles the bench counted from the last rising edge of its model clock to 1 ps after the first common one
  always @(posedge clk_a or posedge clk_b) begin
    longint edge_fs;
    #0.001;
    edge_fs = now_fs() - 1000;
    if (rise_a_fs == edge_fs && rise_b_fs == edge_fs && first_fs < 0) begin
      first_fs = edge_fs;
      first_low = model_low;
      first_counted = models_on && !models_frozen;
      first_step = cycle - (model_low ? cycle_after_b : cycle_after_a);
    end
    if (rise_a_fs == edge_fs)
      cycle_after_a = cycle;
    if (rise_b_fs == edge_fs)
      cycle_after_b = cycle;
  end

  final begin
    $display("FIGURE end_fs %0d", now_fs());
    if (first_fs < 0) begin
      $display("FIGURE coincident_rise_fs none");
    end else begin
      $display("FIGURE coincident_rise_fs %0d", first_fs);
      $display("FIGURE coincident_rise_cycles %0d low %0d counting %0d", first_step, first_low, first_counted);
    end
  end

endmodule

bind heliotrope_sce_tb sce_coincident_edge_probe u_coincident_edge_probe (.*);
