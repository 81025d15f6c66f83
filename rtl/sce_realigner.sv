module sce_realigner
  import sce_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          release_valid,
  output logic          release_ready,
  input  logic [255:0]  release_data,
  input  logic          release_pi,
  input  logic          release_first,
  input  logic          release_last,
  input  logic          release_error,

  input  logic          context_valid,
  output logic          context_ready,
  input  read_context_t read_context,

  output logic          block_valid,
  input  logic          block_ready,
  output logic [255:0]  block_data,
  output logic [3:0]    block_beat,
  output logic [47:0]   block_lba,
  output logic [1:0]    block_frame,
  output logic          block_copied,
  output logic [63:0]   block_pi,
  output logic          block_error,
  output logic          block_command_first,
  output logic          block_command_last,
  output logic [15:0]   block_cid,
  output logic          block_reject,

  output logic          error_valid,
  output logic [47:0]   error_lba,
  output logic [3:0]    error_cause,

  output logic          idle
);

  typedef struct packed {
    logic [255:0] data;
    logic         pi;
    logic         first;
    logic         last;
    logic         error;
  } release_beat_t;

  // a reject token carries its lba and cid in the low data bits
  typedef struct packed {
    logic [255:0] data;
    logic         token;
    logic         parity;
    logic [3:0]   beat;
  } stage_beat_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  mask;
    logic [44:0] source_unit;
    logic [1:0]  frame_base;
    logic [15:0] app_tag;
    logic [15:0] app_tag_mask;
    logic [2:0]  prchk;
    logic        command_last;
    logic [15:0] cid;
  } unit_context_t;

  typedef struct packed {
    logic [47:0] lba;
    logic [47:0] source_lba;
    pi_field_t   pi;
    logic        copied;
    logic [1:0]  frame;
    logic        command_first;
    logic        command_last;
    logic [15:0] cid;
  } block_info_t;

  typedef struct packed {
    logic [15:0] app_tag;
    logic [15:0] app_tag_mask;
    logic [2:0]  prchk;
    logic        read_error;
  } check_info_t;

  typedef struct packed {
    logic [255:0] data;
    logic [3:0]   beat;
    logic [47:0]  lba;
    logic [1:0]   frame;
    logic         copied;
    logic [63:0]  pi;
    logic         error;
    logic         command_first;
    logic         command_last;
    logic [15:0]  cid;
    logic         reject;
  } block_beat_t;

  // every stage after the input register stops while the packer holds a beat
  logic advance;
  logic output_valid;

  assign advance = ~output_valid | block_ready;

  // context queue
  logic context_pop;
  logic head_valid;
  logic head_reject;
  read_context_t head;

  sce_realigner_context_queue #(
    .DEPTH(SLOTS + 2)
  ) u_context_queue (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .push_valid(context_valid),
    .push_ready(context_ready),
    .push_data(read_context),
    .pop(context_pop),
    .head_valid(head_valid),
    .head(head),
    .head_reject(head_reject)
  );

  // input register and skid entry
  // release_ready is a register, so one more beat can arrive after the input register stops.
  release_beat_t incoming;
  release_beat_t input_beat;
  release_beat_t skid_beat;
  logic input_valid;
  logic skid_valid;
  logic skid_valid_next;
  logic take;
  logic input_move;
  logic input_free;
  logic input_load;
  logic skid_load;

  assign incoming = '{
    data: release_data,
    pi: release_pi,
    first: release_first,
    last: release_last,
    error: release_error
  };
  assign take = release_valid & release_ready;
  assign input_free = ~input_valid | input_move;
  assign input_load = input_free & (skid_valid | take);
  assign skid_load = take & (skid_valid | ~input_free);
  assign skid_valid_next = skid_load | (skid_valid & ~input_free);

  logic input_clk;
  logic skid_clk;

  sce_clock_gate u_input_gate (
    .clk(clk),
    .enable(input_load),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  sce_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge input_clk) begin
    input_beat <= skid_valid ? skid_beat : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= incoming;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      release_ready <= 1'b0;
    end else begin
      if (input_free) begin
        input_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      release_ready <= ~skid_valid_next;
    end
  end

  // map unit sequence
  // a map unit starts only with a non-reject context at the head; a reject token goes out between map units.
  unit_context_t current;
  logic unit_active;
  logic [6:0] data_count;
  logic [47:0] next_lba;
  logic first_pending;
  logic parity;
  logic input_accept;
  logic token_emit;
  logic unit_start;
  logic data_move;
  logic [2:0] block;
  logic [3:0] beat;
  logic block_kept;
  logic beat_enter;
  logic block_start;
  logic stage1_load;

  assign input_accept = ~input_beat.first | (head_valid & ~head_reject);
  assign input_move = advance & input_valid & input_accept;
  assign token_emit = advance & ~unit_active & head_valid & head_reject;
  assign unit_start = input_move & input_beat.first;
  assign context_pop = token_emit | unit_start;
  assign data_move = input_move & ~input_beat.pi & unit_active;
  assign block = data_count[6:4];
  assign beat = data_count[3:0];
  assign block_kept = current.mask[block];
  assign beat_enter = data_move & block_kept;
  assign block_start = beat_enter & (beat == 4'd0);
  assign stage1_load = beat_enter | token_emit;

  logic current_clk;

  sce_clock_gate u_current_gate (
    .clk(clk),
    .enable(unit_start),
    .test_enable(test_enable),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current.kind <= head.kind;
    current.mask <= head.mask;
    current.source_unit <= head.source_unit;
    current.frame_base <= head.frame_base;
    current.app_tag <= head.app_tag;
    current.app_tag_mask <= head.app_tag_mask;
    current.prchk <= head.prchk;
    current.command_last <= head.command_last;
    current.cid <= head.cid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_active <= 1'b0;
      data_count <= '0;
      parity <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (unit_start) begin
        unit_active <= 1'b1;
      end else if (input_move & input_beat.last) begin
        unit_active <= 1'b0;
      end
      if (unit_start) begin
        data_count <= '0;
      end else if (data_move) begin
        data_count <= data_count + 1'b1;
      end
      if (block_start) begin
        parity <= ~parity;
      end
      if (unit_start) begin
        first_pending <= head.command_first;
      end else if (block_start) begin
        first_pending <= 1'b0;
      end
    end
  end

  // destination of the next kept source block
  always_ff @(posedge clk) begin
    if (unit_start | block_start) begin
      next_lba <= input_beat.first ? head.dest_lba : next_lba + 1'b1;
    end
  end

  // protection fields of the map unit
  logic [255:0] pi_low;
  logic [255:0] pi_high;
  logic [511:0] pi_fields;
  logic pi_low_clk;
  logic pi_high_clk;

  sce_clock_gate u_pi_low_gate (
    .clk(clk),
    .enable(input_move & input_beat.pi & input_beat.first),
    .test_enable(test_enable),
    .gated_clk(pi_low_clk)
  );

  sce_clock_gate u_pi_high_gate (
    .clk(clk),
    .enable(input_move & input_beat.pi & ~input_beat.first),
    .test_enable(test_enable),
    .gated_clk(pi_high_clk)
  );

  always_ff @(posedge pi_low_clk) begin
    pi_low <= input_beat.data;
  end

  always_ff @(posedge pi_high_clk) begin
    pi_high <= input_beat.data;
  end

  assign pi_fields = {pi_high, pi_low};

  // block information, two sets by block parity
  // a set is rewritten two kept blocks later, when every beat of its block has left the merge stage.
  block_info_t new_info;
  check_info_t new_check;
  block_info_t info [2];
  logic [3:0] set_cause [2];
  logic [7:0] later_blocks;

  assign later_blocks = 8'hFE << block;

  always_comb begin
    new_info.copied = current.kind == CTX_SOURCE;
    new_info.source_lba = {current.source_unit, block};
    new_info.lba = new_info.copied ? next_lba : new_info.source_lba;
    new_info.pi = pi_fields[64 * block +: 64];
    new_info.frame = new_info.lba[4:3] - current.frame_base;
    new_info.command_first = first_pending;
    new_info.command_last = current.command_last & ~|(current.mask & later_blocks);
    new_info.cid = current.cid;
    new_check.app_tag = current.app_tag;
    new_check.app_tag_mask = current.app_tag_mask;
    new_check.prchk = current.prchk;
    new_check.read_error = input_beat.error;
  end

  for (genvar set = 0; set < 2; set++) begin : g_info
    logic info_clk;
    block_info_t stored;
    check_info_t stored_check;

    sce_clock_gate u_info_gate (
      .clk(clk),
      .enable(block_start & (parity != 1'(set))),
      .test_enable(test_enable),
      .gated_clk(info_clk)
    );

    always_ff @(posedge info_clk) begin
      stored <= new_info;
      stored_check <= new_check;
    end

    assign info[set] = stored;

    // tag checks of the set, one cycle after it is written and long before its last beat
    logic checked;
    logic [3:0] cause_found;

    assign checked = stored.copied & (stored.pi.app_tag != 16'hFFFF);

    always_ff @(posedge clk) begin
      cause_found[CAUSE_READ] <= stored_check.read_error;
      cause_found[CAUSE_GUARD] <= checked & stored_check.prchk[0];
      cause_found[CAUSE_APP_TAG] <= checked & stored_check.prchk[1] & (((stored.pi.app_tag ^ stored_check.app_tag) & stored_check.app_tag_mask) != 16'h0000);
      cause_found[CAUSE_REF_TAG] <= checked & stored_check.prchk[2] & (stored.pi.ref_tag != stored.source_lba[31:0]);
    end

    assign set_cause[set] = cause_found;
  end

  // stage 1: sequenced beat and crc partial sums
  stage_beat_t stage1_next;
  stage_beat_t stage1;
  stage_beat_t stage2;
  stage_beat_t stage3;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  always_comb begin
    stage1_next.data = input_beat.data;
    stage1_next.token = token_emit;
    stage1_next.parity = parity ^ block_start;
    stage1_next.beat = beat;
    if (token_emit) begin
      stage1_next.data[63:0] = {head.cid, head.dest_lba};
      stage1_next.beat = 4'd0;
    end
  end

  logic stage1_clk;

  sce_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_load),
    .test_enable(test_enable),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1 <= stage1_next;
  end

  // stage 2: beat contribution
  logic stage2_clk;

  sce_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(advance & stage1_valid),
    .test_enable(test_enable),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2 <= stage1;
  end

  // stage 3: running crc
  logic stage3_clk;

  sce_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(advance & stage2_valid),
    .test_enable(test_enable),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3 <= stage2;
  end

  logic [15:0] guard;

  sce_realigner_guard u_guard (
    .clk(clk),
    .test_enable(test_enable),
    .data(input_beat.data),
    .partial_load(beat_enter),
    .contribution_load(advance & stage1_valid & ~stage1.token),
    .guard_load(advance & stage2_valid & ~stage2.token),
    .guard_start(stage2.beat == 4'd0),
    .guard(guard)
  );

  // stage 4: checks and block fields
  block_info_t selected;
  block_beat_t stage4_next;
  block_beat_t stage4;
  block_beat_t stage5;
  block_beat_t stage6;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic [3:0] selected_cause;
  logic block_end;
  logic [3:0] cause;

  assign selected = info[stage3.parity];
  assign selected_cause = set_cause[stage3.parity];
  assign block_end = stage3_valid & ~stage3.token & (stage3.beat == 4'd15);
  assign cause[CAUSE_READ] = selected_cause[CAUSE_READ];
  assign cause[CAUSE_GUARD] = selected_cause[CAUSE_GUARD] & (guard != selected.pi.guard);
  assign cause[CAUSE_APP_TAG] = selected_cause[CAUSE_APP_TAG];
  assign cause[CAUSE_REF_TAG] = selected_cause[CAUSE_REF_TAG];

  always_comb begin
    stage4_next.data = stage3.data;
    stage4_next.beat = stage3.beat;
    stage4_next.lba = selected.lba;
    stage4_next.frame = selected.frame;
    stage4_next.copied = selected.copied;
    stage4_next.pi = selected.pi;
    stage4_next.error = block_end & (cause != 4'd0);
    stage4_next.command_first = selected.command_first;
    stage4_next.command_last = selected.command_last;
    stage4_next.cid = selected.cid;
    stage4_next.reject = stage3.token;
    if (selected.copied) begin
      stage4_next.pi[31:0] = selected.lba[31:0];
    end
    if (stage3.token) begin
      stage4_next.lba = stage3.data[47:0];
      stage4_next.frame = 2'd0;
      stage4_next.copied = 1'b0;
      stage4_next.command_first = 1'b1;
      stage4_next.command_last = 1'b1;
      stage4_next.cid = stage3.data[63:48];
    end
  end

  logic stage4_clk;

  sce_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(advance & stage3_valid),
    .test_enable(test_enable),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4 <= stage4_next;
  end

  // error report as the block's last beat enters stage 4
  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= advance & block_end & (cause != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    error_lba <= selected.source_lba;
    error_cause <= cause;
  end

  // stages 5 and 6: transport toward the packer
  logic stage5_clk;
  logic stage6_clk;

  sce_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(advance & stage4_valid),
    .test_enable(test_enable),
    .gated_clk(stage5_clk)
  );

  sce_clock_gate u_stage6_gate (
    .clk(clk),
    .enable(advance & stage5_valid),
    .test_enable(test_enable),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5 <= stage4;
  end

  always_ff @(posedge stage6_clk) begin
    stage6 <= stage5;
  end

  // stage valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= stage1_load;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
    end
  end

  // outputs
  assign output_valid = stage6_valid;
  assign block_valid = stage6_valid;
  assign block_data = stage6.data;
  assign block_beat = stage6.beat;
  assign block_lba = stage6.lba;
  assign block_frame = stage6.frame;
  assign block_copied = stage6.copied;
  assign block_pi = stage6.pi;
  assign block_error = stage6.error;
  assign block_command_first = stage6.command_first;
  assign block_command_last = stage6.command_last;
  assign block_cid = stage6.cid;
  assign block_reject = stage6.reject;

  assign idle = ~head_valid & ~unit_active & ~input_valid & ~skid_valid & ~stage1_valid & ~stage2_valid & ~stage3_valid & ~stage4_valid & ~stage5_valid & ~stage6_valid;

  // a data beat outside a map unit means the release stream lost its first beat
  release_inside_unit : assert property (@(posedge clk) disable iff (reset) (input_move & ~input_beat.first) |-> unit_active);

endmodule
