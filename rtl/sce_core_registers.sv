module sce_core_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        por,

  // handshake from the apb side
  input  logic        request,
  input  logic        request_write,
  input  logic [3:0]  request_index,
  input  logic        request_bit,
  output logic        acknowledge,
  output logic [31:0] response,
  output logic        response_error,

  // rate switch
  input  logic        select_low,
  output logic        select_load,
  output logic        select_value,
  output logic        hold,
  input  logic        idle,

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

  localparam logic [3:0] INDEX_RATE = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_ERR_LBA_LO = 4'd4;
  localparam logic [3:0] INDEX_ERR_LBA_HI = 4'd5;
  localparam logic [3:0] INDEX_ERR_CAUSE = 4'd6;
  localparam logic [3:0] INDEX_ERR_CLEAR = 4'd7;
  localparam logic [3:0] INDEX_COMMANDS = 4'd8;
  localparam logic [3:0] INDEX_BLOCKS = 4'd9;
  localparam logic [3:0] INDEX_DROPPED = 4'd10;

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_HOLD,
    CHANNEL_DECIDE,
    CHANNEL_ANSWER
  } channel_state_t;

  channel_state_t state;
  logic request_synced;
  logic start;
  logic switch_request;
  logic clear_request;
  logic [31:0] read_value;

  logic event_error;
  logic [47:0] event_lba;
  logic [3:0] event_cause;
  logic event_reject;
  logic event_protocol;
  logic event_dropped;
  logic event_retired;
  logic event_copied;
  logic [3:0] event_count;

  logic error_recorded;
  logic [47:0] error_record_lba;
  logic [3:0] error_record_cause;
  logic reject_sticky;
  logic protocol_sticky;
  logic [31:0] commands;
  logic [31:0] blocks;
  logic [31:0] dropped;
  logic error_kept;

  // request crossing; payload is held by the apb side while request is high
  sce_sync u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  // an access waits while the core is in reset
  assign start = (state == CHANNEL_IDLE) & request_synced & ~reset;
  assign switch_request = request_write & (request_index == INDEX_RATE) & (request_bit != select_low);
  assign clear_request = start & request_write & (request_index == INDEX_ERR_CLEAR) & request_bit;

  // snapshot of the addressed register
  always_comb begin
    case (request_index)
      INDEX_STATUS: read_value = {28'd0, protocol_sticky, reject_sticky, error_recorded, idle};
      INDEX_ERR_LBA_LO: read_value = error_record_lba[31:0];
      INDEX_ERR_LBA_HI: read_value = {error_recorded, 15'd0, error_record_lba[47:32]};
      INDEX_ERR_CAUSE: read_value = {28'd0, error_record_cause};
      INDEX_COMMANDS: read_value = commands;
      INDEX_BLOCKS: read_value = blocks;
      INDEX_DROPPED: read_value = dropped;
      default: read_value = 32'd0;
    endcase
  end

  // switch decision: hold is high one cycle before idle is judged, because
  // the units register their readies from it
  assign select_load = (state == CHANNEL_DECIDE) & idle;
  assign select_value = request_bit;

  always_ff @(posedge clk) begin
    if (por) begin
      state <= CHANNEL_IDLE;
      acknowledge <= 1'b0;
      hold <= 1'b0;
      response_error <= 1'b0;
    end else begin
      case (state)
        CHANNEL_IDLE: begin
          if (start & switch_request) begin
            state <= CHANNEL_HOLD;
            hold <= 1'b1;
          end else if (start) begin
            state <= CHANNEL_ANSWER;
            acknowledge <= 1'b1;
            response_error <= 1'b0;
          end
        end
        CHANNEL_HOLD: begin
          state <= CHANNEL_DECIDE;
        end
        CHANNEL_DECIDE: begin
          state <= CHANNEL_ANSWER;
          acknowledge <= 1'b1;
          response_error <= ~idle;
          hold <= idle;
        end
        default: begin
          if (~request_synced) begin
            state <= CHANNEL_IDLE;
            acknowledge <= 1'b0;
            hold <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      response <= read_value;
    end
  end

  // event registers
  always_ff @(posedge clk) begin
    if (reset) begin
      event_error <= 1'b0;
      event_reject <= 1'b0;
      event_protocol <= 1'b0;
      event_dropped <= 1'b0;
      event_retired <= 1'b0;
      event_copied <= 1'b0;
    end else begin
      event_error <= error_valid;
      event_reject <= reject_seen;
      event_protocol <= protocol_error;
      event_dropped <= return_dropped;
      event_retired <= command_retired;
      event_copied <= copied_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_lba <= error_lba;
    event_cause <= error_cause;
    event_count <= copied_count;
  end

  // first error record; a clear in the same cycle goes first
  assign error_kept = error_recorded & ~clear_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_recorded <= 1'b0;
      error_record_lba <= 48'd0;
      error_record_cause <= 4'd0;
    end else if (event_error & ~error_kept) begin
      error_recorded <= 1'b1;
      error_record_lba <= event_lba;
      error_record_cause <= event_cause;
    end else if (clear_request) begin
      error_recorded <= 1'b0;
      error_record_lba <= 48'd0;
      error_record_cause <= 4'd0;
    end
  end

  // sticky status
  always_ff @(posedge clk) begin
    if (reset) begin
      reject_sticky <= 1'b0;
      protocol_sticky <= 1'b0;
    end else begin
      reject_sticky <= event_reject | (reject_sticky & ~clear_request);
      protocol_sticky <= event_protocol | (protocol_sticky & ~clear_request);
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      commands <= 32'd0;
      blocks <= 32'd0;
      dropped <= 32'd0;
    end else begin
      if (event_retired) begin
        commands <= commands + 32'd1;
      end
      if (event_copied) begin
        blocks <= blocks + {28'd0, event_count};
      end
      if (event_dropped) begin
        dropped <= dropped + 32'd1;
      end
    end
  end

endmodule
