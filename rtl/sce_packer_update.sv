module sce_packer_update (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        unit_start,
  input  logic        block_end,
  input  logic        unit_close,
  input  logic        command_start,
  input  logic        reject_push,
  input  logic [47:0] block_lba,
  input  logic [1:0]  block_frame,
  input  logic        block_copied,
  input  logic        block_error,
  input  logic        block_command_last,
  input  logic [15:0] block_cid,
  input  logic [1:0]  last_frame,
  input  logic        unit_sent,
  output logic        record_room,
  output logic        mupd_valid,
  input  logic        mupd_ready,
  output logic [95:0] mupd_data,
  output logic        command_retired,
  output logic        copied_valid,
  output logic [3:0]  copied_count,
  output logic        empty
);

  // one record for each program unit or rejected command
  typedef struct packed {
    logic [44:0] unit;
    logic [15:0] cid;
    logic [31:0] mask;
    logic [3:0]  error;
    logic [1:0]  last_frame;
    logic        command_last;
    logic        command_error;
    logic        reject;
  } unit_record_t;

  localparam int RECORDS = 4;

  // record of the open unit
  logic [44:0] build_unit;
  logic [15:0] build_cid;
  logic [31:0] build_mask;
  logic [3:0] build_error;
  logic command_error;
  logic [31:0] mask_base;
  logic [31:0] mask_next;
  logic [3:0] error_base;
  logic [3:0] error_next;
  logic command_error_next;

  assign mask_base = unit_start ? '0 : build_mask;
  assign mask_next = mask_base | ({31'd0, block_end & block_copied} << {block_frame, block_lba[2:0]});
  assign error_base = unit_start ? '0 : build_error;
  assign error_next = error_base | ({3'd0, block_end & block_error} << block_frame);
  assign command_error_next = (command_error & ~command_start) | (block_end & block_error);

  always_ff @(posedge clk) begin
    if (unit_start) begin
      build_unit <= block_lba[47:3];
      build_cid <= block_cid;
    end
    if (unit_start | block_end) begin
      build_mask <= mask_next;
      build_error <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_error <= 1'b0;
    end else begin
      command_error <= command_error_next;
    end
  end

  // record written at a unit close or a reject token
  unit_record_t record_in;
  logic push;

  assign push = unit_close | reject_push;

  always_comb begin
    if (reject_push) begin
      record_in.unit = block_lba[47:3];
      record_in.cid = block_cid;
      record_in.mask = '0;
      record_in.error = '0;
      record_in.last_frame = '0;
      record_in.command_last = 1'b1;
      record_in.command_error = 1'b0;
      record_in.reject = 1'b1;
    end else begin
      record_in.unit = build_unit;
      record_in.cid = build_cid;
      record_in.mask = mask_next;
      record_in.error = error_next;
      record_in.last_frame = last_frame;
      record_in.command_last = block_command_last;
      record_in.command_error = command_error_next;
      record_in.reject = 1'b0;
    end
  end

  // record queue
  logic [1:0] tail;
  logic [1:0] head;
  logic [2:0] count;
  unit_record_t records [RECORDS];

  for (genvar e = 0; e < RECORDS; e++) begin : entries
    logic entry_clk;
    unit_record_t record_register;

    sce_clock_gate u_gate (
      .clk(clk),
      .enable(push & (tail == 2'(e))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record_register <= record_in;
    end

    assign records[e] = record_register;
  end

  // a push can follow in the cycle after block_ready was decided
  assign record_room = count <= 3'(RECORDS - 2);

  // updates leave after the unit's last program beat, rejects at once
  unit_record_t current;
  logic [2:0] released;
  logic [1:0] frame;
  logic [15:0] program_unit;
  logic sendable;
  logic load;
  logic record_done;
  logic update_last;
  sce_pkg::map_update_t update;
  sce_pkg::map_update_t update_next;

  assign current = records[head];
  assign sendable = (count != 3'd0) & (current.reject | (released != 3'd0));
  assign load = sendable & (~mupd_valid | mupd_ready);
  assign record_done = load & (frame == current.last_frame);
  assign update_last = current.command_last & (frame == current.last_frame);
  assign mupd_data = update;

  always_comb begin
    update_next.cid = current.cid;
    update_next.reserved = '0;
    update_next.status = sce_pkg::STATUS_OK;
    if (update_last & current.reject) begin
      update_next.status = sce_pkg::STATUS_REJECTED;
    end else if (update_last & current.command_error) begin
      update_next.status = sce_pkg::STATUS_DATA_ERROR;
    end
    update_next.command_last = update_last;
    update_next.error = current.error[frame];
    update_next.frame = frame;
    update_next.program_unit = program_unit;
    update_next.mask = current.mask[8*frame +: 8];
    update_next.unit = (frame == 2'd0) ? current.unit : update.unit + 45'd1;
  end

  // record_done follows mupd_ready late in the cycle, so the counts' next values are formed ahead and the
  // handshake only selects between them
  logic [2:0] count_up;
  logic [2:0] count_down;
  logic [2:0] count_if_done;
  logic [2:0] count_if_kept;
  logic [2:0] released_up;
  logic [2:0] released_down;
  logic [2:0] released_if_done;
  logic [2:0] released_if_kept;
  logic released_done;

  assign count_up = count + 3'd1;
  assign count_down = count - 3'd1;
  assign count_if_done = push ? count : count_down;
  assign count_if_kept = push ? count_up : count;
  assign released_up = released + 3'd1;
  assign released_down = released - 3'd1;
  assign released_if_done = unit_sent ? released : released_down;
  assign released_if_kept = unit_sent ? released_up : released;
  assign released_done = record_done & ~current.reject;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      released <= '0;
      frame <= '0;
      program_unit <= '0;
    end else begin
      tail <= tail + {1'b0, push};
      head <= head + {1'b0, record_done};
      count <= record_done ? count_if_done : count_if_kept;
      released <= released_done ? released_if_done : released_if_kept;
      if (record_done) begin
        frame <= '0;
      end else if (load) begin
        frame <= frame + 2'd1;
      end
      if (record_done & ~current.reject) begin
        program_unit <= program_unit + 16'd1;
      end
    end
  end

  // map update port
  logic port_clk;

  sce_clock_gate u_port_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    update <= update_next;
  end

  // status events
  logic accepted;
  logic [3:0] mask_count;

  assign accepted = mupd_valid & mupd_ready;

  always_comb begin
    mask_count = '0;
    for (int b = 0; b < 8; b++) begin
      mask_count = mask_count + {3'd0, update.mask[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mupd_valid <= 1'b0;
      command_retired <= 1'b0;
      copied_valid <= 1'b0;
      copied_count <= '0;
    end else begin
      mupd_valid <= sendable | (mupd_valid & ~mupd_ready);
      command_retired <= accepted & update.command_last;
      copied_valid <= accepted;
      copied_count <= accepted ? mask_count : 4'd0;
    end
  end

  assign empty = (count == 3'd0) & ~mupd_valid;

  // invariants
  queue_room: assert property (@(posedge clk) disable iff (reset) push |-> count < 3'(RECORDS));
  one_push: assert property (@(posedge clk) disable iff (reset) ~(unit_close & reject_push));
  frame_is_unit: assert property (@(posedge clk) disable iff (reset) block_end & ~unit_start |-> block_lba[47:3] == build_unit + 45'(block_frame));
  release_order: assert property (@(posedge clk) disable iff (reset) unit_sent |-> released < count);

endmodule
