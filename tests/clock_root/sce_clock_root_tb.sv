`timescale 1ns/1fs

module sce_clock_root_tb;

  // periods in femtoseconds
  localparam longint CLK_B_HALF_FS = 625000;
  localparam longint PCLK_HALF_FS = 2500000;
  localparam longint SCAN_HALF_FS = 5000000;
  localparam longint CLK_B_PERIOD_FS = 2 * CLK_B_HALF_FS;
  localparam real SWITCH_LIMIT_CYCLES = 10.0;
  localparam int SWEEP_SWITCHES = 24;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_RATE = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_ERR_LBA_LO = 12'h010;
  localparam logic [11:0] ADDRESS_ERR_LBA_HI = 12'h014;
  localparam logic [11:0] ADDRESS_ERR_CAUSE = 12'h018;
  localparam logic [11:0] ADDRESS_ERR_CLEAR = 12'h01C;
  localparam logic [11:0] ADDRESS_COMMANDS = 12'h020;
  localparam logic [11:0] ADDRESS_BLOCKS = 12'h024;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h028;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic core_clk;
  logic core_reset;
  logic core_por;
  logic core_hold;
  logic [2:0] prchk_mask;
  logic core_idle = 1'b1;
  logic error_valid = 1'b0;
  logic [47:0] error_lba = 48'd0;
  logic [3:0] error_cause = 4'd0;
  logic reject_seen = 1'b0;
  logic protocol_error = 1'b0;
  logic return_dropped = 1'b0;
  logic command_retired = 1'b0;
  logic copied_valid = 1'b0;
  logic [3:0] copied_count = 4'd0;

  sce_control dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .scan_clk(scan_clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_por(core_por),
    .core_hold(core_hold),
    .prchk_mask(prchk_mask),
    .core_idle(core_idle),
    .error_valid(error_valid),
    .error_lba(error_lba),
    .error_cause(error_cause),
    .reject_seen(reject_seen),
    .protocol_error(protocol_error),
    .return_dropped(return_dropped),
    .command_retired(command_retired),
    .copied_valid(copied_valid),
    .copied_count(copied_count)
  );

  int errors = 0;
  real clk_a_period_ns;
  longint clk_a_half_fs;
  longint clk_a_period_fs;
  longint stretch_a_fs = 0;
  longint stretch_b_fs = 0;
  longint stretch_p_fs = 0;

  // through a variable: one simulator truncates $realtime inside a product
  function automatic longint now_fs();
    realtime now;
    now = $realtime;
    return longint'(now * 1.0e6);
  endfunction

  task automatic wait_fs(input longint amount);
    #(real'(amount) * 1.0e-6);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.6f ns: %s", $realtime, message);
  endtask

  // clk_a from +period_ns; a half period of 384,615.5 fs rounds up, as the simulator rounds the top-level
  // bench's half period
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_a_period_ns)) begin
      $display("FAIL: no +period_ns for clk_a");
      $display("BENCH FAIL");
      $finish;
    end
    clk_a_half_fs = (longint'(clk_a_period_ns * 1.0e6) + 1) / 2;
    clk_a_period_fs = 2 * clk_a_half_fs;
  end

  // clocks; a stretch lengthens one low phase of a clock that is not at the root
  initial begin
    wait_fs(100000);
    forever begin
      clk_a = 1'b1;
      wait_fs(clk_a_half_fs);
      clk_a = 1'b0;
      wait_fs(clk_a_half_fs);
      if (stretch_a_fs > 0) begin
        wait_fs(stretch_a_fs);
        stretch_a_fs = 0;
      end
    end
  end

  initial begin
    wait_fs(370000);
    forever begin
      clk_b = 1'b1;
      wait_fs(CLK_B_HALF_FS);
      clk_b = 1'b0;
      wait_fs(CLK_B_HALF_FS);
      if (stretch_b_fs > 0) begin
        wait_fs(stretch_b_fs);
        stretch_b_fs = 0;
      end
    end
  end

  initial begin
    wait_fs(1130000);
    forever begin
      pclk = 1'b1;
      wait_fs(PCLK_HALF_FS);
      pclk = 1'b0;
      wait_fs(PCLK_HALF_FS);
      if (stretch_p_fs > 0) begin
        wait_fs(stretch_p_fs);
        stretch_p_fs = 0;
      end
    end
  end

  initial begin
    forever begin
      wait_fs(SCAN_HALF_FS);
      scan_clk = ~scan_clk;
    end
  end

  // edge times of the sources
  longint rise_a_fs = -1;
  longint rise_b_fs = -1;

  always @(posedge clk_a) rise_a_fs = now_fs();
  always @(posedge clk_b) rise_b_fs = now_fs();

  // every pulse at the root after the power-on reset
  bit measuring = 1'b0;
  longint last_edge_fs = -1;
  longint narrowest_fs = 64'd1 << 40;

  always @(posedge core_clk or negedge core_clk) begin
    longint edge_fs;
    edge_fs = now_fs();
    if (measuring && last_edge_fs >= 0) begin
      if (edge_fs - last_edge_fs < narrowest_fs) begin
        narrowest_fs = edge_fs - last_edge_fs;
      end
      if (edge_fs - last_edge_fs < clk_a_half_fs) begin
        fail($sformatf("pulse of %0d fs at the root", edge_fs - last_edge_fs));
      end
    end
    last_edge_fs = edge_fs;
  end

  // the core reset moves only on a root edge once the power-on reset is over
  longint core_rise_fs = -1;
  always @(posedge core_clk) core_rise_fs = now_fs();

  bit reset_edge_check = 1'b0;
  always @(posedge core_reset or negedge core_reset) begin
    if (reset_edge_check) begin
      #0.001;
      if (core_rise_fs != now_fs() - 1000) begin
        fail("core_reset changed between root edges");
      end
    end
  end

  // source of the root edge that follows, checked 1 ps after it
  task automatic next_root_source(output int source);
    longint edge_fs;
    @(posedge core_clk);
    edge_fs = now_fs();
    #0.001;
    if (rise_a_fs == edge_fs && rise_b_fs != edge_fs) begin
      source = 1;
    end else if (rise_b_fs == edge_fs && rise_a_fs != edge_fs) begin
      source = 2;
    end else begin
      source = 0;
    end
  endtask

  task automatic expect_root(input bit low, input string where);
    int source;
    repeat (4) begin
      next_root_source(source);
      if (source != (low ? 2 : 1)) begin
        fail($sformatf("%s: root edge from source %0d, expected %s", where, source, low ? "clk_b" : "clk_a"));
      end
    end
  endtask

  // apb master, driving on the falling edge of pclk
  longint access_start_fs;

  task automatic apb_access(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    input  bit          immediate,
    output logic [31:0] read_data,
    output logic        error
  );
    int wait_cycles;
    if (!immediate) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    access_start_fs = now_fs();
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    while (apb_pready !== 1'b1 && wait_cycles < 2000) begin
      @(negedge pclk);
      wait_cycles++;
    end
    if (wait_cycles >= 2000) begin
      fail($sformatf("apb access to 0x%03h never completed", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    apb_access(1'b0, address, 32'd0, 1'b0, read_data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused_data;
    apb_access(1'b1, address, data, 1'b0, unused_data, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic error;
    apb_read(address, value, error);
    if (value !== expected || error !== 1'b0) begin
      fail($sformatf("%s: read 0x%08h error %b, expected 0x%08h", what, value, error, expected));
    end
  endtask

  // rate switch with the time from the access start to the first full-width edge of the new clock
  real worst_switch_cycles = 0.0;
  int switches_measured = 0;
  bit hold_seen;

  always @(posedge core_hold) hold_seen = 1'b1;

  task automatic wait_rate_done(input bit low, input string where);
    logic [31:0] value;
    logic error;
    int polls;
    polls = 0;
    value = 32'd0;
    while (value[1:0] !== {1'b1, low} && polls < 20) begin
      apb_read(ADDRESS_RATE, value, error);
      polls++;
    end
    if (value[1:0] !== {1'b1, low}) begin
      fail($sformatf("%s: RATE reads 0x%08h", where, value));
    end
  endtask

  task automatic switch_rate(input bit low, input bit immediate, input bit measured, input string where);
    logic [31:0] unused_data;
    logic error;
    longint edge_fs;
    longint fall_fs;
    int source;
    bit found;
    bit hold_at_edge;
    real cycles;
    found = 1'b0;
    hold_at_edge = 1'b0;
    edge_fs = 0;
    fall_fs = 0;
    hold_seen = 1'b0;
    fork
      apb_access(1'b1, ADDRESS_RATE, {31'd0, low}, immediate, unused_data, error);
      begin
        for (int edge_count = 0; edge_count < 200 && !found; edge_count++) begin
          next_root_source(source);
          if (source == (low ? 2 : 1)) begin
            found = 1'b1;
            edge_fs = now_fs() - 1000;
            hold_at_edge = core_hold;
            @(negedge core_clk);
            fall_fs = now_fs();
          end
        end
      end
    join
    if (error !== 1'b0) begin
      fail($sformatf("%s: switch ended with pslverr", where));
    end
    if (!found) begin
      fail($sformatf("%s: the new clock never reached the root", where));
    end else begin
      if (fall_fs - edge_fs != (low ? CLK_B_HALF_FS : clk_a_half_fs)) begin
        fail($sformatf("%s: first pulse of the new clock is %0d fs", where, fall_fs - edge_fs));
      end
      if (!hold_at_edge) begin
        fail($sformatf("%s: core_hold low before the new clock ran", where));
      end
      cycles = real'(edge_fs - access_start_fs) / real'(CLK_B_PERIOD_FS);
      if (!measured) begin
        $display("switch after an abandoned access: %0.3f clk_b cycles, not in the figure", cycles);
        cycles = 0.0;
      end else begin
        switches_measured++;
      end
      if (cycles > worst_switch_cycles) begin
        worst_switch_cycles = cycles;
      end
      if (cycles > SWITCH_LIMIT_CYCLES) begin
        fail($sformatf("%s: switch took %0.3f clk_b cycles", where, cycles));
      end
    end
    if (!hold_seen) begin
      fail($sformatf("%s: core_hold never rose", where));
    end
    wait_rate_done(low, where);
    if (core_hold !== 1'b0) begin
      fail($sformatf("%s: core_hold still high after the switch", where));
    end
    expect_root(low, where);
  endtask

  // This process has the selection flop's own event control, so it records every event at which the flop
  // takes its reset. The simulator resets a flop on an edge of its reset or on a clock edge while the reset is
  // high, not on the level alone.
  bit power_on_applied = 1'b0;
  bit select_reset_seen = 1'b0;

  always @(posedge core_clk or posedge dut.u_clock_root.select_por) begin
    if (power_on_applied && dut.u_clock_root.select_por === 1'b1) begin
      select_reset_seen = 1'b1;
    end
  end

  function automatic bit synchronizers_released();
    return dut.u_clock_root.select_por === 1'b0 && dut.u_clock_root.b_por === 1'b0 && core_reset === 1'b0
      && core_por === 1'b0 && dut.apb_por === 1'b0;
  endfunction

  // a few root edges pass during a reset
  int reset_edges;
  always @(posedge core_clk) begin
    if (core_reset === 1'b1) begin
      reset_edges++;
    end
  end

  // watchdog
  initial begin
    #200000;
    $display("FAIL: watchdog at %0.3f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  logic [31:0] value;
  logic error;
  bit current_low;
  longint presetn_release_fs;

  initial begin : bench_sequence
    // The random start can hold a reset synchronizer's output high without an edge, so the clocks first run
    // with both resets high until every reset synchronizer has released. The power-on reset then gives each
    // asynchronous reset a rising edge, as its level would act in silicon.
    core_idle = 1'b1;
    $display("start: selection flop %b, its reset input %b", dut.u_clock_root.select_low,
      dut.u_clock_root.select_por);
    repeat (2) @(negedge pclk);
    for (int cycle = 0; cycle < 40 && !synchronizers_released(); cycle++) begin
      @(negedge pclk);
    end

    // One simulator runs a process on after $finish up to its next delay, so a stop also disables the sequence.
    if (!synchronizers_released()) begin
      fail("reset synchronizers still asserted with both resets high");
      $display("BENCH FAIL");
      $finish;
      disable bench_sequence;
    end

    // power-on reset
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    power_on_applied = 1'b1;
    #10;

    // nothing is judged unless the selection flop was reset
    if (!select_reset_seen || dut.u_clock_root.select_por !== 1'b1 || dut.u_clock_root.select_low !== 1'b0) begin
      fail($sformatf("power-on reset did not act on the selection flop (reset seen %0d, input %b, flop %b)",
        select_reset_seen, dut.u_clock_root.select_por, dut.u_clock_root.select_low));
      $display("BENCH FAIL");
      $finish;
      disable bench_sequence;
    end
    $display("power-on reset acted on the selection flop");

    if (core_reset !== 1'b1 || core_por !== 1'b1) begin
      fail("power-on reset did not assert core_reset and core_por at once");
    end
    reset_edges = 0;
    #30;
    @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    if (reset_edges < 4) begin
      fail($sformatf("only %0d root edges during the power-on reset", reset_edges));
    end
    repeat (3) @(negedge pclk);
    if (core_reset !== 1'b0 || core_por !== 1'b0) begin
      fail("core reset still asserted after the power-on reset");
    end
    measuring = 1'b1;
    reset_edge_check = 1'b1;
    expect_root(1'b0, "after power-on reset");

    // pclk registers
    expect_read(ADDRESS_ID, 32'h5CE0_0100, "ID");
    expect_read(ADDRESS_CONTROL, 32'h0000_0007, "CONTROL reset value");
    expect_read(ADDRESS_RATE, 32'h0000_0000, "RATE after power-on reset");
    apb_write(ADDRESS_CONTROL, 32'h0000_0005, error);
    expect_read(ADDRESS_CONTROL, 32'h0000_0005, "CONTROL written");
    repeat (2) @(negedge pclk);
    if (prchk_mask !== 3'b101) begin
      fail("prchk_mask did not reach the core");
    end
    apb_read(12'h02C, value, error);
    if (error !== 1'b1 || value !== 32'd0) begin
      fail("unlisted address did not end with pslverr");
    end
    apb_read(12'h00A, value, error);
    if (error !== 1'b1) begin
      fail("unaligned address did not end with pslverr");
    end

    // switches with the engine idle, from many phases
    for (int index = 0; index < SWEEP_SWITCHES; index++) begin
      @(negedge pclk);
      stretch_b_fs = longint'($urandom_range(0, 1249999));
      stretch_p_fs = longint'($urandom_range(0, 4999999));
      repeat (3) @(negedge pclk);
      switch_rate(1'b1, 1'b0, 1'b1, $sformatf("FULL to LOW %0d", index));
      @(negedge pclk);
      stretch_a_fs = longint'($urandom_range(0, clk_a_period_fs - 1));
      stretch_p_fs = longint'($urandom_range(0, 4999999));
      repeat (3) @(negedge pclk);
      switch_rate(1'b0, 1'b0, 1'b1, $sformatf("LOW to FULL %0d", index));
    end

    // a write of the rate in force
    hold_seen = 1'b0;
    apb_write(ADDRESS_RATE, 32'd0, error);
    if (error !== 1'b0 || hold_seen) begin
      fail("write of the rate in force");
    end
    wait_rate_done(1'b0, "rate in force");
    expect_root(1'b0, "rate in force");

    // refused while busy, from FULL
    core_idle = 1'b0;
    hold_seen = 1'b0;
    apb_write(ADDRESS_RATE, 32'd1, error);
    if (error !== 1'b1) begin
      fail("switch while busy was not refused");
    end
    if (!hold_seen || core_hold !== 1'b0) begin
      fail("core_hold did not pulse for the refused switch");
    end
    expect_read(ADDRESS_RATE, 32'h0000_0000, "RATE after refused switch");
    expect_root(1'b0, "refused switch");
    core_idle = 1'b1;

    // refused while busy, from LOW
    switch_rate(1'b1, 1'b0, 1'b1, "FULL to LOW before busy");
    core_idle = 1'b0;
    apb_write(ADDRESS_RATE, 32'd0, error);
    if (error !== 1'b1) begin
      fail("switch while busy in LOW was not refused");
    end
    expect_read(ADDRESS_RATE, 32'h0000_0001, "RATE after refused switch in LOW");
    expect_root(1'b1, "refused switch in LOW");
    core_idle = 1'b1;

    // rst_n alone in LOW
    #3.3;
    rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    #0.1;
    if (core_reset !== 1'b1 || core_por !== 1'b0) begin
      fail("rst_n alone did not give a core reset without core_por");
    end
    reset_edges = 0;
    expect_root(1'b1, "during rst_n");
    expect_read(ADDRESS_RATE, 32'h0000_0001, "RATE during rst_n");

    // a core register access waits for the end of the core reset
    fork
      begin
        apb_read(ADDRESS_STATUS, value, error);
        if (core_reset !== 1'b0) begin
          fail("core register access completed during the core reset");
        end
        if (value !== 32'h0000_0001 || error !== 1'b0) begin
          fail($sformatf("STATUS after core reset 0x%08h", value));
        end
      end
      begin
        repeat (6) @(negedge pclk);
        #1.7;
        rst_n = 1'b1;
      end
    join
    if (reset_edges < 8) begin
      fail("too few root edges during rst_n");
    end
    expect_read(ADDRESS_RATE, 32'h0000_0001, "RATE after rst_n");
    expect_root(1'b1, "after rst_n");

    // presetn alone in LOW, then a read in the first pclk cycle after it
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    if (core_reset !== 1'b0 || core_por !== 1'b0) begin
      fail("presetn alone reset the core");
    end
    expect_root(1'b1, "during presetn");
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, ADDRESS_RATE, 32'd0, 1'b1, value, error);
    if (value[0] !== 1'b1 || error !== 1'b0) begin
      fail($sformatf("RATE in the first cycle after presetn 0x%08h", value));
    end
    expect_read(ADDRESS_CONTROL, 32'h0000_0007, "CONTROL after presetn");

    // presetn alone, then a switch in the first pclk cycle after it
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    switch_rate(1'b0, 1'b1, 1'b1, "LOW to FULL in the first cycle after presetn");

    // an access abandoned by presetn, then a switch in the first cycle after it
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_STATUS;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge pclk);
    presetn = 1'b1;
    switch_rate(1'b1, 1'b1, 1'b0, "FULL to LOW after an abandoned access");
    switch_rate(1'b0, 1'b0, 1'b1, "LOW to FULL after an abandoned access");

    // core status registers
    @(negedge core_clk);
    error_valid = 1'b1;
    error_lba = 48'h1234_5678_9ABC;
    error_cause = 4'b0100;
    reject_seen = 1'b1;
    command_retired = 1'b1;
    copied_valid = 1'b1;
    copied_count = 4'd8;
    @(negedge core_clk);
    error_valid = 1'b1;
    error_lba = 48'h0000_0000_0001;
    error_cause = 4'b0001;
    reject_seen = 1'b0;
    command_retired = 1'b1;
    copied_count = 4'd3;
    return_dropped = 1'b1;
    protocol_error = 1'b1;
    @(negedge core_clk);
    error_valid = 1'b0;
    command_retired = 1'b0;
    copied_valid = 1'b0;
    return_dropped = 1'b0;
    protocol_error = 1'b0;
    expect_read(ADDRESS_STATUS, 32'h0000_000F, "STATUS after events");
    expect_read(ADDRESS_ERR_LBA_LO, 32'h5678_9ABC, "ERR_LBA_LO");
    expect_read(ADDRESS_ERR_LBA_HI, 32'h8000_1234, "ERR_LBA_HI");
    expect_read(ADDRESS_ERR_CAUSE, 32'h0000_0004, "ERR_CAUSE");
    expect_read(ADDRESS_COMMANDS, 32'd2, "COMMANDS");
    expect_read(ADDRESS_BLOCKS, 32'd11, "BLOCKS");
    expect_read(ADDRESS_DROPPED, 32'd1, "DROPPED");
    apb_write(ADDRESS_ERR_CLEAR, 32'd1, error);
    expect_read(ADDRESS_STATUS, 32'h0000_0001, "STATUS after ERR_CLEAR");
    expect_read(ADDRESS_ERR_LBA_HI, 32'h0000_0000, "ERR_LBA_HI after ERR_CLEAR");
    expect_read(ADDRESS_COMMANDS, 32'd2, "COMMANDS after ERR_CLEAR");

    // results
    $display("FIGURE switch_clk_b_cycles %0.3f", worst_switch_cycles);
    $display("FIGURE narrowest_pulse_ps %0.3f", real'(narrowest_fs) / 1000.0);
    $display("FIGURE clk_a_half_period_ps %0.3f", real'(clk_a_half_fs) / 1000.0);
    if (switches_measured < 2 * SWEEP_SWITCHES) begin
      fail($sformatf("only %0d switches measured", switches_measured));
    end
    if (narrowest_fs < clk_a_half_fs) begin
      fail("narrowest pulse below half the clk_a period");
    end
    if (worst_switch_cycles > SWITCH_LIMIT_CYCLES) begin
      fail("switch time above 10 clk_b cycles");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
