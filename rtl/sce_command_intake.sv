module sce_command_intake
  import sce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         hold,
  input  logic [2:0]   prchk_mask,

  // descriptor port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_first,
  input  logic [127:0] cmd_data,

  // range table writes
  input  logic         table_free,
  output logic         table_write,
  output logic [6:0]   table_index,
  output logic [127:0] table_entry,

  // loaded command
  output logic         command_loaded,
  output logic         command_rejected,
  input  logic         command_take,
  output logic [47:0]  command_dest_lba,
  output logic [47:0]  command_dest_last,
  output logic [23:0]  command_dest_high_next,
  output logic [6:0]   command_range_last,
  output logic [2:0]   command_prchk,
  output logic [15:0]  command_cid,

  output logic         reject_seen,
  output logic         idle
);

  // two-entry port buffer, head first
  logic         head_valid;
  logic         head_first;
  logic [127:0] head_data;
  logic         spare_valid;
  logic         spare_first;
  logic [127:0] spare_data;
  logic         push;
  logic         pop;
  logic         head_valid_next;
  logic         spare_valid_next;

  // descriptor framing at the port
  cmd_header_t  port_beat;
  logic         port_header;
  logic         port_header_next;
  logic [6:0]   port_ranges_left;
  logic         intake_free;

  // loading command
  logic         loading;
  logic         loaded;
  logic         bad;
  logic [47:0]  dest_lba;
  logic [23:0]  dest_high_next;
  logic [6:0]   range_last;
  logic [6:0]   range_index;
  logic [2:0]   prchk;
  logic [15:0]  cid;
  logic [24:0]  dest_low;
  logic [24:0]  dest_end;

  // interrupted commands waiting for their reject token, oldest first
  localparam int REJECT_DEPTH = 4;
  logic [44:0]  reject_unit [REJECT_DEPTH];
  logic [15:0]  reject_cid [REJECT_DEPTH];
  logic [1:0]   reject_write_pointer;
  logic [1:0]   reject_read_pointer;
  logic [2:0]   reject_count;
  logic         reject_valid;
  logic         reject_full;
  logic         reject_pop;

  // beat decode
  cmd_header_t  header;
  cmd_range_t   range_beat;
  logic         header_reserved;
  logic         range_reserved;
  logic         interrupt;
  logic         accept_header;
  logic         write_range;
  logic         discard_range;
  logic         last_range;
  logic [16:0]  span;

  assign push = cmd_valid & cmd_ready & ~reset;
  assign spare_valid_next = (spare_valid & ~pop) | (push & head_valid & ~pop);
  assign head_valid_next = (head_valid & ~pop) | spare_valid | push;

  // The port counts the range beats of each descriptor. After the last one it takes no beat until the intake
  // is empty and the range table is free, so that a header is taken only when it can be loaded at once and
  // its range beats then never wait for the table.
  assign port_beat = cmd_header_t'(cmd_data);
  assign port_header_next = push ? (cmd_first ? 1'b0 : port_header | (port_ranges_left == 7'd0)) : port_header;
  assign intake_free = ~head_valid & ~loading & ~loaded & table_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_header <= 1'b1;
    end else begin
      port_header <= port_header_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push & cmd_first) begin
      port_ranges_left <= port_beat.range_count_minus1;
    end else if (push) begin
      port_ranges_left <= port_ranges_left - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      cmd_ready <= ~hold;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      cmd_ready <= ~hold & ~spare_valid_next & (~port_header_next | intake_free);
    end
  end

  always_ff @(posedge clk) begin
    if (pop | ~head_valid) begin
      head_first <= spare_valid ? spare_first : cmd_first;
      head_data <= spare_valid ? spare_data : cmd_data;
    end
    if (~spare_valid) begin
      spare_first <= cmd_first;
      spare_data <= cmd_data;
    end
  end

  assign header = cmd_header_t'(head_data);
  assign range_beat = cmd_range_t'(head_data);
  assign header_reserved = (|header.reserved) | (|header.reserved_mid) | header.reserved_low;
  assign range_reserved = |range_beat.reserved;

  // A header that interrupts a command is loaded at once and the interrupted command waits in the reject queue,
  // so the new command's range beats are taken in consecutive cycles. Otherwise a header is loaded only while no
  // command waits and the table is free, so no range is fetched while a command loads.
  assign interrupt = head_valid & head_first & loading & ~reject_full;
  assign accept_header = head_valid & head_first & (loading ? ~reject_full : ~loaded & table_free);
  assign write_range = head_valid & ~head_first & loading;
  assign discard_range = head_valid & ~head_first & ~loading;
  assign last_range = write_range & (range_index == range_last);
  assign pop = accept_header | write_range | discard_range;

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      loaded <= 1'b0;
      reject_seen <= 1'b0;
    end else begin
      reject_seen <= discard_range | interrupt | (last_range & (bad | range_reserved));
      if (accept_header) begin
        loading <= 1'b1;
      end else if (last_range) begin
        loading <= 1'b0;
      end
      if (last_range) begin
        loaded <= 1'b1;
      end else if (command_take & ~reject_valid) begin
        loaded <= 1'b0;
      end
    end
  end

  // reject queue, taken ahead of the loaded command, which is always the youngest
  assign reject_valid = reject_count != 3'd0;
  assign reject_full = reject_count == 3'(REJECT_DEPTH);
  assign reject_pop = command_take & reject_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      reject_write_pointer <= 2'd0;
      reject_read_pointer <= 2'd0;
      reject_count <= 3'd0;
    end else begin
      if (interrupt) begin
        reject_write_pointer <= reject_write_pointer + 2'd1;
      end
      if (reject_pop) begin
        reject_read_pointer <= reject_read_pointer + 2'd1;
      end
      reject_count <= reject_count + {2'd0, interrupt} - {2'd0, reject_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (interrupt) begin
      reject_unit[reject_write_pointer] <= dest_lba[47:3];
      reject_cid[reject_write_pointer] <= cid;
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if (accept_header) begin
      dest_lba <= header.dest_lba;
      range_last <= header.range_count_minus1;
      prchk <= header.prchk & prchk_mask;
      cid <= header.cid;
    end
    dest_high_next <= dest_lba[47:24] + 24'd1;
  end

  // range count, checks and destination sums
  always_ff @(posedge clk) begin
    if (accept_header) begin
      bad <= header_reserved;
      range_index <= 7'd0;
      dest_low <= {1'b0, header.dest_lba[23:0]};
    end else begin
      if (write_range) begin
        bad <= bad | range_reserved;
        range_index <= range_index + 7'd1;
        dest_low <= dest_low + {9'd0, range_beat.blocks_minus1} + 25'd1;
        dest_end <= dest_low + {9'd0, range_beat.blocks_minus1};
      end
    end
  end

  // table entry: source, tags, unit count, last offset, destination low bits with carry
  // the entry holds its first destination LBA as SDLBA[23:0] plus the earlier blocks, with the carry, so the
  // splitter only selects SDLBA[47:24] or that plus one and needs no wide adder.
  assign span = {1'b0, range_beat.blocks_minus1} + {14'd0, range_beat.source_lba[2:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write <= 1'b0;
    end else begin
      table_write <= write_range;
    end
  end

  always_ff @(posedge clk) begin
    if (write_range) begin
      table_index <= range_index;
      table_entry <= {6'd0, dest_low, span[2:0], span[16:3], range_beat.app_tag_mask, range_beat.app_tag, range_beat.source_lba};
    end
  end

  assign command_loaded = reject_valid | loaded;
  assign command_rejected = reject_valid | bad;
  assign command_dest_lba = reject_valid ? {reject_unit[reject_read_pointer], 3'd0} : dest_lba;
  assign command_dest_last = {dest_end[24] ? dest_high_next : dest_lba[47:24], dest_end[23:0]};
  assign command_dest_high_next = dest_high_next;
  assign command_range_last = range_last;
  assign command_prchk = prchk;
  assign command_cid = reject_valid ? reject_cid[reject_read_pointer] : cid;

  assign idle = ~head_valid & ~loading & ~loaded & ~table_write & ~(cmd_valid & cmd_ready);

endmodule
