module sce_apb_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        por,

  // apb3
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // handshake to the core side
  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic        request_bit,
  input  logic        acknowledge,
  input  logic [31:0] response,
  input  logic        response_error,

  // clock root state, not synchronized
  input  logic        select_low,
  input  logic        running_a,
  input  logic        running_b,

  output logic [2:0]  prchk_mask
);

  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONTROL = 10'd1;
  localparam logic [9:0] INDEX_RATE = 10'd2;
  localparam logic [9:0] INDEX_ERR_CLEAR = 10'd7;
  localparam logic [9:0] INDEX_LAST = 10'd10;

  logic acknowledge_synced;
  logic rate_low_synced;
  logic running_a_synced;
  logic running_b_synced;
  logic [9:0] index;
  logic listed;
  logic setup;
  logic core_write;
  logic core_read;
  logic core_access;
  logic rate_write;
  logic channel_free;
  logic waiting;
  logic started;
  logic launch;
  logic finish;
  logic rate_pending;
  logic rate_wanted;
  logic done;
  logic done_armed;
  logic wanted_running;
  logic [31:0] local_value;
  logic unused_pwdata;

  // only the low bits are register fields
  assign unused_pwdata = ^pwdata[31:3];

  // crossings into pclk
  sce_sync u_sync_acknowledge (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  sce_sync #(
    .WIDTH(3)
  ) u_sync_rate (
    .clk(clk),
    .d({select_low, running_a, running_b}),
    .q({rate_low_synced, running_a_synced, running_b_synced})
  );

  // address decode
  assign index = paddr[11:2];
  assign listed = (paddr[1:0] == 2'd0) & (index <= INDEX_LAST);
  assign setup = psel & ~penable;
  assign core_write = pwrite & ((index == INDEX_RATE) | (index == INDEX_ERR_CLEAR));
  assign core_read = ~pwrite & (index > INDEX_RATE) & (index != INDEX_ERR_CLEAR);
  assign core_access = listed & (core_write | core_read);
  assign rate_write = pwrite & (index == INDEX_RATE);

  always_comb begin
    case (index)
      INDEX_ID: local_value = ID_VALUE;
      INDEX_CONTROL: local_value = {29'd0, prchk_mask};
      INDEX_RATE: local_value = {30'd0, done, rate_low_synced};
      default: local_value = 32'd0;
    endcase
  end

  // request channel; it survives presetn so that the core's answer to an
  // abandoned access is never taken for the next one
  assign channel_free = ~request & ~acknowledge_synced & ~por;
  assign launch = (setup & core_access & ~waiting) | (waiting & ~started);
  assign finish = waiting & started & acknowledge_synced;

  always_ff @(posedge clk) begin
    if (por) begin
      request <= 1'b0;
    end else if (launch & channel_free) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch & channel_free) begin
      request_write <= pwrite;
      request_index <= index[3:0];
      request_bit <= pwdata[0];
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      started <= 1'b0;
      rate_pending <= 1'b0;
    end else if (finish) begin
      waiting <= 1'b0;
      started <= 1'b0;
      rate_pending <= 1'b0;
    end else if (launch) begin
      waiting <= 1'b1;
      started <= channel_free;
      if (setup) begin
        rate_pending <= rate_write;
      end
    end
  end

  // registered response
  always_ff @(posedge clk) begin
    if (reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else if (finish) begin
      pready <= 1'b1;
      pslverr <= response_error;
      prdata <= request_write ? 32'd0 : response;
    end else if (setup & ~core_access) begin
      pready <= 1'b1;
      pslverr <= ~listed;
      prdata <= (listed & ~pwrite) ? local_value : 32'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end
  end

  // control register
  always_ff @(posedge clk) begin
    if (reset) begin
      prchk_mask <= 3'b111;
    end else if (setup & listed & pwrite & (index == INDEX_CONTROL)) begin
      prchk_mask <= pwdata[2:0];
    end
  end

  // rate done, set once the requested side runs
  assign wanted_running = rate_wanted ? running_b_synced : running_a_synced;

  always_ff @(posedge clk) begin
    if (reset) begin
      rate_wanted <= 1'b0;
      done_armed <= 1'b0;
      done <= 1'b0;
    end else if (setup & listed & rate_write) begin
      rate_wanted <= pwdata[0];
      done_armed <= 1'b0;
      done <= 1'b0;
    end else if (finish & rate_pending) begin
      done_armed <= ~response_error;
    end else if (done_armed & wanted_running) begin
      done_armed <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
