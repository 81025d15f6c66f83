module sce_reorder_pi_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         read_request,
  input  logic [5:0]   read_address,
  input  logic         write_request,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  output logic         busy
);

  // read address transport
  logic read_pending;
  logic [5:0] read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
    end
    read_word <= read_address;
  end

  // write queue: transport register, then one holding word
  logic write_valid;
  logic [5:0] write_word;
  logic [255:0] write_register;
  logic holding_valid;
  logic holding_select;
  logic [5:0] holding_word;
  logic [255:0] holding_register;
  logic write_done;
  logic write_free;
  logic load_from_holding;
  logic load_from_input;
  logic hold_input;

  // a read takes the macro, so a write waits
  assign write_done = write_valid & ~read_pending;
  assign write_free = ~write_valid | write_done;
  assign load_from_holding = write_free & holding_valid;
  assign load_from_input = write_free & ~holding_valid & write_request;
  assign hold_input = write_request & ~load_from_input;

  // holding_select copies holding_valid for the wide select, so the gate enables stay off that load
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      holding_valid <= 1'b0;
      holding_select <= 1'b0;
    end else begin
      write_valid <= ~write_free | holding_valid | write_request;
      holding_valid <= hold_input | (holding_valid & ~load_from_holding);
      holding_select <= hold_input | (holding_valid & ~load_from_holding);
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_holding) begin
      write_word <= holding_word;
    end else if (load_from_input) begin
      write_word <= write_address;
    end
    if (hold_input) begin
      holding_word <= write_address;
    end
  end

  logic write_clk;
  logic holding_clk;

  sce_clock_gate u_write_gate (
    .clk(clk),
    .enable(load_from_holding | load_from_input),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  sce_clock_gate u_holding_gate (
    .clk(clk),
    .enable(hold_input),
    .test_enable(test_enable),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge write_clk) begin
    write_register <= holding_select ? holding_register : write_data;
  end

  always_ff @(posedge holding_clk) begin
    holding_register <= write_data;
  end

  // macro, its output is registered in the output queue
  sce_sram_64x256 u_macro (
    .clk(clk),
    .enable(read_pending | write_valid),
    .write(~read_pending),
    .address(read_pending ? read_word : write_word),
    .write_data(write_register),
    .read_data(read_data)
  );

  assign busy = read_pending | write_valid | holding_valid;

  // invariants
  holding_overflow: assert property (@(posedge clk) disable iff (reset) hold_input |-> ~holding_valid | load_from_holding);

endmodule
