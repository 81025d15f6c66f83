module sce_reorder_output_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         write_low,
  input  logic         write_high,
  input  logic         write_pi,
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
  output logic         entry_freed,
  output logic         empty
);

  // three line entries cover the credit loop at one beat per cycle
  localparam int ENTRIES = 3;

  logic [ENTRIES-1:0] write_pointer;
  logic [ENTRIES-1:0] head_pointer;
  logic head_high;
  logic [ENTRIES-1:0] low_valid;
  logic [ENTRIES-1:0] high_valid;
  logic [ENTRIES-1:0] entry_pi;
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_error;
  logic [255:0] low_entry [ENTRIES];
  logic [255:0] high_entry [ENTRIES];
  logic [255:0] head_data;

  // entry storage
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic selected;
    logic low_clk;
    logic high_clk;
    logic [255:0] low_register;
    logic [255:0] high_register;

    assign selected = write_pointer[e];

    sce_clock_gate u_low_gate (
      .clk(clk),
      .enable(write_low & selected),
      .test_enable(test_enable),
      .gated_clk(low_clk)
    );

    sce_clock_gate u_high_gate (
      .clk(clk),
      .enable(write_high & selected),
      .test_enable(test_enable),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_register <= low_data;
    end

    always_ff @(posedge high_clk) begin
      high_register <= high_data;
    end

    assign low_entry[e] = low_register;
    assign high_entry[e] = high_register;
  end

  // output side, pointers are one-hot
  logic pop;
  logic head_low_valid;
  logic head_high_valid;

  always_comb begin
    head_low_valid = 1'b0;
    head_high_valid = 1'b0;
    head_data = '0;
    release_pi = 1'b0;
    release_last = 1'b0;
    release_error = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_low_valid = head_low_valid | (head_pointer[e] & low_valid[e]);
      head_high_valid = head_high_valid | (head_pointer[e] & high_valid[e]);
      head_data = head_data | ({256{head_pointer[e]}} & (head_high ? high_entry[e] : low_entry[e]));
      release_pi = release_pi | (head_pointer[e] & entry_pi[e]);
      release_last = release_last | (head_pointer[e] & entry_last[e] & head_high);
      release_error = release_error | (head_pointer[e] & entry_error[e]);
    end
  end

  assign release_valid = head_high ? head_high_valid : head_low_valid;
  assign release_data = head_data;
  assign release_first = release_pi & ~head_high;
  assign pop = release_valid & release_ready;
  assign entry_freed = pop & head_high;
  assign empty = ~|low_valid & ~|high_valid;

  // pointers and flags
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= ENTRIES'(1);
      head_pointer <= ENTRIES'(1);
      head_high <= 1'b0;
      low_valid <= '0;
      high_valid <= '0;
      entry_pi <= '0;
      entry_last <= '0;
      entry_error <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write_low && write_pointer[e]) begin
          low_valid[e] <= 1'b1;
          entry_pi[e] <= write_pi;
          entry_last[e] <= write_last;
          entry_error[e] <= write_error;
        end else if (pop && !head_high && head_pointer[e]) begin
          low_valid[e] <= 1'b0;
        end
        if (write_high && write_pointer[e]) begin
          high_valid[e] <= 1'b1;
        end else if (pop && head_high && head_pointer[e]) begin
          high_valid[e] <= 1'b0;
        end
      end
      if (write_high) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (pop) begin
        head_high <= ~head_high;
      end
      if (entry_freed) begin
        head_pointer <= {head_pointer[ENTRIES-2:0], head_pointer[ENTRIES-1]};
      end
    end
  end

  // invariants
  low_overwrite: assert property (@(posedge clk) disable iff (reset) write_low |-> (low_valid & write_pointer) == '0);
  high_overwrite: assert property (@(posedge clk) disable iff (reset) write_high |-> (high_valid & write_pointer) == '0);

endmodule
