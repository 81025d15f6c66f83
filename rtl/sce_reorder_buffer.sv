module sce_reorder_buffer
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 por,
  input  logic                 hold,
  input  logic                 test_enable,
  input  logic                 rret_valid,
  output logic                 rret_ready,
  input  logic [255:0]         rret_data,
  input  logic [4:0]           rret_tag,
  input  logic                 rret_last,
  input  logic                 rret_error,
  input  logic                 issue_valid,
  input  logic [SLOT_BITS-1:0] issue_slot,
  output logic                 generation,
  output logic [SLOTS-1:0]     slot_free,
  output logic                 release_valid,
  input  logic                 release_ready,
  output logic [255:0]         release_data,
  output logic                 release_pi,
  output logic                 release_first,
  output logic                 release_last,
  output logic                 release_error,
  output logic                 return_dropped,
  output logic                 protocol_error,
  output logic                 idle
);

  localparam int LINE_BITS = 6;
  localparam int QUEUE_BEATS = 5;
  localparam int BEAT_BITS = 8;

  // port register
  logic port_valid;
  logic [255:0] port_data;
  logic [SLOT_BITS-1:0] port_slot;
  logic port_last;
  logic port_error;
  logic port_other;
  logic [1:0] unit_tag_high;
  logic unit_continues;
  logic port_end;
  logic port_fault;
  logic beat_final;
  logic port_take;
  logic port_frees;
  logic rret_transfer;
  logic [SLOT_BITS-1:0] tag_slot;
  logic tag_in_range;
  logic tag_ending;
  logic tag_read;
  logic tag_take;
  logic unit_open;
  logic [SLOTS-1:0] outstanding;
  logic [SLOTS-1:0] stale;
  logic [SLOTS-1:0] read_generation;
  logic [SLOTS-1:0] outstanding_next;
  logic [SLOTS-1:0] stale_next;
  logic reset_delayed;
  logic reset_start;

  // the top closes this port during reset; the buffer itself never needs to stall it
  assign rret_ready = ~hold;
  assign rret_transfer = rret_valid & ~hold & ~reset;

  // the slot and the tag are those of the unit's first beat; a later beat is only compared with them
  always_ff @(posedge clk) begin
    port_valid <= rret_transfer;
    port_data <= rret_data;
    port_last <= rret_last;
    port_error <= rret_error;
    if (!unit_continues) begin
      port_slot <= rret_tag[SLOT_BITS-1:0];
      unit_tag_high <= rret_tag[4:3];
    end
    port_other <= unit_continues & (rret_tag != {unit_tag_high, port_slot});
  end

  // a map unit ends at its last beat or at beat 129, whichever comes first
  assign unit_continues = ~por & (port_valid ? ~port_end : unit_open);

  // a map unit is classed at its first beat, from the flags as they stood before that edge, and keeps its class to its
  // end. The unit whose end is in the port register has already given up its slot, so it is taken out of the lookup.
  assign tag_slot = rret_tag[SLOT_BITS-1:0];
  assign tag_in_range = rret_tag[3:0] < 4'(SLOTS);
  assign tag_ending = port_valid & port_end & port_frees & (port_slot == tag_slot);
  assign tag_read = tag_in_range & outstanding[tag_slot] & (read_generation[tag_slot] == rret_tag[4]) & ~tag_ending;
  assign tag_take = tag_read & ~stale[tag_slot];

  // the unit, its class and its beat count survive the core reset, which turns a unit being written into a stale return
  always_ff @(posedge clk) begin
    unit_open <= unit_continues;
  end

  always_ff @(posedge clk) begin
    if (por) begin
      port_take <= 1'b0;
      port_frees <= 1'b0;
    end else if (reset) begin
      port_take <= 1'b0;
    end else if (rret_transfer && !unit_continues) begin
      port_take <= tag_take;
      port_frees <= tag_read;
    end
  end

  // position in the return
  logic [BEAT_BITS-1:0] beat_index;
  logic [BEAT_BITS-1:0] beat_index_next;
  logic return_error;

  always_comb begin
    if (por) begin
      beat_index_next = '0;
    end else if (port_valid && port_end) begin
      beat_index_next = '0;
    end else if (port_valid) begin
      beat_index_next = beat_index + 1'b1;
    end else begin
      beat_index_next = beat_index;
    end
  end

  // The count never passes 129, so bits 7 and 0 alone mark beat 129. They are kept inverted in a register of their
  // own, because the end of a unit feeds the same-edge term of the port lookup.
  logic beat_final_n;

  always_ff @(posedge clk) begin
    beat_index <= beat_index_next;
    beat_final_n <= ~(beat_index_next[7] & beat_index_next[0]);
  end

  assign beat_final = ~beat_final_n;

  // a malformed unit: a beat with another tag, an end before beat 129, or beat 129 without the last flag
  assign port_end = port_last | beat_final;
  assign port_fault = port_other | (port_last ^ beat_final);

  // a core reset inside a unit makes it a stale return, which completes nothing, so the flag needs no core reset
  always_ff @(posedge clk) begin
    if (por) begin
      return_error <= 1'b0;
    end else if (port_valid) begin
      if (port_end) begin
        return_error <= 1'b0;
      end else begin
        return_error <= return_error | port_error | port_fault;
      end
    end
  end

  // acceptance
  logic beat_accepted;
  logic return_end;
  logic return_complete;
  logic return_frees;

  assign beat_accepted = port_valid & port_take & ~port_other;
  assign return_end = port_valid & port_end;
  assign return_complete = return_end & port_take;
  assign return_frees = return_end & port_frees;

  // generation toggles in the first cycle of each core reset

  always_ff @(posedge clk) begin
    reset_delayed <= reset;
  end

  assign reset_start = reset & ~reset_delayed;

  always_ff @(posedge clk) begin
    if (por) begin
      generation <= 1'b0;
    end else if (reset_start) begin
      generation <= ~generation;
    end
  end

  // outstanding and stale flags and each read's generation survive the core reset
  logic [SLOTS-1:0] issue_hit;
  logic [SLOTS-1:0] return_hit;

  for (genvar s = 0; s < SLOTS; s++) begin : slot_event
    assign issue_hit[s] = issue_valid & ~reset & (issue_slot == SLOT_BITS'(s));
    assign return_hit[s] = return_frees & (port_slot == SLOT_BITS'(s));
  end

  // a beat still in the port register at reset is counted, so its slot is not lost
  always_comb begin
    if (por) begin
      outstanding_next = '0;
      stale_next = '0;
    end else begin
      outstanding_next = (outstanding | issue_hit) & ~return_hit;
      stale_next = (stale | (outstanding & {SLOTS{reset_start}})) & ~return_hit;
    end
  end

  always_ff @(posedge clk) begin
    outstanding <= outstanding_next;
    stale <= stale_next;
  end

  always_ff @(posedge clk) begin
    if (por) begin
      read_generation <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (issue_hit[s]) begin
          read_generation[s] <= generation;
        end
      end
    end
  end

  // dropped returns: a unit that frees no slot is foreign, and a malformed unit shows at its faulty beat; both are
  // protocol faults
  always_ff @(posedge clk) begin
    if (reset) begin
      return_dropped <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      return_dropped <= return_end & ~port_take;
      protocol_error <= (return_end & ~port_frees) | (port_valid & port_fault);
    end
  end

  // completion
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] slot_error;
  logic [SLOT_BITS-1:0] head;
  logic start;
  logic readout_active;
  logic [SLOT_BITS-1:0] readout_slot;

  assign start = ~readout_active & complete[head] & ~hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= '0;
      slot_error <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (return_complete && port_slot == SLOT_BITS'(s)) begin
          complete[s] <= 1'b1;
          slot_error[s] <= return_error | port_error | port_fault;
        end else if (start && head == SLOT_BITS'(s)) begin
          complete[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : slot_state
    assign slot_free[s] = ~outstanding[s] & ~complete[s] & ~(readout_active & readout_slot == SLOT_BITS'(s));
  end

  // phase of the data banks: the next edge writes when set
  logic write_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_next <= 1'b0;
    end else begin
      write_next <= ~write_next;
    end
  end

  // read-out of the head slot
  logic [QUEUE_BEATS-1:0] credit;
  logic pop;
  logic take_one;
  logic take_two;
  logic pi_first_pending;
  logic pi_second_pending;
  logic [LINE_BITS-1:0] line_index;
  logic readout_error;
  logic issue_pi_first;
  logic issue_pi_second;
  logic issue_pi;
  logic issue_line;
  logic last_line;

  // credits count free queue beats as a thermometer code (bit k set: more than k free)
  // a beat popped in this cycle frees its entry for this cycle's read
  assign take_one = credit[0] | pop;
  assign take_two = credit[1] | (credit[0] & pop);
  assign issue_pi_first = readout_active & pi_first_pending & take_one;
  assign issue_pi_second = readout_active & pi_second_pending & take_one;
  assign issue_pi = issue_pi_first | issue_pi_second;
  assign issue_line = readout_active & ~pi_first_pending & ~pi_second_pending & ~write_next & take_two;
  assign last_line = &line_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      readout_active <= 1'b0;
      pi_first_pending <= 1'b0;
      pi_second_pending <= 1'b0;
      line_index <= '0;
    end else begin
      if (start) begin
        head <= head + 1'b1;
        readout_active <= 1'b1;
        pi_first_pending <= 1'b1;
        line_index <= '0;
      end else if (issue_line && last_line) begin
        readout_active <= 1'b0;
      end
      if (issue_pi_first) begin
        pi_first_pending <= 1'b0;
        pi_second_pending <= 1'b1;
      end else if (issue_pi_second) begin
        pi_second_pending <= 1'b0;
      end
      if (issue_line) begin
        line_index <= line_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      readout_slot <= head;
      readout_error <= slot_error[head];
    end
  end

  // credits for free queue beats
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '1;
    end else begin
      case ({pop, issue_pi, issue_line})
        3'b100: credit <= {credit[QUEUE_BEATS-2:0], 1'b1};
        3'b010: credit <= {1'b0, credit[QUEUE_BEATS-1:1]};
        3'b001: credit <= {2'b00, credit[QUEUE_BEATS-1:2]};
        3'b101: credit <= {1'b0, credit[QUEUE_BEATS-1:1]};
        default: credit <= credit;
      endcase
    end
  end

  // read tokens, aligned with the read data: a protection word arrives one cycle before a line
  logic [1:0] token_pi;
  logic [1:0] token_first;
  logic [2:0] token_line;
  logic [2:0] token_last;
  logic [2:0] token_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_pi <= '0;
      token_line <= '0;
    end else begin
      token_pi <= {token_pi[0], issue_pi};
      token_line <= {token_line[1:0], issue_line};
    end
    token_first <= {token_first[0], issue_pi_first};
    token_last <= {token_last[1:0], issue_line & last_line};
    token_error <= {token_error[1:0], readout_error};
  end

  // return beats into line halves
  logic data_beat;
  logic even_strobe;
  logic line_strobe;
  logic pi_strobe;
  logic [LINE_BITS-1:0] beat_line;
  logic [SLOT_BITS+LINE_BITS-2:0] strobe_address;

  assign data_beat = |beat_index[BEAT_BITS-1:1];
  // writes go on during a reset; the slots they fill are discarded with it
  assign even_strobe = beat_accepted & data_beat & ~beat_index[0];
  assign line_strobe = beat_accepted & data_beat & beat_index[0];
  assign pi_strobe = beat_accepted & ~data_beat;
  assign beat_line = LINE_BITS'(beat_index[BEAT_BITS-1:1] - 1'b1);
  assign strobe_address = {port_slot[SLOT_BITS-1:1], beat_line};

  // each half of a line is written from its own write registers, and waits at most one cycle for a write edge
  // the low half (pairs 0 and 1) takes the even beat and the high half (pairs 2 and 3) the odd beat, so in one
  // write cycle the two halves may write different lines
  logic low_pending;
  logic high_pending;
  logic [7:0] low_pending_address;
  logic [7:0] high_pending_address;
  logic low_pending_bank;
  logic high_pending_bank;
  logic low_launch;
  logic high_launch;
  logic [7:0] low_write_address;
  logic [7:0] high_write_address;
  logic low_write_bank;
  logic high_write_bank;

  assign low_launch = write_next & (low_pending | even_strobe);
  assign high_launch = write_next & (high_pending | line_strobe);
  assign low_write_address = low_pending ? low_pending_address : strobe_address;
  assign high_write_address = high_pending ? high_pending_address : strobe_address;
  assign low_write_bank = low_pending ? low_pending_bank : port_slot[0];
  assign high_write_bank = high_pending ? high_pending_bank : port_slot[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      low_pending <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      low_pending <= even_strobe & ~write_next;
      high_pending <= line_strobe & ~write_next;
    end
    if (even_strobe) begin
      low_pending_address <= strobe_address;
      low_pending_bank <= port_slot[0];
    end
    if (line_strobe) begin
      high_pending_address <= strobe_address;
      high_pending_bank <= port_slot[0];
    end
  end

  // data bank operations for the next edge
  logic [7:0] read_address;
  logic read_bank;
  logic [1:0] op_enable0;
  logic [1:0] op_enable1;
  logic [1:0] op_write;
  logic [7:0] op_address [2];
  logic [1:0] write_load;

  assign read_address = {readout_slot[SLOT_BITS-1:1], line_index};
  assign read_bank = readout_slot[0];
  assign op_enable0[0] = (low_launch & ~low_write_bank) | (issue_line & ~read_bank);
  assign op_enable1[0] = (low_launch & low_write_bank) | (issue_line & read_bank);
  assign op_enable0[1] = (high_launch & ~high_write_bank) | (issue_line & ~read_bank);
  assign op_enable1[1] = (high_launch & high_write_bank) | (issue_line & read_bank);
  assign op_write[0] = low_launch;
  assign op_write[1] = high_launch;
  assign op_address[0] = write_next ? low_write_address : read_address;
  assign op_address[1] = write_next ? high_write_address : read_address;
  assign write_load[0] = even_strobe;
  assign write_load[1] = line_strobe;

  // four mirrored pairs, 128 bits of the line each
  logic [511:0] line_read_data;

  for (genvar p = 0; p < 4; p++) begin : pair
    sce_reorder_pair u_pair (
      .clk(clk),
      .test_enable(test_enable),
      .op_enable0(op_enable0[p/2]),
      .op_enable1(op_enable1[p/2]),
      .op_write(op_write[p/2]),
      .op_address(op_address[p/2]),
      .write_load(write_load[p/2]),
      .write_data(port_data[128*(p%2)+:128]),
      .read_data(line_read_data[128*p+:128])
    );
  end

  // protection fields
  logic [255:0] pi_read_data;
  logic pi_busy;

  sce_reorder_pi_store u_pi_store (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .read_request(issue_pi),
    .read_address({2'b00, readout_slot, issue_pi_second}),
    .write_request(pi_strobe),
    .write_address({2'b00, port_slot, beat_index[0]}),
    .write_data(port_data),
    .read_data(pi_read_data),
    .busy(pi_busy)
  );

  // output queue toward the realigner
  logic queue_empty;

  sce_reorder_output_queue u_queue (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .next_pi(token_pi[0]),
    .next_line(token_line[1]),
    .write_pi(token_pi[1]),
    .write_first(token_first[1]),
    .pi_data(pi_read_data),
    .write_line(token_line[2]),
    .write_last(token_last[2]),
    .write_error(token_pi[1] ? token_error[1] : token_error[2]),
    .low_data(line_read_data[255:0]),
    .high_data(line_read_data[511:256]),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_data(release_data),
    .release_pi(release_pi),
    .release_first(release_first),
    .release_last(release_last),
    .release_error(release_error),
    .pop(pop),
    .empty(queue_empty)
  );

  assign idle = ~|outstanding & ~|complete & ~readout_active & ~port_valid & ~low_pending & ~high_pending & ~|token_pi & ~|token_line & queue_empty & ~pi_busy;

  // release bound: an uncontended head slot sends its first beat within 8 cycles of its last return beat
  logic head_return_end;
  logic readout_clear;
  logic release_taken;
  logic [3:0] release_wait;

  // the head slot's own return ends at its last beat: the unit's class was taken at its first beat
  assign head_return_end = rret_valid & rret_ready & rret_last & unit_continues & port_take & (port_slot == head);
  assign readout_clear = ~readout_active & ~|token_pi & ~|token_line & queue_empty;
  assign release_taken = (release_valid & release_ready & release_first) | ~release_ready | hold;

  // counts the cycles since the last return beat; only the assertion reads it
  always_ff @(posedge clk) begin
    if (reset) begin
      release_wait <= '0;
    end else if (head_return_end && readout_clear) begin
      release_wait <= 4'd1;
    end else if (release_wait != 4'd0) begin
      release_wait <= release_taken ? 4'd0 : release_wait + 4'd1;
    end
  end

  release_bound: assert property (@(posedge clk) disable iff (reset) release_wait == 4'd8 |-> release_taken);

  // invariants
  issue_to_free_slot: assert property (@(posedge clk) disable iff (reset) issue_valid |-> slot_free[issue_slot]);
  stale_is_outstanding: assert property (@(posedge clk) disable iff (reset) (stale & ~outstanding) == '0);
  beat_bound: assert property (@(posedge clk) disable iff (reset) beat_index <= BEAT_BITS'(PI_BEATS_PER_UNIT + DATA_BEATS_PER_UNIT - 1));
  credit_code: assert property (@(posedge clk) disable iff (reset) (credit & ~{credit[QUEUE_BEATS-2:0], 1'b1}) == '0);

endmodule
