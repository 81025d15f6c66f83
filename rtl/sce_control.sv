module sce_control (
  // clocks and resets
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        scan_clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        scan_mode,
  input  logic        scan_en,

  // apb3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  output logic        core_clk,
  output logic        core_reset,
  output logic        core_por,
  output logic        core_hold,
  output logic [2:0]  prchk_mask,
  input  logic        core_idle,

  // status events
  input  logic        error_valid,
  input  logic [47:0] error_lba,
  input  logic [3:0]  error_cause,
  input  logic        reject_seen,
  input  logic        protocol_error,
  input  logic        return_dropped,
  input  logic        command_retired,
  input  logic        copied_valid,
  input  logic [3:0]  copied_count
);

  logic por;
  logic apb_clk;
  logic apb_reset;
  logic apb_por;
  logic select_low;
  logic select_load;
  logic select_value;
  logic running_a;
  logic running_b;
  logic request;
  logic request_write;
  logic [3:0] request_index;
  logic request_bit;
  logic acknowledge;
  logic [31:0] response;
  logic response_error;
  logic [2:0] apb_prchk_mask;
  logic unused_scan_en;

  // power-on reset: both resets low
  assign por = ~rst_n & ~presetn;

  // clock root
  sce_clock_root u_clock_root (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .pclk(pclk),
    .scan_mode(scan_mode),
    .por(por),
    .select_load(select_load),
    .select_value(select_value),
    .select_low(select_low),
    .running_a(running_a),
    .running_b(running_b),
    .core_clk(core_clk),
    .apb_clk(apb_clk)
  );

  // core resets; rst_n alone asserts through the synchronizer
  sce_reset_sync u_core_reset (
    .clk(core_clk),
    .async_reset(por),
    .request(~rst_n),
    .reset(core_reset)
  );

  sce_reset_sync u_core_por (
    .clk(core_clk),
    .async_reset(por),
    .request(1'b0),
    .reset(core_por)
  );

  // apb resets; presetn is deasserted synchronously to pclk by the apb
  // system, so it serves directly as the synchronous reset
  assign apb_reset = ~presetn;

  sce_reset_sync u_apb_por (
    .clk(apb_clk),
    .async_reset(por),
    .request(1'b0),
    .reset(apb_por)
  );

  // registers
  sce_apb_registers u_apb_registers (
    .clk(apb_clk),
    .reset(apb_reset),
    .por(apb_por),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(request),
    .request_write(request_write),
    .request_index(request_index),
    .request_bit(request_bit),
    .acknowledge(acknowledge),
    .response(response),
    .response_error(response_error),
    .select_low(select_low),
    .running_a(running_a),
    .running_b(running_b),
    .prchk_mask(apb_prchk_mask)
  );

  sce_core_registers u_core_registers (
    .clk(core_clk),
    .reset(core_reset),
    .por(core_por),
    .request(request),
    .request_write(request_write),
    .request_index(request_index),
    .request_bit(request_bit),
    .acknowledge(acknowledge),
    .response(response),
    .response_error(response_error),
    .select_low(select_low),
    .select_load(select_load),
    .select_value(select_value),
    .hold(core_hold),
    .idle(core_idle),
    .error_valid(error_valid),
    .error_lba(error_lba),
    .error_cause(error_cause),
    .reject_seen(reject_seen),
    .protocol_error(protocol_error),
    .return_dropped(return_dropped),
    .command_retired(command_retired),
    .copied_valid(copied_valid),
    .copied_count(copied_count)
  );

  // check mask, quasi-static
  sce_sync #(
    .WIDTH(3)
  ) u_sync_prchk_mask (
    .clk(core_clk),
    .d(apb_prchk_mask),
    .q(prchk_mask)
  );

  // root gates keep their test enables tied low
  assign unused_scan_en = scan_en;

endmodule
