module sce_command_output
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 hold,

  // from the sequencer
  input  logic                 emit_valid,
  input  read_context_t        emit_context,
  output logic                 emit_ready,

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
  output logic                 idle
);

  // skid register
  logic                 skid_valid;
  read_context_t        skid_context;

  // port register
  logic                 port_valid;
  logic                 request_valid;
  logic                 context_pending;
  read_context_t        port_context;
  logic                 port_old;
  logic                 port_generation;
  logic [SLOT_BITS-1:0] port_slot;

  logic [SLOT_BITS-1:0] sequence_slot;
  logic [7:0]           unretired;
  logic                 head_valid;
  read_context_t        head_context;
  logic                 head_read;
  logic                 head_old;
  logic                 transfer;
  logic                 port_done;
  logic                 eligible;
  logic                 load_after_transfer;
  logic                 load_otherwise;
  logic                 load;
  logic                 free_after_transfer;
  logic                 free_otherwise;
  logic                 port_free;
  logic                 last_pushed;
  logic [SLOTS-1:0]     slot_free_seen;
  logic                 context_ready_seen;
  logic                 retired_seen;
  read_request_t        request;

  assign emit_ready = ~skid_valid;
  assign head_valid = skid_valid | emit_valid;
  assign head_context = skid_valid ? skid_context : emit_context;
  assign head_read = head_context.kind != CTX_REJECT;
  assign head_old = head_context.kind == CTX_OLD_DEST;

  assign transfer = request_valid & rreq_ready & ~reset;
  assign context_valid = (transfer | context_pending) & ~reset;
  assign port_done = context_valid & context_ready;

  // registered views of the other units
  // a slot or context space that is seen free stays free until this unit uses it, so a view one cycle old is safe.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free_seen <= '0;
      context_ready_seen <= 1'b0;
      retired_seen <= 1'b0;
    end else begin
      slot_free_seen <= slot_free;
      context_ready_seen <= context_ready;
      retired_seen <= command_retired;
    end
  end

  // an old read waits with the port empty until every earlier command has retired
  assign eligible = head_valid
                  & ~hold
                  & (~head_read | (slot_free_seen[sequence_slot] & context_ready_seen))
                  & (~head_old | (~port_valid & ~last_pushed & (unretired == 8'd0)));

  // rreq_ready arrives late, so it enters the load decision last
  assign load_after_transfer = eligible & request_valid & context_ready & ~reset;
  assign load_otherwise = eligible & (~port_valid | (context_pending & context_ready));
  assign load = (load_after_transfer & rreq_ready) | load_otherwise;

  // the port register takes the head whenever it is free, and its valid bits tell whether that was a load
  assign free_after_transfer = request_valid & context_ready & ~reset;
  assign free_otherwise = ~port_valid | (context_pending & context_ready);
  assign port_free = (free_after_transfer & rreq_ready) | free_otherwise;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (load) begin
        skid_valid <= 1'b0;
      end
    end else if (emit_valid & ~load) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_context <= emit_context;
    end
  end

  // a context that the realigner could not take at the transfer waits here
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      request_valid <= 1'b0;
      context_pending <= 1'b0;
      sequence_slot <= '0;
    end else begin
      if (load) begin
        port_valid <= 1'b1;
        request_valid <= head_read;
        context_pending <= ~head_read;
      end else if (port_done) begin
        port_valid <= 1'b0;
        request_valid <= 1'b0;
        context_pending <= 1'b0;
      end else if (transfer) begin
        request_valid <= 1'b0;
        context_pending <= 1'b1;
      end
      if (load & head_read) begin
        sequence_slot <= sequence_slot + SLOT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      port_context <= head_context;
      port_old <= head_old;
      port_slot <= sequence_slot;
      port_generation <= generation;
    end
  end

  // commands whose last context has left, not yet retired, counted one cycle late
  always_ff @(posedge clk) begin
    if (reset) begin
      last_pushed <= 1'b0;
      unretired <= 8'd0;
    end else begin
      last_pushed <= port_done & port_context.command_last;
      if (last_pushed & ~retired_seen) begin
        unretired <= unretired + 8'd1;
      end else if (~last_pushed & retired_seen) begin
        unretired <= unretired - 8'd1;
      end
    end
  end

  assign request.reserved = '0;
  assign request.unit = port_context.source_unit;
  assign request.old_dest = port_old;
  assign request.mask = port_context.mask;
  assign request.generation = port_generation;
  assign request.slot = {1'b0, port_slot};

  assign rreq_valid = request_valid;
  assign rreq_data = request;
  assign issue_valid = transfer;
  assign issue_slot = port_slot;
  assign read_context = port_context;

  assign idle = ~skid_valid & ~port_valid & ~last_pushed & ~retired_seen & (unretired == 8'd0);

  // a slot stays free from the check until its request is taken
  issue_slot_free : assert property (@(posedge clk) disable iff (reset) issue_valid |-> slot_free[issue_slot]);

endmodule
