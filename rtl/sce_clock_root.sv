module sce_clock_root (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic pclk,
  input  logic scan_mode,
  input  logic por,
  input  logic select_load,
  input  logic select_value,
  output logic select_low,
  output logic running_a,
  output logic running_b,
  output logic core_clk,
  output logic apb_clk
);

  logic select_por;
  logic b_por;
  logic open_a;
  logic open_b;
  logic enable_a;
  logic enable_b;
  logic enable_pclk;
  logic gated_a;
  logic gated_b;
  logic gated_scan;
  logic gated_pclk;
  logic gated_apb_scan;

  // selection, reset only by the power-on reset
  sce_reset_sync u_select_por (
    .clk(core_clk),
    .async_reset(por),
    .request(1'b0),
    .reset(select_por)
  );

  always_ff @(posedge core_clk or posedge select_por) begin
    if (select_por) begin
      select_low <= 1'b0;
    end else if (select_load) begin
      select_low <= select_value;
    end
  end

  // each side opens only once the other side's closed state has reached it
  assign open_a = ~select_low & ~running_b;
  assign open_b = select_low & ~running_a;

  // the clk_a side has no reset, so that it opens during the power-on reset
  sce_sync u_sync_a (
    .clk(clk_a),
    .d(open_a),
    .q(running_a)
  );

  sce_reset_sync u_b_por (
    .clk(clk_b),
    .async_reset(por),
    .request(1'b0),
    .reset(b_por)
  );

  sce_sync_reset u_sync_b (
    .clk(clk_b),
    .reset(b_por),
    .d(open_b),
    .q(running_b)
  );

  // scan mode closes both sides
  assign enable_a = running_a & ~scan_mode;
  assign enable_b = running_b & ~scan_mode;

  // core root
  sce_clock_root_gate u_gate_a (
    .clk(clk_a),
    .enable(enable_a),
    .gated_clk(gated_a)
  );

  sce_clock_root_gate u_gate_b (
    .clk(clk_b),
    .enable(enable_b),
    .gated_clk(gated_b)
  );

  sce_clock_root_gate u_gate_scan (
    .clk(scan_clk),
    .enable(scan_mode),
    .gated_clk(gated_scan)
  );

  sce_clock_root_or3 u_core_or (
    .a(gated_a),
    .b(gated_b),
    .c(gated_scan),
    .y(core_clk)
  );

  // apb root
  assign enable_pclk = ~scan_mode;

  sce_clock_root_gate u_gate_pclk (
    .clk(pclk),
    .enable(enable_pclk),
    .gated_clk(gated_pclk)
  );

  sce_clock_root_gate u_gate_apb_scan (
    .clk(scan_clk),
    .enable(scan_mode),
    .gated_clk(gated_apb_scan)
  );

  sce_clock_root_or2 u_apb_or (
    .a(gated_pclk),
    .b(gated_apb_scan),
    .y(apb_clk)
  );

endmodule
