module sce_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         block_valid,
  output logic         block_ready,
  input  logic [255:0] block_data,
  input  logic [3:0]   block_beat,
  input  logic [47:0]  block_lba,
  input  logic [1:0]   block_frame,
  input  logic         block_copied,
  input  logic [63:0]  block_pi,
  input  logic         block_error,
  input  logic         block_command_first,
  input  logic         block_command_last,
  input  logic [15:0]  block_cid,
  input  logic         block_reject,
  output logic         prog_valid,
  input  logic         prog_ready,
  output logic [255:0] prog_data,
  output logic         prog_first,
  output logic         prog_last,
  output logic         mupd_valid,
  input  logic         mupd_ready,
  output logic [95:0]  mupd_data,
  output logic         command_retired,
  output logic         copied_valid,
  output logic [3:0]   copied_count,
  output logic         idle
);

  localparam int PAIRS = 4;

  // accepted beat
  logic accept;
  logic accept_reject;
  logic accept_beat;
  logic even_load;
  logic odd_load;
  logic block_end;
  logic unit_close;
  logic unit_start;
  logic command_start;
  logic unit_open;
  logic [4:0] block_count;
  logic [1:0] fill_unit;
  logic [1:0] fill_unit_next;
  logic unit_open_next;
  logic [1:0] last_frame;
  logic [1:0] last_frame_base;
  logic [1:0] last_frame_next;
  logic [7:0] block_line;

  assign accept = block_valid & block_ready;
  assign accept_reject = accept & block_reject;
  assign accept_beat = accept & ~block_reject;
  assign even_load = accept_beat & ~block_beat[0];
  assign odd_load = accept_beat & block_beat[0];
  assign block_end = accept_beat & (block_beat == 4'd15);
  assign unit_close = block_end & (block_command_last | (block_count == 5'd31));
  assign unit_start = accept_beat & ~unit_open;
  assign command_start = accept_beat & block_command_first & (block_beat == 4'd0);
  assign unit_open_next = (unit_open | accept_beat) & ~unit_close;
  assign fill_unit_next = fill_unit + {1'b0, unit_close};
  assign block_line = {block_frame, block_lba[2:0], block_beat[3:1]};

  // highest frame of the open unit
  assign last_frame_base = unit_start ? 2'd0 : last_frame;
  assign last_frame_next = (block_end && block_frame > last_frame_base) ? block_frame : last_frame_base;

  // unit state of the fill side
  logic [1:0] half_busy;
  logic [1:0] half_last_frame [2];
  logic data_done;
  logic read_go;
  logic [1:0] drain_unit;
  logic record_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_open <= 1'b0;
      block_count <= '0;
      fill_unit <= '0;
      last_frame <= '0;
      half_busy <= '0;
      block_ready <= 1'b1;
    end else begin
      unit_open <= unit_open_next;
      if (unit_close) begin
        block_count <= '0;
      end else if (block_end) begin
        block_count <= block_count + 5'd1;
      end
      fill_unit <= fill_unit_next;
      if (accept_beat) begin
        last_frame <= last_frame_next;
      end
      for (int half = 0; half < 2; half++) begin
        if (unit_start && fill_unit[0] == half[0]) begin
          half_busy[half] <= 1'b1;
        end else if (data_done && drain_unit[0] == half[0]) begin
          half_busy[half] <= 1'b0;
        end
      end
      // ready looks one beat ahead: the beat after a close starts a unit in a half that must be read out
      block_ready <= (unit_open_next | ~half_busy[fill_unit_next[0]]) & record_room;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_close) begin
      half_last_frame[fill_unit[0]] <= last_frame_next;
    end
  end

  // line assembly
  logic even_clk;
  logic odd_clk;
  logic [255:0] line_even;
  logic [255:0] line_odd;

  sce_clock_gate u_even_gate (
    .clk(clk),
    .enable(even_load),
    .test_enable(test_enable),
    .gated_clk(even_clk)
  );

  sce_clock_gate u_odd_gate (
    .clk(clk),
    .enable(odd_load),
    .test_enable(test_enable),
    .gated_clk(odd_clk)
  );

  // pair p writes bits 64p+63:64p of both beats, so each pair feeds its own slice of prog_data
  always_ff @(posedge even_clk) begin
    line_even <= block_data;
  end

  always_ff @(posedge odd_clk) begin
    line_odd <= block_data;
  end

  // drain sequencing
  logic drain_active;
  logic drain_pi_phase;
  logic [1:0] drain_last_frame;
  logic [7:0] drain_line;
  logic [2:0] drain_pi_index;
  logic drain_start;
  logic drain_half;
  logic pi_read_go;
  logic pi_done;
  logic room_line;
  logic room_beat;

  // a unit starts the cycle after the last pi read, so its first line lands after that pi word
  assign drain_start = ~drain_active & (drain_unit != fill_unit);
  assign drain_half = drain_unit[0];
  // a line is written in the cycle after its odd beat, before the next even beat replaces its lower half,
  // so the write takes the pairs and a read waits one cycle
  assign read_go = ~odd_load & drain_active & ~drain_pi_phase & room_line;
  assign data_done = read_go & (drain_line == {drain_last_frame, 6'h3f});
  assign pi_read_go = ~pi_lower & ~pi_upper & drain_active & drain_pi_phase & room_beat;
  assign pi_done = pi_read_go & (drain_pi_index == {drain_last_frame, 1'b1});

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_pi_phase <= 1'b0;
      drain_unit <= '0;
      drain_last_frame <= '0;
      drain_line <= '0;
      drain_pi_index <= '0;
    end else begin
      if (drain_start) begin
        drain_active <= 1'b1;
        drain_pi_phase <= 1'b0;
        drain_last_frame <= half_last_frame[drain_half];
        drain_line <= '0;
        drain_pi_index <= '0;
      end
      if (read_go) begin
        drain_line <= drain_line + 8'd1;
      end
      if (data_done) begin
        drain_pi_phase <= 1'b1;
      end
      if (pi_read_go) begin
        drain_pi_index <= drain_pi_index + 3'd1;
      end
      if (pi_done) begin
        drain_active <= 1'b0;
        drain_unit <= drain_unit + 2'd1;
      end
    end
  end

  // data macros; each pair channel keeps its own write flag and address
  logic [127:0] read_data [2][PAIRS];
  logic [PAIRS-1:0] macro_write;
  logic [7:0] macro_address [PAIRS];
  logic [1:0] macro_enable [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : pairs
    always_ff @(posedge clk) begin
      if (reset) begin
        macro_enable[pair] <= '0;
        macro_write[pair] <= 1'b0;
      end else begin
        macro_enable[pair][0] <= odd_load ? ~fill_unit[0] : (read_go & ~drain_half);
        macro_enable[pair][1] <= odd_load ? fill_unit[0] : (read_go & drain_half);
        macro_write[pair] <= odd_load;
      end
    end

    always_ff @(posedge clk) begin
      macro_address[pair] <= odd_load ? block_line : drain_line;
    end

    for (genvar half = 0; half < 2; half++) begin : halves
      sce_sram_256x128 u_data (
        .clk(clk),
        .enable(macro_enable[pair][half]),
        .write(macro_write[pair]),
        .address(macro_address[pair]),
        .write_data({line_odd[64*pair +: 64], line_even[64*pair +: 64]}),
        .read_data(read_data[half][pair])
      );
    end
  end

  // protection fields
  logic frame_end;
  logic pi_lower;
  logic pi_upper;
  logic [3:0] pi_hold_address;
  logic pi_enable;
  logic pi_write;
  logic [4:0] pi_address;
  logic [255:0] pi_write_data;
  logic [255:0] pi_read_data;
  logic [63:0] fields_held [8];

  // blocks of a frame may come in any order, so both words wait for the eighth block of the frame
  assign frame_end = block_end & ((block_count[2:0] == 3'd7) | unit_close);

  for (genvar field = 0; field < 8; field++) begin : fields
    logic field_clk;
    logic [63:0] field_register;

    sce_clock_gate u_field_gate (
      .clk(clk),
      .enable(block_end & (block_lba[2:0] == 3'(field))),
      .test_enable(test_enable),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      field_register <= block_pi;
    end

    assign fields_held[field] = field_register;
  end

  // word 0 holds blocks 0 to 3, word 1 blocks 4 to 7
  for (genvar field = 0; field < 4; field++) begin : words
    assign pi_write_data[64*field +: 64] = pi_address[0] ? fields_held[field+4] : fields_held[field];
  end

  // each of four program units in a row has its own eight words, so a late read never meets a new write
  always_ff @(posedge clk) begin
    if (frame_end) begin
      pi_hold_address <= {fill_unit, block_frame};
    end
    if (pi_lower) begin
      pi_address <= {pi_hold_address, 1'b0};
    end else if (pi_upper) begin
      pi_address <= {pi_hold_address, 1'b1};
    end else begin
      pi_address <= {drain_unit, drain_pi_index};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pi_lower <= 1'b0;
      pi_upper <= 1'b0;
      pi_enable <= 1'b0;
      pi_write <= 1'b0;
    end else begin
      pi_lower <= frame_end;
      pi_upper <= pi_lower;
      pi_enable <= pi_lower | pi_upper | pi_read_go;
      pi_write <= pi_lower | pi_upper;
    end
  end

  sce_sram_64x256 u_pi (
    .clk(clk),
    .enable(pi_enable),
    .write(pi_write),
    .address({1'b0, pi_address}),
    .write_data(pi_write_data),
    .read_data(pi_read_data)
  );

  // read pipeline
  logic read1_valid;
  logic read1_half;
  logic read1_first;
  logic read2_valid;
  logic read2_half;
  logic read2_first;
  logic pi1_valid;
  logic pi1_last;
  logic pi2_valid;
  logic pi2_last;
  logic pi3_valid;
  logic pi3_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      pi1_valid <= 1'b0;
      pi2_valid <= 1'b0;
      pi3_valid <= 1'b0;
    end else begin
      read1_valid <= read_go;
      read2_valid <= read1_valid;
      pi1_valid <= pi_read_go;
      pi2_valid <= pi1_valid;
      pi3_valid <= pi2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_half <= drain_half;
    read1_first <= drain_line == 8'd0;
    read2_half <= read1_half;
    read2_first <= read1_first;
    pi1_last <= pi_done;
    pi2_last <= pi1_last;
    pi3_last <= pi2_last;
  end

  // the pi macro sits at the end of the row, so its word gets a register before the queue
  logic pi_read_clk;
  logic [255:0] pi_word;

  sce_clock_gate u_pi_read_gate (
    .clk(clk),
    .enable(pi2_valid),
    .test_enable(test_enable),
    .gated_clk(pi_read_clk)
  );

  always_ff @(posedge pi_read_clk) begin
    pi_word <= pi_read_data;
  end

  // half select in each pair channel; the queue entries and the port register are the macro output registers
  logic [255:0] land_even;
  logic [255:0] land_odd;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : slices
    assign land_even[64*pair +: 64] = read2_half ? read_data[1][pair][63:0] : read_data[0][pair][63:0];
    assign land_odd[64*pair +: 64] = read2_half ? read_data[1][pair][127:64] : read_data[0][pair][127:64];
  end

  // output queue and program port
  logic unit_sent;
  logic output_empty;

  sce_packer_output u_output (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .issue_line(read_go),
    .issue_beat(pi_read_go),
    .room_line(room_line),
    .room_beat(room_beat),
    .land_line(read2_valid),
    .land_even(land_even),
    .land_odd(land_odd),
    .land_first(read2_first),
    .land_beat(pi3_valid),
    .land_pi(pi_word),
    .land_last(pi3_last),
    .prog_valid(prog_valid),
    .prog_ready(prog_ready),
    .prog_data(prog_data),
    .prog_first(prog_first),
    .prog_last(prog_last),
    .unit_sent(unit_sent),
    .empty(output_empty)
  );

  // map updates
  logic update_empty;

  sce_packer_update u_update (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .unit_start(unit_start),
    .block_end(block_end),
    .unit_close(unit_close),
    .command_start(command_start),
    .reject_push(accept_reject),
    .block_lba(block_lba),
    .block_frame(block_frame),
    .block_copied(block_copied),
    .block_error(block_error),
    .block_command_last(block_command_last),
    .block_cid(block_cid),
    .last_frame(last_frame_next),
    .unit_sent(unit_sent),
    .record_room(record_room),
    .mupd_valid(mupd_valid),
    .mupd_ready(mupd_ready),
    .mupd_data(mupd_data),
    .command_retired(command_retired),
    .copied_valid(copied_valid),
    .copied_count(copied_count),
    .empty(update_empty)
  );

  // idle
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~accept & ~unit_open & (half_busy == 2'b00) & ~drain_active & (drain_unit == fill_unit)
              & ~pi_lower & ~pi_upper & output_empty & update_empty;
    end
  end

  // invariants
  command_at_unit_start: assert property (@(posedge clk) disable iff (reset)
    accept_beat & block_command_first & (block_beat == 4'd0) |-> ~unit_open);
  reject_between_units: assert property (@(posedge clk) disable iff (reset) accept_reject |-> ~unit_open);
  unit_starts_at_frame0: assert property (@(posedge clk) disable iff (reset) unit_start |-> block_frame == 2'd0);
  start_on_free_half: assert property (@(posedge clk) disable iff (reset) unit_start |-> ~half_busy[fill_unit[0]]);
  beats_in_order: assert property (@(posedge clk) disable iff (reset) unit_start |-> block_beat == 4'd0);
  frames_in_order: assert property (@(posedge clk) disable iff (reset) block_end |-> block_frame == block_count[4:3]);
  one_landing: assert property (@(posedge clk) disable iff (reset) ~(read2_valid & pi3_valid));
  closed_unit_count: assert property (@(posedge clk) disable iff (reset) unit_close |-> fill_unit + 2'd1 != drain_unit);

endmodule
