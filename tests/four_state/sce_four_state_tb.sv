`timescale 1ns/1fs

module sce_four_state_tb;

  localparam realtime CLK_A_HALF = 0.416667;
  localparam realtime CLK_B_HALF = 0.625;
  localparam realtime PCLK_HALF = 2.5;
  localparam realtime RESET_START = 0.1;
  localparam int POWER_ON_PCLK_CYCLES = 20;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int APB_RESET_PCLK_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int READY_LOW_CYCLES = 100;
  localparam int TRAFFIC_TIMEOUT = 2000;
  localparam int PROGRAM_BEATS_BEFORE_RESET = 40;
  localparam int APB_TIMEOUT = 50;
  localparam realtime WATCHDOG_NS = 20000.0;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;

  // ports
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic cmd_first = 1'b0;
  logic [127:0] cmd_data = 128'd0;
  wire rreq_valid;
  logic rreq_ready = 1'b0;
  wire [71:0] rreq_data;
  wire mupd_valid;
  logic mupd_ready = 1'b0;
  wire [95:0] mupd_data;
  logic rret_valid = 1'b0;
  wire rret_ready;
  logic [255:0] rret_data = 256'd0;
  logic [4:0] rret_tag = 5'd0;
  logic rret_last = 1'b0;
  logic rret_error = 1'b0;
  wire prog_valid;
  logic prog_ready = 1'b0;
  wire [255:0] prog_data;
  wire prog_first;
  wire prog_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  heliotrope_sce dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_first(cmd_first),
    .cmd_data(cmd_data),
    .rreq_valid(rreq_valid),
    .rreq_ready(rreq_ready),
    .rreq_data(rreq_data),
    .mupd_valid(mupd_valid),
    .mupd_ready(mupd_ready),
    .mupd_data(mupd_data),
    .rret_valid(rret_valid),
    .rret_ready(rret_ready),
    .rret_data(rret_data),
    .rret_tag(rret_tag),
    .rret_last(rret_last),
    .rret_error(rret_error),
    .prog_valid(prog_valid),
    .prog_ready(prog_ready),
    .prog_data(prog_data),
    .prog_first(prog_first),
    .prog_last(prog_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // clocks, with scan_clk held low
  always #(CLK_A_HALF) clk_a = ~clk_a;
  always #(CLK_B_HALF) clk_b = ~clk_b;
  always #(PCLK_HALF) pclk = ~pclk;

  // reset bookkeeping
  string phase = "before reset";
  realtime power_on_time = -1.0;
  realtime core_reset_time = -1.0;
  realtime apb_reset_time = -1.0;
  int core_edges = 0;
  int apb_edges = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int data_samples = 0;
  int failures = 0;
  int unknown_count [string];
  bit unknown_before_reset = 1'b0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;

  always @(negedge rst_n) begin
    core_reset_time = $realtime;
    core_edges = 0;
  end

  always @(negedge presetn) begin
    apb_reset_time = $realtime;
    apb_edges = 0;
  end

  task automatic report_unknown(input string name, input string value, input string clock_name);
    string key;
    key = {phase, "/", name};
    if (!unknown_count.exists(key)) begin
      unknown_count[key] = 0;
      $display("FAIL at %0.6f ns, %s edge (%s): %s = %s; clk_a edge %0d after rst_n fell at %0.6f ns, pclk edge %0d after presetn fell at %0.6f ns",
               $realtime, clock_name, phase, name, value, core_edges, core_reset_time, apb_edges, apb_reset_time);
    end
    unknown_count[key] = unknown_count[key] + 1;
    failures = failures + 1;
  endtask

  `define SCE_EXPECT_KNOWN(signal, clock_name) \
    if ($isunknown(signal)) report_unknown(`"signal`", $sformatf("%h", signal), clock_name);

  // core-side outputs
  task automatic check_core(input string clock_name);
    core_samples = core_samples + 1;
    `SCE_EXPECT_KNOWN(cmd_ready, clock_name)
    `SCE_EXPECT_KNOWN(rreq_valid, clock_name)
    `SCE_EXPECT_KNOWN(mupd_valid, clock_name)
    `SCE_EXPECT_KNOWN(rret_ready, clock_name)
    `SCE_EXPECT_KNOWN(prog_valid, clock_name)
    `SCE_EXPECT_KNOWN(prog_first, clock_name)
    `SCE_EXPECT_KNOWN(prog_last, clock_name)

    // data only while its valid is high
    if (rreq_valid === 1'b1) begin
      data_samples = data_samples + 1;
      `SCE_EXPECT_KNOWN(rreq_data, clock_name)
    end
    if (mupd_valid === 1'b1) begin
      data_samples = data_samples + 1;
      `SCE_EXPECT_KNOWN(mupd_data, clock_name)
    end
    if (prog_valid === 1'b1) begin
      data_samples = data_samples + 1;
      `SCE_EXPECT_KNOWN(prog_data, clock_name)
    end
  endtask

  // apb outputs
  task automatic check_apb(input string clock_name);
    apb_samples = apb_samples + 1;
    `SCE_EXPECT_KNOWN(apb_pready, clock_name)
    `SCE_EXPECT_KNOWN(apb_pslverr, clock_name)
    if ((apb_pready === 1'b1) && (apb_psel === 1'b1)) begin
      `SCE_EXPECT_KNOWN(apb_prdata, clock_name)
    end
  endtask

  // clk_a is the core clock in FULL. Checks start at the third edge of each side's clock
  // after the power-on reset asserts, and never stop.
  always @(posedge clk_a) begin
    core_edges = core_edges + 1;
    if ((power_on_time >= 0.0) && (core_edges >= 3)) begin
      core_checking = 1'b1;
    end
    if (core_checking) begin
      check_core("clk_a");
    end
    if (apb_checking) begin
      check_apb("clk_a");
    end
  end

  always @(posedge pclk) begin
    apb_edges = apb_edges + 1;
    if ((power_on_time >= 0.0) && (apb_edges >= 3)) begin
      apb_checking = 1'b1;
    end
    if (apb_checking) begin
      check_apb("pclk");
    end
  end

  // command beat on the core clock
  task automatic send_command_beat(input logic first, input logic [127:0] data);
    int waited;
    cmd_valid <= 1'b1;
    cmd_first <= first;
    cmd_data <= data;
    waited = 0;
    @(posedge clk_a);
    while (cmd_ready !== 1'b1) begin
      waited = waited + 1;
      if (waited > TRAFFIC_TIMEOUT) begin
        $display("FAIL at %0.6f ns: cmd_ready not high within %0d cycles", $realtime, TRAFFIC_TIMEOUT);
        failures = failures + 1;
        break;
      end
      @(posedge clk_a);
    end
    cmd_valid <= 1'b0;
    cmd_first <= 1'b0;
    cmd_data <= 128'd0;
  endtask

  // one copy of eight aligned blocks, returned as zeros with no checks asked for
  task automatic start_copy_traffic();
    logic [4:0] tag;
    int waited;
    int beat;
    int program_beats;

    // header: SDLBA 0x1000, one range, PRCHK 0, CID 0x0001
    send_command_beat(1'b1, {48'd0, 16'h0001, 5'd0, 3'd0, 1'b0, 7'd0, 48'h1000});

    // range: SLBA 0x2000, eight blocks
    send_command_beat(1'b0, {32'd0, 16'd0, 16'd0, 16'd7, 48'h2000});

    // read request
    waited = 0;
    while (!((rreq_valid === 1'b1) && (rreq_ready === 1'b1))) begin
      @(posedge clk_a);
      waited = waited + 1;
      if (waited > TRAFFIC_TIMEOUT) begin
        $display("FAIL at %0.6f ns: no read request within %0d cycles, the core reset cannot be placed in mid-traffic",
                 $realtime, TRAFFIC_TIMEOUT);
        failures = failures + 1;
        return;
      end
    end
    tag = rreq_data[4:0];
    $display("note: read request %h taken at %0.6f ns", rreq_data, $realtime);

    // read return, 130 beats of zeros
    beat = 0;
    while (beat < 130) begin
      rret_valid <= 1'b1;
      rret_tag <= tag;
      rret_data <= 256'd0;
      rret_last <= (beat == 129);
      @(posedge clk_a);
      if (rret_ready === 1'b1) begin
        beat = beat + 1;
      end
    end
    rret_valid <= 1'b0;
    rret_last <= 1'b0;

    // program beats until the reset point
    program_beats = 0;
    waited = 0;
    while (program_beats < PROGRAM_BEATS_BEFORE_RESET) begin
      @(posedge clk_a);
      waited = waited + 1;
      if ((prog_valid === 1'b1) && (prog_ready === 1'b1)) begin
        program_beats = program_beats + 1;
      end
      if (waited > TRAFFIC_TIMEOUT) begin
        $display("FAIL at %0.6f ns: %0d program beats within %0d cycles, the core reset cannot be placed in mid-traffic",
                 $realtime, program_beats, TRAFFIC_TIMEOUT);
        failures = failures + 1;
        return;
      end
    end
    $display("note: %0d program beats taken by %0.6f ns, the core reset follows in mid-unit", program_beats, $realtime);
  endtask

  // apb read
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error, output bit done);
    int waited;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    done = 1'b0;
    data = 32'd0;
    error = 1'b0;
    while (!done && waited < APB_TIMEOUT) begin
      @(posedge pclk);
      waited = waited + 1;
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        data = apb_prdata;
        error = apb_pslverr;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 12'd0;
  endtask

  // stimulus
  initial begin
    logic [31:0] read_data;
    logic read_error;
    bit read_done;

    $display("note: rreq_data, mupd_data and prog_data may be unknown while their valid is low, and are checked only while it is high");
    $display("note: apb_prdata is checked only while apb_pready and apb_psel are high");

    // four-state start, before any reset
    #(RESET_START / 2.0);
    unknown_before_reset = $isunknown(cmd_ready) | $isunknown(rreq_valid) | $isunknown(prog_valid) | $isunknown(apb_pready);
    $display("note: before reset cmd_ready=%b rreq_valid=%b prog_valid=%b prog_first=%b apb_pready=%b", cmd_ready,
             rreq_valid, prog_valid, prog_first, apb_pready);
    if (!unknown_before_reset) begin
      $display("FAIL: every sampled output is known before reset, so the simulation did not start from unknown flops");
      failures = failures + 1;
    end

    // power-on reset: both resets low together
    #(RESET_START / 2.0);
    phase = "power-on reset";
    power_on_time = $realtime;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (POWER_ON_PCLK_CYCLES) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    phase = "after power-on reset";

    // the neighbors hold ready low through the reset and a while after it, so that
    // a valid flop without a reset would keep its unknown value
    repeat (READY_LOW_CYCLES) @(posedge clk_a);
    rreq_ready <= 1'b1;
    mupd_ready <= 1'b1;
    prog_ready <= 1'b1;
    repeat (IDLE_CYCLES - READY_LOW_CYCLES) @(posedge clk_a);

    // core reset alone, in mid-traffic
    phase = "traffic";
    start_copy_traffic();
    @(negedge clk_a);
    phase = "core reset";
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_a);
    @(negedge clk_a);
    rst_n = 1'b1;
    phase = "after core reset";
    repeat (IDLE_CYCLES) @(posedge clk_a);

    // apb reset alone, during a core register access
    phase = "apb reset";
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= ADDRESS_STATUS;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 12'd0;
    repeat (APB_RESET_PCLK_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    phase = "after apb reset";

    // id read in the first pclk cycle after the reset
    apb_read(ADDRESS_ID, read_data, read_error, read_done);
    if (!read_done) begin
      $display("FAIL at %0.6f ns: read of ID not answered within %0d pclk cycles", $realtime, APB_TIMEOUT);
      failures = failures + 1;
    end else if ((read_data !== ID_VALUE) || (read_error !== 1'b0)) begin
      $display("FAIL at %0.6f ns: ID read %h with pslverr %b, expected %h without error", $realtime, read_data,
               read_error, ID_VALUE);
      failures = failures + 1;
    end else begin
      $display("note: ID read %h at %0.6f ns", read_data, $realtime);
    end
    repeat (IDLE_CYCLES) @(posedge clk_a);

    // summary
    $display("FIGURE four_state_core_samples %0d", core_samples);
    $display("FIGURE four_state_apb_samples %0d", apb_samples);
    $display("FIGURE four_state_data_samples %0d", data_samples);
    $display("FIGURE four_state_unknown %0d", failures);
    foreach (unknown_count[key]) begin
      $display("unknown samples of %s: %0d", key, unknown_count[key]);
    end
    if ((core_samples == 0) || (apb_samples == 0) || (data_samples == 0)) begin
      $display("FAIL: nothing was sampled in one of the groups");
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("FAIL: watchdog at %0.6f ns in phase %s", $realtime, phase);
    $display("BENCH FAIL");
    $finish;
  end

  `undef SCE_EXPECT_KNOWN

endmodule
