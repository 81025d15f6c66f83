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

  // per-unit fields come from the unit context, which is replaced only after the last block has left stage 1
  typedef struct packed {
    logic [47:0] lba;
    logic [2:0]  block;
    logic        read_error;
    logic        command_first;
    logic        command_last;
  } block_info_t;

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

  // every stage stops while the packer holds a beat
  logic advance;
  logic output_valid;

  assign advance = ~output_valid | block_ready;

  // context queue
  logic context_pop;
  logic head_valid;
  logic head_reject;
  read_context_t head;

  sce_realigner_context_queue #(
    .DEPTH(SLOTS + 1)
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

  // input register
  // ready is combinational from the stage flops and block_ready, so no skid entry is needed.
  release_beat_t incoming;
  release_beat_t input_beat;
  logic input_valid;
  logic take;
  logic input_move;
  logic input_free;

  assign incoming = '{
    data: release_data,
    pi: release_pi,
    first: release_first,
    last: release_last,
    error: release_error
  };
  assign input_free = ~input_valid | input_move;
  assign release_ready = input_free & ~reset;
  assign take = release_valid & release_ready;

  logic input_clk;

  sce_clock_gate u_input_gate (
    .clk(clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_beat <= incoming;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else if (input_free) begin
      input_valid <= take;
    end
  end

  // map unit sequence
  // a map unit starts only with a non-reject context at the head; a reject token goes out between map units.
  unit_context_t current;
  logic unit_active;
  logic [6:0] data_count;
  logic [47:0] next_lba;
  logic first_pending;
  logic input_accept;
  logic token_ready;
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
  assign token_ready = ~unit_active & head_valid & head_reject;
  assign token_emit = advance & token_ready;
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
  // the next unit's first pi beat overwrites them in the cycle the last beat of this unit leaves stage 1.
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

  // block information of the block in stage 1
  // it is written as the first beat of a block enters stage 1, when the previous block's last beat leaves it.
  block_info_t new_info;
  block_info_t info;
  logic [7:0] later_blocks;
  logic copied;
  logic [47:0] source_lba;
  pi_field_t field;

  assign later_blocks = 8'hFE << block;
  assign copied = current.kind == CTX_SOURCE;

  always_comb begin
    new_info.lba = copied ? next_lba : {current.source_unit, block};
    new_info.block = block;
    new_info.read_error = input_beat.error;
    new_info.command_first = first_pending;
    new_info.command_last = current.command_last & ~|(current.mask & later_blocks);
  end

  logic info_clk;

  sce_clock_gate u_info_gate (
    .clk(clk),
    .enable(block_start),
    .test_enable(test_enable),
    .gated_clk(info_clk)
  );

  always_ff @(posedge info_clk) begin
    info <= new_info;
  end

  assign source_lba = {current.source_unit, info.block};
  assign field = pi_fields[64 * info.block +: 64];

  // tag checks of the block, one cycle after its information is written and long before its last beat
  logic checked;
  logic [3:0] cause_found;
  logic [15:0] expected_guard;

  assign checked = copied & (field.app_tag != 16'hFFFF);

  always_ff @(posedge clk) begin
    expected_guard <= field.guard;
    cause_found[CAUSE_READ] <= info.read_error;
    cause_found[CAUSE_GUARD] <= checked & current.prchk[0];
    cause_found[CAUSE_APP_TAG] <= checked & current.prchk[1] & (((field.app_tag ^ current.app_tag) & current.app_tag_mask) != 16'h0000);
    cause_found[CAUSE_REF_TAG] <= checked & current.prchk[2] & (field.ref_tag != source_lba[31:0]);
  end

  // stage 1: sequenced beat and beat crc
  // a token and a data beat never load together, since data beats enter only inside a map unit
  stage_beat_t stage1_next;
  stage_beat_t stage1;
  logic stage1_valid;

  always_comb begin
    stage1_next.data = input_beat.data;
    stage1_next.token = token_ready;
    stage1_next.beat = beat;
    if (token_ready) begin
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

  logic [15:0] block_guard;

  sce_realigner_guard u_guard (
    .clk(clk),
    .test_enable(test_enable),
    .data(input_beat.data),
    .contribution_load(beat_enter),
    .guard_load(advance & stage1_valid & ~stage1.token),
    .guard_start(stage1.beat == 4'd0),
    .block_guard(block_guard)
  );

  // stage 2: checks and block fields
  block_beat_t stage2_next;
  block_beat_t stage2;
  block_beat_t stage3;
  logic stage2_valid;
  logic stage3_valid;
  logic block_end;
  logic [3:0] cause;

  assign block_end = stage1_valid & ~stage1.token & (stage1.beat == 4'd15);
  assign cause[CAUSE_READ] = cause_found[CAUSE_READ];
  assign cause[CAUSE_GUARD] = cause_found[CAUSE_GUARD] & (block_guard != expected_guard);
  assign cause[CAUSE_APP_TAG] = cause_found[CAUSE_APP_TAG];
  assign cause[CAUSE_REF_TAG] = cause_found[CAUSE_REF_TAG];

  always_comb begin
    stage2_next.data = stage1.data;
    stage2_next.beat = stage1.beat;
    stage2_next.lba = info.lba;
    stage2_next.frame = info.lba[4:3] - current.frame_base;
    stage2_next.copied = copied;
    stage2_next.pi = field;
    stage2_next.error = block_end & (cause != 4'd0);
    stage2_next.command_first = info.command_first;
    stage2_next.command_last = info.command_last;
    stage2_next.cid = current.cid;
    stage2_next.reject = stage1.token;
    if (copied) begin
      stage2_next.pi[31:0] = info.lba[31:0];
    end
    if (stage1.token) begin
      stage2_next.lba = stage1.data[47:0];
      stage2_next.frame = 2'd0;
      stage2_next.copied = 1'b0;
      stage2_next.command_first = 1'b1;
      stage2_next.command_last = 1'b1;
      stage2_next.cid = stage1.data[63:48];
    end
  end

  logic stage2_clk;

  sce_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(advance & stage1_valid),
    .test_enable(test_enable),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2 <= stage2_next;
  end

  // error report as the block's last beat enters stage 2
  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= advance & block_end & (cause != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    error_lba <= source_lba;
    error_cause <= cause;
  end

  // stage 3: transport toward the packer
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

  // stage valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= stage1_load;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // outputs
  assign output_valid = stage3_valid;
  assign block_valid = stage3_valid;
  assign block_data = stage3.data;
  assign block_beat = stage3.beat;
  assign block_lba = stage3.lba;
  assign block_frame = stage3.frame;
  assign block_copied = stage3.copied;
  assign block_pi = stage3.pi;
  assign block_error = stage3.error;
  assign block_command_first = stage3.command_first;
  assign block_command_last = stage3.command_last;
  assign block_cid = stage3.cid;
  assign block_reject = stage3.reject;

  assign idle = ~head_valid & ~unit_active & ~input_valid & ~stage1_valid & ~stage2_valid & ~stage3_valid;

  // a data beat outside a map unit means the release stream lost its first beat
  release_inside_unit : assert property (@(posedge clk) disable iff (reset) (input_move & ~input_beat.first) |-> unit_active);

endmodule
