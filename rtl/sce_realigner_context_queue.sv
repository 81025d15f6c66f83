module sce_realigner_context_queue
  import sce_pkg::*;
#(
  parameter int DEPTH = SLOTS + 1
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic          push_valid,
  output logic          push_ready,
  input  read_context_t push_data,
  input  logic          pop,
  output logic          head_valid,
  output read_context_t head,
  output logic          head_reject
);

  // the head register holds the oldest context, the ring holds the rest
  localparam int STORE = DEPTH - 1;
  localparam int INDEX_BITS = index_width(STORE);
  localparam int COUNT_BITS = index_width(STORE + 1);

  function automatic int index_width(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  read_context_t entries [STORE];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] stored_count;
  logic [COUNT_BITS-1:0] stored_count_next;
  logic push;
  logic head_free;
  logic refill;
  logic bypass;
  logic store_write;

  assign push = push_valid & push_ready;
  assign head_free = ~head_valid | pop;
  assign refill = head_free & (stored_count != '0);
  assign bypass = head_free & (stored_count == '0) & push;
  assign store_write = push & ~bypass;

  // ring
  // a push always writes the free entry at write_index, so the gate enables do not wait for a pop
  for (genvar index = 0; index < STORE; index++) begin : g_entry
    logic entry_clk;
    read_context_t stored;

    sce_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (write_index == INDEX_BITS'(index))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[index] = stored;
  end

  // ready leaves out a refill in the same cycle, so it is low for one extra cycle at most
  logic ring_filling;

  assign ring_filling = (stored_count == COUNT_BITS'(STORE)) | ((stored_count == COUNT_BITS'(STORE - 1)) & push);

  // ring pointers and fill
  always_comb begin
    stored_count_next = stored_count;
    if (store_write & ~refill) begin
      stored_count_next = stored_count + 1'b1;
    end
    if (refill & ~store_write) begin
      stored_count_next = stored_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      stored_count <= '0;
      push_ready <= 1'b0;
    end else begin
      if (store_write) begin
        write_index <= (write_index == INDEX_BITS'(STORE - 1)) ? '0 : write_index + 1'b1;
      end
      if (refill) begin
        read_index <= (read_index == INDEX_BITS'(STORE - 1)) ? '0 : read_index + 1'b1;
      end
      stored_count <= stored_count_next;
      push_ready <= ~ring_filling;
    end
  end

  // head
  logic head_clk;

  sce_clock_gate u_head_gate (
    .clk(clk),
    .enable(refill | bypass),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  // ring read as an and-or select, since the ring has no power-of-two size
  read_context_t oldest;

  always_comb begin
    oldest = '0;
    for (int index = 0; index < STORE; index++) begin
      if (read_index == INDEX_BITS'(index)) begin
        oldest = oldest | entries[index];
      end
    end
  end

  read_context_t head_next;

  assign head_next = (stored_count != '0) ? oldest : push_data;

  always_ff @(posedge head_clk) begin
    head <= head_next;
    head_reject <= head_next.kind == CTX_REJECT;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= refill | bypass;
    end
  end

endmodule
