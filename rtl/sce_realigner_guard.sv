module sce_realigner_guard
  import sce_pkg::*;
(
  input  logic         clk,
  input  logic         test_enable,
  input  logic [255:0] data,
  input  logic         contribution_load,
  input  logic         guard_load,
  input  logic         guard_start,
  output logic [15:0]  block_guard
);

  // one step of the serial crc with a zero input bit
  function automatic logic [15:0] guard_step(input logic [15:0] state);
    return {state[14:0], 1'b0} ^ (state[15] ? GUARD_POLY : 16'h0000);
  endfunction

  // crc bit row as a function of the 256 beat bits, from a zero start
  // the bit at stream position p contributes GUARD_POLY advanced over the 255-p bits after it.
  // byte k enters before byte k+1 and its bit 7 first.
  function automatic logic [255:0] data_mask(input logic [3:0] row);
    logic [15:0] column;
    logic [255:0] mask;
    column = GUARD_POLY;
    for (int position = 255; position >= 0; position--) begin
      mask[8 * (position / 8) + 7 - (position % 8)] = column[row];
      column = guard_step(column);
    end
    return mask;
  endfunction

  // crc bit row as a function of the crc before the beat, over 256 zero bits
  function automatic logic [15:0] advance_mask(input logic [3:0] row);
    logic [15:0] column;
    logic [15:0] mask;
    for (int index = 0; index < 16; index++) begin
      column = 16'h0001 << index;
      for (int step = 0; step < 256; step++) begin
        column = guard_step(column);
      end
      mask[index] = column[row];
    end
    return mask;
  endfunction

  logic [15:0] contribution_next;
  logic [15:0] contribution;
  logic [15:0] guard;
  logic [15:0] advanced;

  for (genvar row = 0; row < 16; row++) begin : g_row
    localparam logic [255:0] DATA_MASK = data_mask(4'(row));
    localparam logic [15:0] ADVANCE_MASK = advance_mask(4'(row));

    assign contribution_next[row] = ^(data & DATA_MASK);
    assign advanced[row] = ^(guard & ADVANCE_MASK);
  end

  // beat contribution
  logic contribution_clk;

  sce_clock_gate u_contribution_gate (
    .clk(clk),
    .enable(contribution_load),
    .test_enable(test_enable),
    .gated_clk(contribution_clk)
  );

  always_ff @(posedge contribution_clk) begin
    contribution <= contribution_next;
  end

  // running crc of the block, through the beat of the contribution
  assign block_guard = (advanced & {16{~guard_start}}) ^ contribution;

  logic guard_clk;

  sce_clock_gate u_guard_gate (
    .clk(clk),
    .enable(guard_load),
    .test_enable(test_enable),
    .gated_clk(guard_clk)
  );

  always_ff @(posedge guard_clk) begin
    guard <= block_guard;
  end

endmodule
