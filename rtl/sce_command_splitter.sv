module sce_command_splitter (
  input  logic         clk,
  input  logic         reset,

  // command
  input  logic         range_start,
  input  logic [6:0]   range_last,
  input  logic [23:0]  dest_high,
  input  logic [23:0]  dest_high_next,

  // range table reads
  output logic         table_read,
  output logic [6:0]   table_read_index,
  output logic         fetching,
  input  logic [121:0] table_data,

  // one map-unit read per advance
  output logic         split_valid,
  output logic [44:0]  split_unit,
  output logic [7:0]   split_mask,
  output logic [47:0]  split_dest_lba,
  output logic [15:0]  split_app_tag,
  output logic [15:0]  split_app_tag_mask,
  output logic         split_final,
  input  logic         split_advance
);

  // fetch
  logic [6:0]   next_index;
  logic         issued_all;
  logic         macro_valid;
  logic [6:0]   macro_index;
  logic         macro_last;
  logic         new_read;
  logic         reread;

  // registered table entry
  logic         entry_valid;
  logic         entry_last;
  logic [121:0] entry;
  logic         entry_take;

  // current range
  logic         active;
  logic [44:0]  unit;
  logic [47:0]  dest_lba;
  logic [13:0]  remaining;
  logic         last_unit;
  logic [7:0]   mask;
  logic [3:0]   count;
  logic [2:0]   last_offset;
  logic [15:0]  app_tag;
  logic [15:0]  app_tag_mask;
  logic         last_range;
  logic         load;
  logic         next_is_last;

  // entry fields
  logic [47:0]  entry_source_lba;
  logic [15:0]  entry_app_tag;
  logic [15:0]  entry_app_tag_mask;
  logic [13:0]  entry_units_minus1;
  logic [2:0]   entry_last_offset;
  logic [24:0]  entry_dest_low;
  logic         entry_single;
  logic [2:0]   entry_end;

  assign load = entry_valid & (~active | (split_advance & last_unit));

  // the same condition as load, written out so that the macro address does not wait for it
  assign entry_take = macro_valid & (~entry_valid | ~active | (split_advance & last_unit));

  // the macro output is valid for one cycle only, so an entry that cannot move on is read again
  assign reread = macro_valid & ~entry_take;
  assign new_read = fetching & ~issued_all & (~macro_valid | entry_take);
  assign table_read = reread | new_read;
  assign table_read_index = reread ? macro_index : next_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetching <= 1'b0;
      issued_all <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      if (range_start) begin
        fetching <= 1'b1;
        issued_all <= 1'b0;
      end else if (entry_take & macro_last) begin
        fetching <= 1'b0;
      end
      if (new_read) begin
        macro_valid <= 1'b1;
        issued_all <= next_index == range_last;
      end else if (entry_take) begin
        macro_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (range_start) begin
      next_index <= 7'd0;
    end else if (new_read) begin
      next_index <= next_index + 7'd1;
    end
    if (new_read) begin
      macro_index <= next_index;
      macro_last <= next_index == range_last;
    end
  end

  // entry register
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else if (entry_take) begin
      entry_valid <= 1'b1;
    end else if (load) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      entry <= table_data;
      entry_last <= macro_last;
    end
  end

  assign entry_source_lba = entry[47:0];
  assign entry_app_tag = entry[63:48];
  assign entry_app_tag_mask = entry[79:64];
  assign entry_units_minus1 = entry[93:80];
  assign entry_last_offset = entry[96:94];
  assign entry_dest_low = entry[121:97];
  assign entry_single = entry_units_minus1 == 14'd0;
  assign entry_end = entry_single ? entry_last_offset : 3'd7;

  // split the current range into map units
  assign next_is_last = remaining == 14'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (split_advance & last_unit) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      unit <= entry_source_lba[47:3];
      dest_lba <= {entry_dest_low[24] ? dest_high_next : dest_high, entry_dest_low[23:0]};
      remaining <= entry_units_minus1;
      last_unit <= entry_single;
      mask <= (8'hFF << entry_source_lba[2:0]) & (8'hFF >> (3'd7 - entry_end));
      count <= {1'b0, entry_end} - {1'b0, entry_source_lba[2:0]} + 4'd1;
      last_offset <= entry_last_offset;
      app_tag <= entry_app_tag;
      app_tag_mask <= entry_app_tag_mask;
      last_range <= entry_last;
    end else if (split_advance) begin
      unit <= unit + 45'd1;
      dest_lba <= dest_lba + {44'd0, count};
      remaining <= remaining - 14'd1;
      last_unit <= next_is_last;
      mask <= next_is_last ? (8'hFF >> (3'd7 - last_offset)) : 8'hFF;
      count <= next_is_last ? {1'b0, last_offset} + 4'd1 : 4'd8;
    end
  end

  assign split_valid = active;
  assign split_unit = unit;
  assign split_mask = mask;
  assign split_dest_lba = dest_lba;
  assign split_app_tag = app_tag;
  assign split_app_tag_mask = app_tag_mask;
  assign split_final = last_unit & last_range;

endmodule
