module sce_command_unit
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 hold,
  // no clock gate in this unit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]           prchk_mask,

  // descriptors
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic                 cmd_first,
  input  logic [127:0]         cmd_data,

  // read requests
  output logic                 rreq_valid,
  input  logic                 rreq_ready,
  output logic [71:0]          rreq_data,

  // reorder slots
  input  logic                 generation,
  input  logic [SLOTS-1:0]     slot_free,
  output logic                 issue_valid,
  output logic [SLOT_BITS-1:0] issue_slot,

  // read contexts
  output logic                 context_valid,
  input  logic                 context_ready,
  output read_context_t        read_context,

  input  logic                 command_retired,
  output logic                 reject_seen,
  output logic                 idle
);

  // range table
  logic         table_free;
  logic         table_write;
  logic [6:0]   table_write_index;
  logic [127:0] table_entry;
  logic         table_read;
  logic [6:0]   table_read_index;
  logic         fetching;
  // the top six bits of an entry are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] table_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         table_enable;
  logic [6:0]   table_address;

  // loaded command
  logic         command_loaded;
  logic         command_rejected;
  logic         command_take;
  logic [47:0]  command_dest_lba;
  logic [47:0]  command_dest_last;
  logic [23:0]  command_dest_high_next;
  logic [6:0]   command_range_last;
  logic [2:0]   command_prchk;
  logic [15:0]  command_cid;

  // splitter
  logic         range_start;
  logic [6:0]   range_last;
  logic [23:0]  dest_high;
  logic [23:0]  dest_high_next;
  logic         split_valid;
  logic [44:0]  split_unit;
  logic [7:0]   split_mask;
  logic [47:0]  split_dest_lba;
  logic [15:0]  split_app_tag;
  logic [15:0]  split_app_tag_mask;
  logic         split_final;
  logic         split_advance;

  // emitted contexts
  logic          emit_valid;
  logic          emit_ready;
  read_context_t emit_context;

  logic intake_idle;
  logic sequencer_idle;
  logic output_idle;

  sce_command_intake u_intake (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .prchk_mask(prchk_mask),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_first(cmd_first),
    .cmd_data(cmd_data),
    .table_free(table_free),
    .table_write(table_write),
    .table_index(table_write_index),
    .table_entry(table_entry),
    .command_loaded(command_loaded),
    .command_rejected(command_rejected),
    .command_take(command_take),
    .command_dest_lba(command_dest_lba),
    .command_dest_last(command_dest_last),
    .command_dest_high_next(command_dest_high_next),
    .command_range_last(command_range_last),
    .command_prchk(command_prchk),
    .command_cid(command_cid),
    .reject_seen(reject_seen),
    .idle(intake_idle)
  );

  // the splitter owns the table from a command's start until its last entry is read
  assign table_free = ~fetching;
  assign table_enable = table_write | table_read;
  assign table_address = fetching ? table_read_index : table_write_index;

  sce_sram_128x64 u_table_low (
    .clk(clk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_entry[63:0]),
    .read_data(table_data[63:0])
  );

  sce_sram_128x64 u_table_high (
    .clk(clk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_entry[127:64]),
    .read_data(table_data[127:64])
  );

  sce_command_sequencer u_sequencer (
    .clk(clk),
    .reset(reset),
    .command_loaded(command_loaded),
    .command_rejected(command_rejected),
    .command_take(command_take),
    .command_dest_lba(command_dest_lba),
    .command_dest_last(command_dest_last),
    .command_dest_high_next(command_dest_high_next),
    .command_range_last(command_range_last),
    .command_prchk(command_prchk),
    .command_cid(command_cid),
    .range_start(range_start),
    .range_last(range_last),
    .dest_high(dest_high),
    .dest_high_next(dest_high_next),
    .split_valid(split_valid),
    .split_unit(split_unit),
    .split_mask(split_mask),
    .split_dest_lba(split_dest_lba),
    .split_app_tag(split_app_tag),
    .split_app_tag_mask(split_app_tag_mask),
    .split_final(split_final),
    .split_advance(split_advance),
    .emit_valid(emit_valid),
    .emit_context(emit_context),
    .emit_ready(emit_ready),
    .idle(sequencer_idle)
  );

  sce_command_splitter u_splitter (
    .clk(clk),
    .reset(reset),
    .range_start(range_start),
    .range_last(range_last),
    .dest_high(dest_high),
    .dest_high_next(dest_high_next),
    .table_read(table_read),
    .table_read_index(table_read_index),
    .fetching(fetching),
    .table_data(table_data[121:0]),
    .split_valid(split_valid),
    .split_unit(split_unit),
    .split_mask(split_mask),
    .split_dest_lba(split_dest_lba),
    .split_app_tag(split_app_tag),
    .split_app_tag_mask(split_app_tag_mask),
    .split_final(split_final),
    .split_advance(split_advance)
  );

  sce_command_output u_output (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .emit_valid(emit_valid),
    .emit_context(emit_context),
    .emit_ready(emit_ready),
    .rreq_valid(rreq_valid),
    .rreq_ready(rreq_ready),
    .rreq_data(rreq_data),
    .generation(generation),
    .slot_free(slot_free),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .context_valid(context_valid),
    .context_ready(context_ready),
    .read_context(read_context),
    .command_retired(command_retired),
    .idle(output_idle)
  );

  assign idle = intake_idle & sequencer_idle & output_idle;

endmodule
