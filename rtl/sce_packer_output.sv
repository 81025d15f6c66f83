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

  // four beats cover the read loop from issue to pop at one beat per cycle
  localparam int ENTRIES = 4;

  logic [2:0] reserved;
  logic [2:0] count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [255:0] entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_last;
  logic pop;

  assign pop = (count != 3'd0) & (~prog_valid | prog_ready);

  // credits count every beat from its read to its pop, so a read never lands on a full queue
  assign room_line = (reserved <= 3'd2) | ((reserved == 3'd3) & pop);
  assign room_beat = (reserved <= 3'd3) | pop;

  // entry storage; a line lands in an even and odd entry pair
  for (genvar e = 0; e < ENTRIES; e++) begin : entries
    localparam logic ODD = e % 2 == 1;
    localparam logic UPPER = e / 2 == 1;
    logic load;
    logic entry_clk;
    logic [255:0] data_register;
    logic last_register;

    assign load = (land_line & (write_pointer[1] == UPPER)) | (land_beat & (write_pointer == 2'(e)));

    sce_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (land_beat) begin
        data_register <= land_pi;
      end else if (ODD) begin
        data_register <= land_odd;
      end else begin
        data_register <= land_even;
      end
      last_register <= land_beat & land_last;
    end

    assign entry_data[e] = data_register;
    assign entry_last[e] = last_register;

    // only the even beat of a line can open a program unit
    if (ODD) begin : odd_entry
      assign entry_first[e] = 1'b0;
    end else begin : even_entry
      logic first_register;

      always_ff @(posedge entry_clk) begin
        first_register <= land_line & land_first;
      end

      assign entry_first[e] = first_register;
    end
  end

  // pointers and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      reserved <= reserved - {2'd0, pop} + {1'b0, issue_line, issue_beat};
      count <= count - {2'd0, pop} + {1'b0, land_line, land_beat};
      write_pointer <= write_pointer + {land_line, land_beat};
      read_pointer <= read_pointer + {1'b0, pop};
    end
  end

  // program port
  logic port_clk;

  sce_clock_gate u_port_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    prog_data <= entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prog_valid <= 1'b0;
      prog_first <= 1'b0;
      prog_last <= 1'b0;
    end else begin
      prog_valid <= (count != 3'd0) | (prog_valid & ~prog_ready);
      if (pop) begin
        prog_first <= entry_first[read_pointer];
        prog_last <= entry_last[read_pointer];
      end
    end
  end

  assign unit_sent = prog_valid & prog_ready & prog_last;
  assign empty = (reserved == 3'd0) & ~prog_valid;

  // invariants
  credit_range: assert property (@(posedge clk) disable iff (reset) reserved <= 3'(ENTRIES));
  line_on_even_entry: assert property (@(posedge clk) disable iff (reset) land_line |-> ~write_pointer[0]);
  no_overflow: assert property (@(posedge clk) disable iff (reset) count <= 3'(ENTRIES));

endmodule
