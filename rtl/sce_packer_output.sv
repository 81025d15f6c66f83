module sce_packer_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         issue_line,
  input  logic         issue_beat,
  output logic         room_line,
  output logic         room_beat,
  input  logic         land_line,
  input  logic [255:0] land_even,
  input  logic [255:0] land_odd,
  input  logic         land_first,
  input  logic         land_beat,
  input  logic [255:0] land_pi,
  input  logic         land_last,
  output logic         prog_valid,
  input  logic         prog_ready,
  output logic [255:0] prog_data,
  output logic         prog_first,
  output logic         prog_last,
  output logic         unit_sent,
  output logic         empty
);

  // the port register and three entries cover the read loop from issue to transfer at one beat per cycle
  localparam int ENTRIES = 3;

  logic [2:0] reserved;
  logic [1:0] count;
  logic [1:0] write_pointer;
  logic [1:0] second_pointer;
  logic [1:0] read_pointer;
  logic [255:0] entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_last;
  logic transfer;
  logic port_free;
  logic port_load;
  logic [1:0] push_count;

  assign transfer = prog_valid & prog_ready;
  assign port_free = ~prog_valid | prog_ready;
  assign port_load = port_free & ((count != 2'd0) | land_line | land_beat);
  assign push_count = {land_line, land_beat};

  // credits count every beat from its read to its transfer at the port, so a read never lands on a full queue
  assign room_line = (reserved <= 3'd2) | ((reserved == 3'd3) & transfer);
  assign room_beat = (reserved <= 3'd3) | transfer;

  function automatic logic [1:0] next_entry(logic [1:0] entry);
    return (entry == 2'(ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  assign second_pointer = next_entry(write_pointer);

  // every landing beat takes an entry; a line takes two in a row
  for (genvar e = 0; e < ENTRIES; e++) begin : entries
    logic load_first;
    logic load_second;
    logic entry_clk;
    logic [255:0] data_register;
    logic first_register;
    logic last_register;

    assign load_first = (land_line | land_beat) & (write_pointer == 2'(e));
    assign load_second = land_line & (second_pointer == 2'(e));

    sce_clock_gate u_gate (
      .clk(clk),
      .enable(load_first | load_second),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (land_beat) begin
        data_register <= land_pi;
      end else if (load_second) begin
        data_register <= land_odd;
      end else begin
        data_register <= land_even;
      end
      first_register <= land_line & land_first & ~load_second;
      last_register <= land_beat & land_last;
    end

    assign entry_data[e] = data_register;
    assign entry_first[e] = first_register;
    assign entry_last[e] = last_register;
  end

  // pointers and credits; with the entries empty the port takes the landing beat in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      reserved <= reserved - {2'd0, transfer} + {1'b0, issue_line, issue_beat};
      count <= count + push_count - {1'b0, port_load};
      if (land_line) begin
        write_pointer <= next_entry(second_pointer);
      end else if (land_beat) begin
        write_pointer <= second_pointer;
      end
      if (port_load) begin
        read_pointer <= next_entry(read_pointer);
      end
    end
  end

  // program port
  logic port_clk;

  sce_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (count != 2'd0) begin
      prog_data <= entry_data[read_pointer];
    end else if (land_beat) begin
      prog_data <= land_pi;
    end else begin
      prog_data <= land_even;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prog_valid <= 1'b0;
      prog_first <= 1'b0;
      prog_last <= 1'b0;
    end else begin
      prog_valid <= port_load | ~port_free;
      if (port_load) begin
        if (count != 2'd0) begin
          prog_first <= entry_first[read_pointer];
          prog_last <= entry_last[read_pointer];
        end else begin
          prog_first <= land_line & land_first;
          prog_last <= land_beat & land_last;
        end
      end
    end
  end

  assign unit_sent = transfer & prog_last;
  assign empty = reserved == 3'd0;

  // invariants
  credit_range: assert property (@(posedge clk) disable iff (reset) reserved <= 3'(ENTRIES + 1));
  one_landing: assert property (@(posedge clk) disable iff (reset) ~(land_line & land_beat));
  no_overflow: assert property (@(posedge clk) disable iff (reset) {1'b0, count} + {1'b0, push_count} <= 3'(ENTRIES) + {2'd0, port_load});
  port_counted: assert property (@(posedge clk) disable iff (reset) prog_valid |-> reserved != 3'd0);

endmodule
