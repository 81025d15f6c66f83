module sce_command_sequencer
  import sce_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  // loaded command
  input  logic          command_loaded,
  input  logic          command_rejected,
  output logic          command_take,
  input  logic [47:0]   command_dest_lba,
  input  logic [47:0]   command_dest_last,
  input  logic [23:0]   command_dest_high_next,
  input  logic [6:0]    command_range_last,
  input  logic [2:0]    command_prchk,
  input  logic [15:0]   command_cid,

  // splitter
  output logic          range_start,
  output logic [6:0]    range_last,
  output logic [23:0]   dest_high,
  output logic [23:0]   dest_high_next,
  input  logic          split_valid,
  input  logic [44:0]   split_unit,
  input  logic [7:0]    split_mask,
  input  logic [47:0]   split_dest_lba,
  input  logic [15:0]   split_app_tag,
  input  logic [15:0]   split_app_tag_mask,
  input  logic          split_final,
  output logic          split_advance,

  // to the output stage
  output logic          emit_valid,
  output read_context_t emit_context,
  input  logic          emit_ready,

  output logic          idle
);

  // one-hot phases
  logic        phase_idle;
  logic        phase_setup;
  logic        phase_first;
  logic        phase_ranges;
  logic        phase_last;
  logic        phase_reject;
  logic [47:0] dest_lba;
  logic [47:0] dest_last;
  logic [2:0]  prchk;
  logic [15:0] cid;
  logic        first_pending;
  logic        head_old;
  logic        tail_old;
  logic [7:0]  first_old_mask;
  logic [7:0]  last_old_mask;
  logic        single_unit;
  logic [7:0]  head_mask;
  logic [7:0]  tail_mask;
  logic [2:0]  tail_start;
  logic        emit_accept;

  assign command_take = phase_idle & command_loaded;
  assign range_start = command_take & ~command_rejected;
  assign emit_accept = emit_valid & emit_ready;
  assign split_advance = phase_ranges & split_valid & emit_ready;

  // command registers
  always_ff @(posedge clk) begin
    if (command_take) begin
      dest_lba <= command_dest_lba;
      dest_last <= command_dest_last;
      dest_high_next <= command_dest_high_next;
      range_last <= command_range_last;
      prchk <= command_prchk;
      cid <= command_cid;
    end
  end

  assign dest_high = dest_lba[47:24];

  // partial first and last destination units
  assign single_unit = dest_lba[47:3] == dest_last[47:3];
  assign head_mask = ~(8'hFF << dest_lba[2:0]);
  assign tail_mask = 8'hFE << dest_last[2:0];
  assign tail_start = dest_last[2:0] + 3'd1;

  always_ff @(posedge clk) begin
    if (phase_setup) begin
      head_old <= dest_lba[2:0] != 3'd0;
      tail_old <= (dest_last[2:0] != 3'd7) & ~(single_unit & (dest_lba[2:0] != 3'd0));
      first_old_mask <= head_mask | (single_unit ? tail_mask : 8'h00);
      last_old_mask <= tail_mask;
    end
  end

  // phases
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_idle <= 1'b1;
      phase_setup <= 1'b0;
      phase_first <= 1'b0;
      phase_ranges <= 1'b0;
      phase_last <= 1'b0;
      phase_reject <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      phase_idle <= (phase_idle & ~command_loaded) | (phase_last & (~tail_old | emit_ready)) | (phase_reject & emit_ready);
      phase_setup <= command_take & ~command_rejected;
      phase_first <= phase_setup | (phase_first & head_old & ~emit_ready);
      phase_ranges <= (phase_first & (~head_old | emit_ready)) | (phase_ranges & ~(split_advance & split_final));
      phase_last <= (phase_ranges & split_advance & split_final) | (phase_last & tail_old & ~emit_ready);
      phase_reject <= (command_take & command_rejected) | (phase_reject & ~emit_ready);
      if (command_take) begin
        first_pending <= 1'b1;
      end else if (emit_accept) begin
        first_pending <= 1'b0;
      end
    end
  end

  // emitted context
  always_comb begin
    emit_valid = 1'b0;
    emit_context.kind = CTX_SOURCE;
    emit_context.mask = split_mask;
    emit_context.source_unit = split_unit;
    emit_context.dest_lba = split_dest_lba;
    emit_context.frame_base = dest_lba[4:3];
    emit_context.app_tag = split_app_tag;
    emit_context.app_tag_mask = split_app_tag_mask;
    emit_context.prchk = prchk;
    emit_context.command_first = first_pending;
    emit_context.command_last = split_final & ~tail_old;
    emit_context.cid = cid;
    if (phase_first) begin
      emit_valid = head_old;
      emit_context.kind = CTX_OLD_DEST;
      emit_context.mask = first_old_mask;
      emit_context.source_unit = dest_lba[47:3];
      emit_context.dest_lba = {dest_lba[47:3], 3'd0};
      emit_context.command_last = 1'b0;
    end
    if (phase_ranges) begin
      emit_valid = split_valid;
    end
    if (phase_last) begin
      emit_valid = tail_old;
      emit_context.kind = CTX_OLD_DEST;
      emit_context.mask = last_old_mask;
      emit_context.source_unit = dest_last[47:3];
      emit_context.dest_lba = {dest_last[47:3], tail_start};
      emit_context.command_last = 1'b1;
    end
    if (phase_reject) begin
      emit_valid = 1'b1;
      emit_context.kind = CTX_REJECT;
      emit_context.mask = 8'h00;
      emit_context.source_unit = dest_lba[47:3];
      emit_context.dest_lba = dest_lba;
      emit_context.command_last = 1'b1;
    end
  end

  assign idle = phase_idle;

endmodule
