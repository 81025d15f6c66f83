module sce_reorder_output_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         next_pi,
  input  logic         next_line,
  input  logic         write_pi,
  input  logic         write_first,
  input  logic [255:0] pi_data,
  input  logic         write_line,
  input  logic         write_last,
  input  logic         write_error,
  input  logic [255:0] low_data,
  input  logic [255:0] high_data,
  output logic         release_valid,
  input  logic         release_ready,
  output logic [255:0] release_data,
  output logic         release_pi,
  output logic         release_first,
  output logic         release_last,
  output logic         release_error,
  output logic         pop,
  output logic         empty
);

  // five beats cover the credit loop at one beat per cycle, because a popped beat is credited in its own cycle
  localparam int ENTRIES = 5;

  logic [ENTRIES-1:0] write_pointer;
  logic [ENTRIES-1:0] second_pointer;
  logic [ENTRIES-1:0] select_pi;
  logic [ENTRIES-1:0] select_low;
  logic [ENTRIES-1:0] select_high;
  logic [ENTRIES-1:0] head_pointer;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_valid_next;
  logic head_valid;
  logic [ENTRIES-1:0] entry_pi;
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_error;
  logic [ENTRIES-1:0] load_first;
  logic [ENTRIES-1:0] load_second;
  logic [255:0] entry_data [ENTRIES];

  // write positions are chosen a cycle ahead, so each entry's 256-bit select comes straight from a flop
  assign second_pointer = {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= ENTRIES'(1);
      select_pi <= '0;
      select_low <= '0;
      select_high <= '0;
    end else begin
      if (next_pi) begin
        write_pointer <= second_pointer;
      end else if (next_line) begin
        write_pointer <= {second_pointer[ENTRIES-2:0], second_pointer[ENTRIES-1]};
      end
      select_pi <= {ENTRIES{next_pi}} & write_pointer;
      select_low <= {ENTRIES{next_line}} & write_pointer;
      select_high <= {ENTRIES{next_line}} & second_pointer;
    end
  end

  // a protection beat and the low half of a line share the first write position
  assign load_first = select_pi | select_low;
  assign load_second = select_high;

  // entry storage
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic entry_clk;
    logic [255:0] data_register;

    sce_clock_gate u_gate (
      .clk(clk),
      .enable(load_first[e] | load_second[e]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_register <= ({256{select_pi[e]}} & pi_data) | ({256{select_low[e]}} & low_data) | ({256{select_high[e]}} & high_data);
    end

    assign entry_data[e] = data_register;
  end

  // head of the queue, pointers are one-hot
  always_comb begin
    release_data = '0;
    release_pi = 1'b0;
    release_first = 1'b0;
    release_last = 1'b0;
    release_error = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      release_data = release_data | ({256{head_pointer[e]}} & entry_data[e]);
      release_pi = release_pi | (head_pointer[e] & entry_pi[e]);
      release_first = release_first | (head_pointer[e] & entry_first[e]);
      release_last = release_last | (head_pointer[e] & entry_last[e]);
      release_error = release_error | (head_pointer[e] & entry_error[e]);
    end
  end

  // release_valid has its own flop, because the credits take pop in the same cycle
  assign release_valid = head_valid;
  assign pop = head_valid & release_ready;
  assign empty = ~|entry_valid;
  assign entry_valid_next = (entry_valid & ~({ENTRIES{pop}} & head_pointer)) | load_first | load_second;

  // pointers and flags
  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= ENTRIES'(1);
      head_valid <= 1'b0;
      entry_valid <= '0;
      entry_pi <= '0;
      entry_first <= '0;
      entry_last <= '0;
      entry_error <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      head_valid <= |entry_valid_next;
      for (int e = 0; e < ENTRIES; e++) begin
        if (load_first[e]) begin
          entry_pi[e] <= write_pi;
          entry_first[e] <= write_pi & write_first;
          entry_last[e] <= 1'b0;
          entry_error[e] <= write_error;
        end else if (load_second[e]) begin
          entry_pi[e] <= 1'b0;
          entry_first[e] <= 1'b0;
          entry_last[e] <= write_last;
          entry_error[e] <= write_error;
        end
      end
      if (pop) begin
        head_pointer <= {head_pointer[ENTRIES-2:0], head_pointer[ENTRIES-1]};
      end
    end
  end

  // invariants
  one_write: assert property (@(posedge clk) disable iff (reset) ~(next_pi & next_line));
  select_aligned: assert property (@(posedge clk) disable iff (reset) (|select_pi == write_pi) & (|select_low == write_line));
  head_valid_copy: assert property (@(posedge clk) disable iff (reset) head_valid == |(head_pointer & entry_valid));
  no_overwrite: assert property (@(posedge clk) disable iff (reset) ((load_first | load_second) & entry_valid) == '0);

endmodule
