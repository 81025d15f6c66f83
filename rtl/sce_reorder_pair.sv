module sce_reorder_pair (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         op_enable0,
  input  logic         op_enable1,
  input  logic         op_write,
  input  logic [7:0]   op_address,
  input  logic         write_load,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // address transport
  logic enable0;
  logic enable1;
  logic write;
  logic [7:0] address;

  always_ff @(posedge clk) begin
    enable0 <= op_enable0;
    enable1 <= op_enable1;
    write <= op_write;
    address <= op_address;
  end

  // write data transport
  logic write_clk;
  logic [127:0] write_register;

  sce_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_register <= write_data;
  end

  // mirrored macros, one of each bank
  logic [127:0] bank0_data;
  logic [127:0] bank1_data;

  sce_sram_256x128 u_bank0 (
    .clk(clk),
    .enable(enable0),
    .write(write),
    .address(address),
    .write_data(write_register),
    .read_data(bank0_data)
  );

  sce_sram_256x128 u_bank1 (
    .clk(clk),
    .enable(enable1),
    .write(write),
    .address(address),
    .write_data(write_register),
    .read_data(bank1_data)
  );

  // read register after the bank select
  logic read_done;
  logic read_bank;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_done <= (enable0 | enable1) & ~write;
    read_bank <= enable1;
  end

  sce_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_bank ? bank1_data : bank0_data;
  end

endmodule
