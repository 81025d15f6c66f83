`timescale 1ns/1fs

module heliotrope_sce_tb;
  import sce_tb_pkg::*;
  import sce_reference_model::*;

  // bench inputs change this long after the clock edge, so no input races a derived clock
  localparam realtime DRIVE = 0.05;
  localparam realtime APB_DRIVE = 0.2;
  localparam int ORDER_IN = 0;
  localparam int ORDER_REVERSE = 1;
  localparam int ORDER_RANDOM = 2;
  localparam int MAX_MESSAGES = 40;

  // the core reset passes a two-stage synchronizer, so a port may still transfer at the first two core
  // clock edges after rst_n falls; from the third edge on every port is shut
  localparam int RESET_OPEN_EDGES = 2;

  // clocks and resets
  real period_a;
  real half_a;
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // ports
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic cmd_first = 1'b0;
  logic [127:0] cmd_data = '0;
  wire rreq_valid;
  logic rreq_ready = 1'b0;
  wire [71:0] rreq_data;
  wire mupd_valid;
  logic mupd_ready = 1'b0;
  wire [95:0] mupd_data;
  logic rret_valid = 1'b0;
  wire rret_ready;
  logic [255:0] rret_data = '0;
  logic [4:0] rret_tag = '0;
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
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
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

  // run options
  string test_name;
  int seed;
  int start_low;
  tb_random rng;
  int errors = 0;
  longint cycle = 0;
  realtime watchdog_ns = 120000.0;

  // traffic shape
  int cmd_gap_percent = 0;
  int rreq_stall_percent = 0;
  int mupd_stall_percent = 0;
  int prog_stall_percent = 0;
  int rret_gap_percent = 0;
  int return_order = ORDER_IN;
  bit hold_returns = 0;
  int return_budget = -1;
  int return_spacing = 0;
  bit expect_rret_ready = 0;
  bit hold_program = 0;

  // models run on clk_a in FULL and on clk_b in LOW
  bit model_low = 0;
  bit models_on = 0;
  int edge_clock = 0;
  bit edge_check_on = 0;
  bit models_frozen = 0;
  event model_tick;

  // descriptor stream of the ftl
  typedef struct {
    bit first;
    logic [127:0] data;
    bit wait_retired;
    bit wait_release;
  } send_beat_t;

  typedef struct {
    longint source;
    int count;
    logic [15:0] app_tag;
    logic [15:0] app_mask;
  } range_spec_t;

  typedef struct {
    read_t read;
    int command;
  } expected_read_t;

  send_beat_t send_queue[$];
  bit send_release = 0;
  logic [15:0] next_cid = 16'h0100;

  // expectations from the reference model, in port order
  block_store backend_memory;
  block_store model_memory;
  reference_model model;
  expected_read_t expected_reads[$];
  program_unit expected_programs[$];
  update_t expected_updates[$];
  int commands_predicted = 0;
  int commands_retired = 0;
  int program_number_next = 0;

  // error record and counters as the registers should hold them
  bit record_valid = 0;
  failure_t record;
  int reject_state = 0;
  bit protocol_expected = 0;
  int expected_commands = 0;
  int expected_blocks = 0;
  int expected_dropped = 0;

  // backend: outstanding reads and program units
  class read_return;
    logic [4:0] tag;
    longint unit;
    block_t blocks[8];
    bit error;
    int error_beat;
    bit stale;
    bit bogus;
  endclass

  class received_unit;
    logic [255:0] beats[$];
    int frames;
  endclass

  read_return pending[$];
  read_return current_return;
  int current_beat = 0;
  int return_wait = 0;
  longint last_request_cycle = 0;
  int request_sequence = 0;
  bit generation = 0;
  received_unit receiving;
  program_unit receiving_expected;
  bit receiving_cut = 0;
  received_unit completed[int];
  int completed_count = 0;
  int program_mismatches = 0;

  // port history for the protocol checks
  bit rst_previous = 0;
  bit core_in_reset = 0;
  int reset_count = 0;
  int edges_since_fall = 0;
  bit rst_one_edge_ago = 1;
  bit rst_two_edges_ago = 1;
  longint reset_fall_cycle = 0;
  bit previous_rreq_valid = 0;
  bit previous_rreq_transfer = 0;
  logic [71:0] previous_rreq_data;
  bit previous_mupd_valid = 0;
  bit previous_mupd_transfer = 0;
  logic [95:0] previous_mupd_data;
  bit previous_prog_valid = 0;
  bit previous_prog_transfer = 0;
  logic [257:0] previous_prog_data;
  bit request_checked = 0;
  bit update_checked = 0;

  // measurements
  longint last_return_cycle = 0;
  bit latency_on = 0;
  int max_latency = -1;
  bit window_armed = 0;
  longint window_start = 0;
  longint window_length = 8192;
  longint window_in = 0;
  longint window_out = 0;
  longint progress_cycle = 0;
  longint reset_release_cycle = -1;
  longint first_command_after_reset = -1;
  bit race_active = 0;
  bit race_target_low = 0;
  bit race_transfer_seen = 0;
  bit race_transfer_low = 0;
  real max_switch_cycles = 0.0;

  // failures are counted and the first ones printed
  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  // edge times in femtoseconds
  function automatic longint now_fs();
    real now;
    now = $realtime;
    return longint'(now * 1.0e6);
  endfunction

  function automatic bit at_posedge(real half_period);
    longint half_fs;
    half_fs = longint'(half_period * 1.0e6);
    return now_fs() % (2 * half_fs) == half_fs;
  endfunction

  function automatic bit on_model_clock_edge(int clock);
    if (clock == 0)
      return at_posedge(half_a);
    if (clock == 1)
      return at_posedge(0.625);
    return at_posedge(half_a) || at_posedge(0.625);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_a))
      period_a = 0.833334;
    half_a = period_a / 2.0;
    forever #(half_a) clk_a = ~clk_a;
  end

  always #0.625 clk_b = ~clk_b;
  always #2.5 pclk = ~pclk;

  // every engine output moves on an edge of the core clock
  always @(cmd_ready or rreq_valid or rret_ready or prog_valid or mupd_valid) begin
    if (edge_check_on && !on_model_clock_edge(edge_clock))
      fail($sformatf("an output of the engine changed off the edges of the %s core clock",
                     edge_clock == 0 ? "clk_a" : edge_clock == 1 ? "clk_b" : "selected"));
  end

  // nothing at the ports moves while scan_mode holds every clock stopped
  bit freeze_check_on = 0;
  wire [464:0] port_outputs = {cmd_ready, rreq_valid, rreq_data, mupd_valid, mupd_data, rret_ready, prog_valid,
                               prog_data, prog_first, prog_last, apb_prdata, apb_pready, apb_pslverr};

  always @(port_outputs) begin
    if (freeze_check_on)
      fail("an output changed while scan_mode held scan_clk and every other clock of the engine stopped");
  end

  // scan_out follows scan_mode, so it is held still from 1 ns after scan_mode rises
  bit scan_out_settled = 0;

  always @(scan_out) begin
    if (freeze_check_on && scan_out_settled)
      fail("scan_out changed while scan_mode held scan_clk and every other clock of the engine stopped");
  end

  // a rate switch that was taken while a header waited: follow the engine to the new clock
  always @(posedge cmd_ready) begin
    if (race_active && model_low != race_target_low && at_posedge(race_target_low ? 0.625 : half_a))
      model_low = race_target_low;
  end

  // clk_a and clk_b never rise together, so the edge time tells which one rose
  always @(posedge clk_a or posedge clk_b)
    if (model_low ? at_posedge(0.625) : at_posedge(half_a))
      model_edge();

  // one edge of the models: check, take transfers, drive the next values
  task automatic model_edge();
    bit cmd_transfer;
    bit rreq_transfer;
    bit rret_transfer;
    bit prog_transfer;
    bit mupd_transfer;
    bit rst_now;

    // outputs are judged only once the power-on reset has acted
    if (!models_on) begin
      -> model_tick;
      return;
    end

    // scan_mode stops the core clock, so the models stop with it
    if (models_frozen)
      return;
    if (scan_out !== 16'h0)
      fail($sformatf("scan_out is %h outside scan mode", scan_out));
    rst_now = rst_n;
    cycle++;
    cmd_transfer = cmd_valid && cmd_ready;
    rreq_transfer = rreq_valid && rreq_ready;
    rret_transfer = rret_valid && rret_ready;
    prog_transfer = prog_valid && prog_ready;
    mupd_transfer = mupd_valid && mupd_ready;

    // edges since rst_n fell; the reset takes hold at edge RESET_OPEN_EDGES
    if (!rst_now && edges_since_fall == 0)
      edges_since_fall = 1;
    else if (edges_since_fall > 0 && edges_since_fall <= RESET_OPEN_EDGES)
      edges_since_fall++;
    if (core_in_reset && !rst_previous && (cmd_ready || rreq_valid || rret_ready || prog_valid || mupd_valid))
      fail($sformatf("port open at core clock edge %0d after rst_n fell: cmd_ready %0d rreq_valid %0d rret_ready %0d prog_valid %0d mupd_valid %0d, transfer %0d",
                     cycle - reset_fall_cycle + 1, cmd_ready, rreq_valid, rret_ready, prog_valid, mupd_valid,
                     cmd_transfer || rreq_transfer || rret_transfer || prog_transfer || mupd_transfer));
    if (expect_rret_ready && rret_valid && !rret_ready)
      fail("rret_ready low during a return while nothing holds the engine back");

    if (!core_in_reset)
      check_stable();
    previous_rreq_valid = rreq_valid;
    previous_rreq_transfer = rreq_transfer;
    previous_rreq_data = rreq_data;
    previous_mupd_valid = mupd_valid;
    previous_mupd_transfer = mupd_transfer;
    previous_mupd_data = mupd_data;
    previous_prog_valid = prog_valid;
    previous_prog_transfer = prog_transfer;
    previous_prog_data = {prog_first, prog_last, prog_data};

    check_new_request();
    check_update_order();

    if (mupd_transfer)
      take_update();
    if (prog_transfer)
      take_program_beat();
    if (rreq_transfer)
      take_request();
    if (rret_transfer)
      take_return_beat();
    if (cmd_transfer)
      take_descriptor();
    if (cmd_transfer || rreq_transfer || rret_transfer || prog_transfer || mupd_transfer)
      progress_cycle = cycle;

    // the bench follows the engine into the core reset once it has taken hold
    if (edges_since_fall == 1)
      reset_fall_cycle = cycle;
    if (edges_since_fall == RESET_OPEN_EDGES && !core_in_reset) begin
      core_in_reset = 1;
      bench_core_reset();
    end else if (rst_now && core_in_reset && edges_since_fall > RESET_OPEN_EDGES) begin
      core_in_reset = 0;
      edges_since_fall = 0;
      reset_release_cycle = cycle;
      first_command_after_reset = -1;
    end
    rst_previous = rst_now;

    // the synchronizer holds the reset for two edges after rst_n rises, so every port is closed at an edge
    // if rst_n was low two edges before it
    if (!rst_two_edges_ago && (cmd_ready || rreq_valid || rret_ready || prog_valid || mupd_valid))
      fail($sformatf("port open at a core clock edge two edges after rst_n was low: cmd_ready %0d rreq_valid %0d rret_ready %0d prog_valid %0d mupd_valid %0d",
                     cmd_ready, rreq_valid, rret_ready, prog_valid, mupd_valid));
    rst_two_edges_ago = rst_one_edge_ago;
    rst_one_edge_ago = rst_now;

    if (cmd_transfer && first_command_after_reset < 0 && reset_release_cycle >= 0)
      first_command_after_reset = cycle - reset_release_cycle;

    // throughput window
    if (window_armed && window_start == 0 && prog_transfer)
      window_start = cycle + 512;
    if (window_start != 0 && cycle >= window_start && cycle < window_start + window_length) begin
      if (rret_transfer)
        window_in++;
      if (prog_transfer)
        window_out++;
    end

    drive_command(cmd_transfer);
    drive_return(rret_transfer);
    drive_readies();
    -> model_tick;
  endtask

  // valid and data stay put until taken
  function automatic void check_stable();
    if (previous_rreq_valid && !previous_rreq_transfer && (!rreq_valid || rreq_data != previous_rreq_data))
      fail("rreq_valid or rreq_data changed before the transfer");
    if (previous_mupd_valid && !previous_mupd_transfer && (!mupd_valid || mupd_data != previous_mupd_data))
      fail("mupd_valid or mupd_data changed before the transfer");
    if (previous_prog_valid && !previous_prog_transfer &&
        (!prog_valid || {prog_first, prog_last, prog_data} != previous_prog_data))
      fail("prog_valid, prog_data, prog_first or prog_last changed before the transfer");
  endfunction

  // an old-destination read is raised only after every earlier command has retired
  function automatic void check_new_request();
    if (!rreq_valid) begin
      request_checked = 0;
      return;
    end
    if (request_checked)
      return;
    request_checked = 1;
    if (request_old(rreq_data) && expected_reads.size() > 0 && commands_retired < expected_reads[0].command)
      fail($sformatf("old-destination read %s raised while %0d earlier command(s) have map updates pending",
                     request_text(rreq_data), expected_reads[0].command - commands_retired));
  endfunction

  // a map update is raised only after its program unit's prog_last was taken
  function automatic void check_update_order();
    int number;
    if (!mupd_valid) begin
      update_checked = 0;
      return;
    end
    if (update_checked)
      return;
    update_checked = 1;
    if (mupd_data[72] && mupd_data[74:73] == 2'd2)
      return;
    number = int'(mupd_data[68:53]);
    if (!completed.exists(number))
      fail($sformatf("map update raised before prog_last of its program unit: %s", update_text(mupd_data)));
  endfunction

  function automatic void take_update();
    update_t expected;
    logic [95:0] value;
    value = mupd_data;
    update_checked = 0;
    if (expected_updates.size() == 0) begin
      fail($sformatf("unexpected map update: %s", update_text(value)));
    end else begin
      expected = expected_updates.pop_front();
      if (((value ^ expected.value) & expected.care) != 0)
        fail($sformatf("map update %s, expected %s", update_text(value), update_text(expected.value)));
    end
    if (!(value[72] && value[74:73] == 2'd2))
      commit_frame(value);
    if (value[72]) begin
      commands_retired++;
      expected_commands++;
    end
    expected_blocks += $countones(value[52:45]);
  endfunction

  // the backend maps the frame: its data becomes the unit's contents
  function automatic void commit_frame(logic [95:0] value);
    int number;
    int frame;
    int frames;
    block_t block;
    received_unit unit;
    number = int'(value[68:53]);
    frame = int'(value[70:69]);
    if (!completed.exists(number))
      return;
    unit = completed[number];
    frames = unit.frames;
    if (frame >= frames) begin
      fail($sformatf("map update names frame %0d of a program unit of %0d frames", frame, frames));
      return;
    end
    for (int index = 0; index < UNIT_BLOCKS; index++) begin
      for (int beat = 0; beat < BLOCK_BEATS; beat++)
        for (int word = 0; word < 4; word++)
          block.word[4*beat + word] = unit.beats[128*frame + 16*index + beat][64*word +: 64];
      block.pi = unit.beats[128*frames + 2*frame + index/4][64*(index%4) +: 64];
      backend_memory.write_block(longint'(value[44:0]) * 8 + index, block);
    end
  endfunction

  function automatic void take_program_beat();
    int index;
    logic [255:0] expected;
    if (prog_first) begin
      if (receiving != null && !receiving_cut)
        fail("prog_first before prog_last of the previous program unit without a core reset");
      receiving = new;
      receiving_cut = 0;
      receiving_expected = null;
      if (expected_programs.size() == 0)
        fail("unexpected program unit");
      else
        receiving_expected = expected_programs[0];
    end else if (receiving == null) begin
      fail("program beat without prog_first");
      return;
    end
    index = receiving.beats.size();
    receiving.beats.push_back(prog_data);
    if (receiving_expected != null) begin
      if (index >= receiving_expected.beats()) begin
        fail($sformatf("program unit longer than %0d beats", receiving_expected.beats()));
      end else begin
        expected = receiving_expected.beat(index);
        if (prog_data !== expected) begin
          program_mismatches++;
          if (program_mismatches <= 8)
            fail($sformatf("program unit %0d (first unit 0x%0h) beat %0d: %h, expected %h", completed_count,
                           receiving_expected.first_unit, index, prog_data, expected));
          else
            errors++;
        end
        if (!prog_last && index == receiving_expected.beats() - 1)
          fail("prog_last missing on the last beat of a program unit");
      end
    end
    if (prog_last) begin
      if (receiving_expected != null && index != receiving_expected.beats() - 1)
        fail($sformatf("prog_last on beat %0d of a %0d-beat program unit", index, receiving_expected.beats()));
      receiving.frames = receiving.beats.size() / RETURN_BEATS;
      completed[completed_count] = receiving;
      completed_count++;
      if (receiving_expected != null)
        void'(expected_programs.pop_front());
      receiving = null;
      receiving_expected = null;
    end
    if (latency_on && prog_first) begin
      if (int'(cycle - last_return_cycle) > max_latency)
        max_latency = int'(cycle - last_return_cycle);
    end
  endfunction

  function automatic void take_request();
    read_return entry;
    expected_read_t expected;
    logic [71:0] request;
    request = rreq_data;
    request_checked = 0;
    foreach (pending[index])
      if (pending[index].tag[3:0] == request[3:0] && !pending[index].bogus)
        fail($sformatf("read request on slot %0d gen %0d while the read of gen %0d on that slot is outstanding",
                       request[3:0], request[4], pending[index].tag[4]));
    if (request[3:0] != 4'(request_sequence % SLOT_COUNT) || request[4] != generation)
      fail($sformatf("read request %0d since reset has slot %0d gen %0d, expected slot %0d gen %0d",
                     request_sequence, request[3:0], request[4], request_sequence % SLOT_COUNT, generation));
    if (request[71:59] != 0)
      fail($sformatf("read request reserved bits set: %s", request_text(request)));
    if (expected_reads.size() == 0) begin
      fail($sformatf("unexpected read request %s", request_text(request)));
    end else begin
      expected = expected_reads.pop_front();
      if (request_unit(request) != expected.read.unit || request_mask(request) != expected.read.mask ||
          request_old(request) != expected.read.old)
        fail($sformatf("read request %s, expected unit 0x%0h mask %02h old %0d", request_text(request),
                       expected.read.unit, expected.read.mask, expected.read.old));
    end
    request_sequence++;
    last_request_cycle = cycle;

    // the backend reads the unit when it takes the request
    entry = new;
    entry.tag = request[4:0];
    entry.unit = request_unit(request);
    for (int index = 0; index < UNIT_BLOCKS; index++)
      entry.blocks[index] = backend_memory.read_block(entry.unit * 8 + index);
    entry.error = backend_memory.unit_in_error(entry.unit);
    entry.error_beat = rng.range(0, RETURN_BEATS - 1);
    entry.stale = 0;
    entry.bogus = 0;
    pending.push_back(entry);
  endfunction

  function automatic logic [255:0] return_beat(read_return entry, int beat);
    logic [255:0] value;
    if (beat < 2) begin
      for (int field = 0; field < 4; field++)
        value[64*field +: 64] = entry.blocks[4*beat + field].pi;
      return value;
    end
    return block_beat(entry.blocks[(beat - 2) / 16], (beat - 2) % 16);
  endfunction

  function automatic void take_return_beat();
    current_beat++;
    if (current_beat < RETURN_BEATS)
      return;
    if (current_return.stale)
      expected_dropped++;
    if (current_return.bogus)
      protocol_expected = 1;
    last_return_cycle = cycle;
    foreach (pending[index]) begin
      if (pending[index] == current_return) begin
        pending.delete(index);
        break;
      end
    end
    current_return = null;
    current_beat = 0;
    if (return_wait < return_spacing)
      return_wait = return_spacing;
  endfunction

  function automatic void take_descriptor();
    send_beat_t beat;
    command_result result;
    int strays;
    if (send_queue.size() == 0) begin
      fail("descriptor beat taken that the ftl did not send");
      return;
    end
    beat = send_queue.pop_front();
    if (cmd_data != beat.data || cmd_first != beat.first)
      fail("cmd_data changed under cmd_valid");
    strays = model.stray_beats;
    model.accept_beat(beat.first, beat.data);
    if (model.stray_beats != strays)
      reject_state = 1;
    while (model.done.size() > 0) begin
      result = model.done.pop_front();
      expect_command(result);
    end
    if (race_active) begin
      race_transfer_seen = 1;
      race_transfer_low = model_low;
    end
  endfunction

  function automatic void expect_command(command_result result);
    int command;
    int base;
    expected_read_t read;
    update_t update;
    command = commands_predicted;
    commands_predicted++;
    foreach (result.reads[index]) begin
      read.read = result.reads[index];
      read.command = command;
      expected_reads.push_back(read);
    end
    base = program_number_next;
    foreach (result.programs[index])
      expected_programs.push_back(result.programs[index]);
    program_number_next += result.programs.size();
    foreach (result.updates[index]) begin
      update = result.updates[index];
      if (!result.rejected)
        update.value[68:53] = 16'(base + update.program_index);
      expected_updates.push_back(update);
    end
    foreach (result.failures[index]) begin
      if (!record_valid) begin
        record_valid = 1;
        record = result.failures[index];
      end
    end
    if (result.rejected && reject_state == 0)
      reject_state = 2;
  endfunction

  // what a core reset does, seen from the ports
  function automatic void bench_core_reset();
    if (!presetn)
      generation = 0;
    else
      generation = ~generation;
    reset_count++;
    request_sequence = 0;
    model.core_reset();
    model.memory.copy_from(backend_memory);
    expected_reads.delete();
    expected_programs.delete();
    expected_updates.delete();
    commands_predicted = 0;
    commands_retired = 0;
    program_number_next = 0;
    completed.delete();
    completed_count = 0;
    if (receiving != null)
      receiving_cut = 1;
    receiving_expected = null;
    foreach (pending[index])
      pending[index].stale = 1;
    record_valid = 0;
    reject_state = 0;
    protocol_expected = 0;
    expected_commands = 0;
    expected_blocks = 0;
    expected_dropped = 0;
    request_checked = 0;
    update_checked = 0;
  endfunction

  // ftl: descriptor beats with random gaps
  task automatic drive_command(bit taken);
    send_beat_t beat;
    if (cmd_valid && !taken)
      return;
    if (send_queue.size() == 0 || rng.chance(cmd_gap_percent)) begin
      cmd_valid <= #DRIVE 1'b0;
      return;
    end
    beat = send_queue[0];
    if ((beat.wait_retired && (commands_retired != commands_predicted || model.in_command)) ||
        (beat.wait_release && !send_release)) begin
      cmd_valid <= #DRIVE 1'b0;
      return;
    end
    cmd_valid <= #DRIVE 1'b1;
    cmd_first <= #DRIVE beat.first;
    cmd_data <= #DRIVE beat.data;
  endtask

  // backend: returns whole map units in the chosen order
  function automatic void choose_return();
    int index;
    if (hold_returns || pending.size() == 0 || return_budget == 0)
      return;
    if (return_order != ORDER_RANDOM && return_wait > 0) begin
      return_wait--;
      return;
    end
    case (return_order)
      ORDER_IN:
        index = 0;
      ORDER_REVERSE: begin
        if (pending.size() < SLOT_COUNT && cycle - last_request_cycle < 48)
          return;
        index = pending.size() - 1;
      end
      default: begin
        if (return_wait > 0) begin
          return_wait--;
          return;
        end
        index = rng.range(0, pending.size() - 1);
        return_wait = rng.range(0, 12);
      end
    endcase
    current_return = pending[index];
    current_beat = 0;
    if (return_budget > 0)
      return_budget--;
  endfunction

  task automatic drive_return(bit taken);
    if (rret_valid && !taken)
      return;
    if (current_return == null)
      choose_return();
    if (current_return == null || rng.chance(rret_gap_percent)) begin
      rret_valid <= #DRIVE 1'b0;
      return;
    end
    rret_valid <= #DRIVE 1'b1;
    rret_data <= #DRIVE return_beat(current_return, current_beat);
    rret_tag <= #DRIVE current_return.tag;
    rret_last <= #DRIVE (current_beat == RETURN_BEATS - 1);
    rret_error <= #DRIVE (current_return.error && current_beat == current_return.error_beat);
  endtask

  task automatic drive_readies();
    rreq_ready <= #DRIVE !rng.chance(rreq_stall_percent);
    mupd_ready <= #DRIVE !rng.chance(mupd_stall_percent);
    prog_ready <= #DRIVE !hold_program && !rng.chance(prog_stall_percent);
  endtask

  // apb master: one process serves every access, so the access is built only once
  bit apb_pending = 0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_aborted;
  bit apb_abandon = 0;
  realtime apb_result_start;
  realtime apb_result_end;

  initial begin
    int waits;
    forever begin
      wait (apb_pending);
      @(posedge pclk);
      apb_result_start = $realtime;
      apb_psel <= #APB_DRIVE 1'b1;
      apb_penable <= #APB_DRIVE 1'b0;
      apb_pwrite <= #APB_DRIVE apb_request_write;
      apb_paddr <= #APB_DRIVE apb_request_address;
      apb_pwdata <= #APB_DRIVE apb_request_data;
      @(posedge pclk);
      apb_penable <= #APB_DRIVE 1'b1;
      waits = 0;
      apb_result_aborted = 0;
      forever begin
        @(posedge pclk);
        if (!presetn || apb_abandon) begin
          apb_result_aborted = 1;
          break;
        end
        if (apb_pready)
          break;
        waits++;
        if (waits > 4000) begin
          fail($sformatf("apb access to 0x%03h never ended", apb_request_address));
          apb_result_aborted = 1;
          break;
        end
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      apb_result_end = $realtime;
      apb_psel <= #APB_DRIVE 1'b0;
      apb_penable <= #APB_DRIVE 1'b0;
      apb_pwrite <= #APB_DRIVE 1'b0;
      apb_pending = 0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit slave_error, output realtime start_time,
                              output realtime end_time, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_pending = 1;
    wait (!apb_pending);
    read_data = apb_result_data;
    slave_error = apb_result_error;
    start_time = apb_result_start;
    end_time = apb_result_end;
    aborted = apb_result_aborted;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit slave_error;
    bit aborted;
    realtime start_time;
    realtime end_time;
    apb_transfer(0, address, 32'h0, value, slave_error, start_time, end_time, aborted);
    if (slave_error)
      fail($sformatf("apb read of 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    realtime start_time;
    realtime end_time;
    apb_transfer(1, address, value, read_data, slave_error, start_time, end_time, aborted);
    if (slave_error)
      fail($sformatf("apb write of 0x%03h ended with pslverr", address));
  endtask

  task automatic unlisted_register(input logic [11:0] address);
    logic [31:0] value;
    bit slave_error;
    bit aborted;
    realtime start_time;
    realtime end_time;
    apb_transfer(0, address, 32'h0, value, slave_error, start_time, end_time, aborted);
    if (!slave_error || value != 0)
      fail($sformatf("read of unlisted address 0x%03h: pslverr %0d data 0x%08h", address, slave_error, value));
    apb_transfer(1, address, 32'hFFFF_FFFF, value, slave_error, start_time, end_time, aborted);
    if (!slave_error)
      fail($sformatf("write of unlisted address 0x%03h ended without pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] care,
                                 input string label);
    logic [31:0] value;
    apb_read(address, value);
    if (((value ^ expected) & care) != 0)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", label, address, value,
                     expected, care));
  endtask

  // registers once the engine is idle
  task automatic check_registers_now(input string label);
    logic [31:0] status;
    logic [31:0] status_care;
    status = {28'h0, protocol_expected, reject_state == 1, record_valid, 1'b1};
    status_care = (reject_state == 2) ? 32'h0000_000B : 32'h0000_000F;
    expect_register(REG_STATUS, status, status_care, {label, " STATUS"});
    if (record_valid) begin
      expect_register(REG_ERR_LBA_LO, 32'(record.lba), 32'hFFFF_FFFF, {label, " ERR_LBA_LO"});
      expect_register(REG_ERR_LBA_HI, {1'b1, 15'h0, 16'(record.lba >> 32)}, 32'h8000_FFFF, {label, " ERR_LBA_HI"});
      expect_register(REG_ERR_CAUSE, {28'h0, record.cause}, 32'h0000_000F, {label, " ERR_CAUSE"});
    end else begin
      expect_register(REG_ERR_LBA_HI, 32'h0, 32'h8000_0000, {label, " ERR_LBA_HI"});
      expect_register(REG_ERR_CAUSE, 32'h0, 32'h0000_000F, {label, " ERR_CAUSE"});
    end
    expect_register(REG_COMMANDS, 32'(expected_commands), 32'hFFFF_FFFF, {label, " COMMANDS"});
    expect_register(REG_BLOCKS, 32'(expected_blocks), 32'hFFFF_FFFF, {label, " BLOCKS"});
    expect_register(REG_DROPPED, 32'(expected_dropped), 32'hFFFF_FFFF, {label, " DROPPED"});
  endtask

  // one process reads the registers for every check
  bit check_pending = 0;
  string check_label;

  initial begin
    forever begin
      wait (check_pending);
      check_registers_now(check_label);
      check_pending = 0;
    end
  end

  task automatic check_registers(input string label);
    check_label = label;
    check_pending = 1;
    wait (!check_pending);
  endtask

  task automatic clear_errors();
    apb_write(REG_ERR_CLEAR, 32'h1);
    record_valid = 0;
    reject_state = 0;
    protocol_expected = 0;
  endtask

  task automatic set_prchk_mask(input logic [2:0] mask);
    apb_write(REG_CONTROL, {29'h0, mask});
    model.prchk_mask = mask;
  endtask

  // the engine holds no work and the bench expects none
  function automatic bit quiet();
    return send_queue.size() == 0 && !cmd_valid && !model.in_command && commands_retired == commands_predicted &&
           expected_reads.size() == 0 && expected_programs.size() == 0 && expected_updates.size() == 0 &&
           pending.size() == 0 && current_return == null && receiving == null && !rreq_valid && !prog_valid &&
           !mupd_valid && !rret_valid;
  endfunction

  task automatic wait_quiet(input string label, input int limit = 6000);
    longint start;
    int settled;
    start = cycle;
    settled = 0;
    while (settled < 16) begin
      @(model_tick);
      if (quiet())
        settled++;
      else
        settled = 0;
      if (cycle - progress_cycle > limit || cycle - start > 20 * limit) begin
        fail($sformatf("%s: no progress; %0d beats to send, %0d reads, %0d program units, %0d map updates expected, %0d returns pending",
                       label, send_queue.size(), expected_reads.size(), expected_programs.size(),
                       expected_updates.size(), pending.size()));
        finish_test();
      end
    end
  endtask

  task automatic wait_quiet_descriptors();
    while (send_queue.size() > 0 || cmd_valid)
      @(model_tick);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(model_tick);
  endtask

  // descriptors
  function automatic range_spec_t make_range(longint source, int count);
    range_spec_t spec;
    logic [7:0] differ;

    // bits of the tag's high byte that change inside the range are not compared
    differ = 8'h00;
    for (longint region = source >> 12; region <= (source + count - 1) >> 12; region++)
      differ = differ | (app_tag_high(region << 12) ^ app_tag_high(source));
    spec.source = source;
    spec.count = count;
    spec.app_tag = {app_tag_high(source), 8'h00};
    spec.app_mask = {~differ, 8'h00};
    return spec;
  endfunction

  function automatic logic [127:0] range_data(longint source, int count);
    range_spec_t spec;
    spec = make_range(source, count);
    return range_beat(spec.source, spec.count, spec.app_tag, spec.app_mask);
  endfunction

  function automatic void queue_command(longint dest, range_spec_t ranges[$], logic [2:0] prchk = 3'b111,
                                        bit wait_retired = 0);
    send_beat_t beat;
    beat.first = 1;
    beat.data = header_beat(dest, ranges.size(), prchk, next_cid);
    beat.wait_retired = wait_retired;
    beat.wait_release = 0;
    send_queue.push_back(beat);
    foreach (ranges[index]) begin
      beat.first = 0;
      beat.data = range_beat(ranges[index].source, ranges[index].count, ranges[index].app_tag,
                             ranges[index].app_mask);
      beat.wait_retired = 0;
      send_queue.push_back(beat);
    end
    next_cid++;
  endfunction

  function automatic void queue_raw(bit first, logic [127:0] data);
    send_beat_t beat;
    beat.first = first;
    beat.data = data;
    beat.wait_retired = 0;
    beat.wait_release = 0;
    send_queue.push_back(beat);
  endfunction

  function automatic void queue_copy(longint dest, longint source, int count, bit wait_retired = 0);
    range_spec_t ranges[$];
    ranges.push_back(make_range(source, count));
    queue_command(dest, ranges, 3'b111, wait_retired);
  endfunction

  // sources and destinations from separate regions, so no source is written while it is read
  function automatic void random_command(longint source_base, int source_span, longint dest_base, int dest_span,
                                         int max_ranges, int max_blocks, bit unaligned);
    range_spec_t ranges[$];
    longint source;
    longint dest;
    int count;
    int range_count;
    range_count = rng.range(1, max_ranges);
    for (int index = 0; index < range_count; index++) begin
      source = source_base + rng.range(0, source_span);
      count = rng.range(1, max_blocks);
      if (!unaligned) begin
        source = source & ~longint'(7);
        count = ((count + 7) / 8) * 8;
      end
      ranges.push_back(make_range(source, count));
    end
    dest = dest_base + rng.range(0, dest_span);
    if (!unaligned)
      dest = dest & ~longint'(7);
    queue_command(dest, ranges);
  endfunction

  // errors planted in both the backend and the model
  function automatic void plant(longint lba, block_t block);
    backend_memory.write_block(lba, block);
    model.memory.write_block(lba, block);
  endfunction

  function automatic void plant_read_error(longint unit);
    backend_memory.read_error_unit[unit] = 1;
    model.memory.read_error_unit[unit] = 1;
  endfunction

  function automatic void plant_pi(longint lba, logic [15:0] guard_flip, logic [15:0] app_tag, logic [31:0] ref_flip);
    block_t block;
    block = backend_memory.read_block(lba);
    block.pi[63:48] = block.pi[63:48] ^ guard_flip;
    block.pi[47:32] = app_tag;
    block.pi[31:0] = block.pi[31:0] ^ ref_flip;
    plant(lba, block);
  endfunction

  function automatic void traffic(int cmd_gap, int rreq_stall, int mupd_stall, int prog_stall, int rret_gap,
                                  int order);
    cmd_gap_percent = cmd_gap;
    rreq_stall_percent = rreq_stall;
    mupd_stall_percent = mupd_stall;
    prog_stall_percent = prog_stall;
    rret_gap_percent = rret_gap;
    return_order = order;
  endfunction

  // resets
  task automatic power_on_reset();
    logic [31:0] value;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (16) @(posedge pclk);
    models_on = 1;
    repeat (4) @(posedge pclk);
    #1.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    wait_cycles(8);
    edge_check_on = 1;
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after power-on reset");
    expect_register(REG_CONTROL, 32'h7, 32'h7, "after power-on reset");
    expect_register(REG_RATE, 32'h0, 32'h1, "after power-on reset");
    check_registers("after power-on reset");
  endtask

  // release 1 lets a held beat go as rst_n falls, release 2 as rst_n rises
  task automatic core_reset_pulse(input int cycles, input int release_beat = 0);
    @(model_tick);
    #0.3;
    rst_n = 1'b0;
    if (release_beat == 1)
      send_release = 1;
    repeat (cycles) @(model_tick);
    #0.3;
    rst_n = 1'b1;
    if (release_beat == 2)
      send_release = 1;
  endtask

  // a copy whose header waits for send_release
  function automatic void queue_held_copy(longint dest, longint source, int count);
    int header;
    header = send_queue.size();
    queue_copy(dest, source, count);
    send_queue[header].wait_release = 1;
    send_release = 0;
  endfunction

  task automatic apb_reset_pulse(input int cycles);
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
  endtask

  task automatic finish_test();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d error(s) in test %s", errors, test_name);
    $finish;
  endtask

  // rate switch with the ports idle, timed at PREADY
  task automatic switch_rate(input bit to_low, input string label);
    logic [31:0] read_data;
    logic [31:0] value;
    bit slave_error;
    bit aborted;
    realtime start_time;
    realtime end_time;
    real clkb_cycles;
    int polls;
    wait_quiet({label, " before the switch"});
    edge_clock = 2;
    apb_transfer(1, REG_RATE, {31'h0, to_low}, read_data, slave_error, start_time, end_time, aborted);
    clkb_cycles = (end_time - start_time) / 1.25;
    $display("rate switch to LOW=%0d (%s): PREADY %0.2f clk_b cycles (%0.3f ns) after the pclk edge that starts the access",
             to_low, label, clkb_cycles, end_time - start_time);
    if (clkb_cycles > max_switch_cycles)
      max_switch_cycles = clkb_cycles;
    if (slave_error || aborted)
      fail($sformatf("%s: rate switch with the ports idle was refused", label));
    polls = 0;
    do begin
      apb_read(REG_RATE, value);
      polls++;
    end while (!(value[1] && value[0] == to_low) && polls < 50);
    if (!(value[1] && value[0] == to_low))
      fail($sformatf("%s: RATE reads 0x%0h after the switch", label, value));
    model_low = to_low;
    edge_clock = to_low;
  endtask

  // a switch and the first beat of a descriptor at about the same time
  task automatic race_switch(input realtime offset, inout int taken, inout int refused);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    realtime start_time;
    realtime end_time;
    bit from_low;
    range_spec_t ranges[$];
    wait_quiet("before a racing switch");
    from_low = model_low;
    ranges.push_back(make_range(longint'(64'h18000) + rng.range(0, 400), rng.range(1, 12)));
    queue_command(longint'(64'h58000) + rng.range(0, 400), ranges);
    send_queue[send_queue.size() - ranges.size() - 1].wait_release = 1;
    send_release = 0;
    race_transfer_seen = 0;
    race_target_low = !from_low;
    race_active = 1;
    edge_clock = 2;
    fork
      apb_transfer(1, REG_RATE, {31'h0, !from_low}, read_data, slave_error, start_time, end_time, aborted);
      begin
        @(posedge pclk);
        #(offset);
        send_release = 1;
      end
    join
    if (aborted) begin
      fail("racing switch access aborted");
    end else if (slave_error) begin
      refused++;
      if (!race_transfer_seen || race_transfer_low != from_low)
        fail($sformatf("switch refused at offset %0.2f ns, but the header was not taken before it", offset));
      model_low = from_low;
    end else begin
      taken++;
      if (race_transfer_seen && race_transfer_low == from_low)
        fail($sformatf("switch taken at offset %0.2f ns after the header was taken on the old clock", offset));
      model_low = !from_low;
    end
    wait_quiet("after a racing switch");
    race_active = 0;
    edge_clock = model_low;
    expect_register(REG_RATE, {31'h0, model_low}, 32'h1, "after a racing switch");
  endtask

  // scan_mode with scan_clk held low stops the core and apb clocks in mid-traffic: nothing at the ports
  // moves, an apb access started then gets no answer, and the copy carries on once scan_mode falls
  task automatic scan_freeze(input longint source, input longint dest);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    realtime start_time;
    realtime end_time;
    queue_copy(dest, source, 48);
    wait_cycles(150);
    @(model_tick);
    #0.3;
    models_frozen = 1;
    scan_mode = 1'b1;
    freeze_check_on = 1;
    #1.0;
    scan_out_settled = 1;

    // the access is abandoned after 40 pclk cycles, still in scan_mode, so the engine never sees it
    fork
      apb_transfer(0, REG_ID, 32'h0, read_data, slave_error, start_time, end_time, aborted);
      begin
        repeat (40) @(posedge pclk);
        apb_abandon = 1;
      end
    join
    apb_abandon = 0;
    if (!aborted)
      fail($sformatf("an apb access started in scan_mode ended after %0.1f ns with the clocks stopped",
                     end_time - start_time));
    repeat (2) @(posedge pclk);
    freeze_check_on = 0;
    scan_out_settled = 0;

    // leave scan_mode in the high phase of the core clock, so the models resume at the engine's first edge
    if (model_low)
      @(posedge clk_b);
    else
      @(posedge clk_a);
    #0.3;
    scan_mode = 1'b0;
    models_frozen = 0;
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after scan_mode");
    expect_register(REG_CONTROL, 32'h7, 32'h7, "after scan_mode");
    expect_register(REG_RATE, {30'h0, 1'b1, model_low}, 32'h3, "after scan_mode");
    wait_quiet("copy across scan_mode");
    check_registers("after scan_mode");
  endtask

  // a power-on reset in mid-run, with the ports idle; it selects clk_a whatever the rate was
  task automatic power_on_reset_in_run(input string label);
    wait_quiet({label, ", before it"});

    // the core outputs close at once, off the clock edges
    edge_check_on = 0;
    @(posedge pclk);
    #2.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    model_low = 0;
    edge_clock = 0;
    repeat (8) @(posedge pclk);
    #2.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    model.prchk_mask = 3'b111;
    wait_cycles(8);
    edge_check_on = 1;
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, label);
    expect_register(REG_CONTROL, 32'h7, 32'h7, label);
    expect_register(REG_RATE, 32'h0, 32'h3, label);
    check_registers(label);
  endtask

  // one copy of a few units, to show that the ports still work
  task automatic short_traffic(input int commands, input longint source_base, input longint dest_base);
    for (int index = 0; index < commands; index++)
      random_command(source_base, 2000, dest_base, 2000, 3, 20, 1);
    wait_quiet("short traffic");
  endtask

  // runs
  task automatic run_workload();
    range_spec_t ranges[$];
    int figure;
    longint traffic_end;
    traffic(0, 0, 0, 0, 0, ORDER_IN);

    // release latency: one unit at a time, nothing else in the engine
    latency_on = 1;
    for (int index = 0; index < 4; index++)
      queue_copy(longint'(64'h20_0000) + 64 * index, longint'(64'h10_0000) + 8 * index, 8, 1);
    wait_quiet("release latency");
    latency_on = 0;
    $display("FIGURE max_release_latency %0d", max_latency);

    // sustained aligned copies
    window_armed = 1;
    for (int command = 0; command < 6; command++) begin
      ranges.delete();
      for (int index = 0; index < 4; index++)
        ranges.push_back(make_range(longint'(64'h11_0000) + 4096 * command + 512 * index, 32));
      queue_command(longint'(64'h30_0000) + 256 * command, ranges);
    end
    wait_quiet("sustained copies");
    traffic_end = progress_cycle;
    if (window_start == 0 || traffic_end < window_start + window_length) begin
      fail($sformatf("the workload ended at cycle %0d, before the %0d-cycle window from cycle %0d", traffic_end,
                     window_length, window_start));
      figure = 0;
    end else begin
      figure = int'((1000 * ((window_in < window_out) ? window_in : window_out)) / window_length);
    end
    $display("window of %0d cycles from cycle %0d: %0d beats in, %0d beats out", window_length, window_start,
             window_in, window_out);
    $display("FIGURE beats_per_kcycle %0d", figure);
    if (figure < 990)
      fail($sformatf("throughput %0d beats per 1000 cycles, below 990", figure));
    check_registers("after the workload");
  endtask

  task automatic run_order();
    traffic(20, 30, 30, 30, 20, ORDER_REVERSE);
    for (int index = 0; index < 8; index++)
      random_command(64'h1_0000, 3000, 64'h8_0000, 3000, 3, 24, rng.chance(50));
    wait_quiet("reverse order");
    check_registers("after reverse returns");
    traffic(20, 30, 30, 30, 20, ORDER_RANDOM);
    for (int index = 0; index < 8; index++)
      random_command(64'h1_0000, 3000, 64'h8_0000, 3000, 3, 24, rng.chance(50));
    wait_quiet("random order");
    check_registers("after random returns");
  endtask

  task automatic run_unaligned();
    range_spec_t ranges[$];
    longint dest;
    traffic(10, 15, 15, 15, 10, ORDER_RANDOM);

    // unaligned source, then unaligned destination, then both over several ranges
    queue_copy(64'h2_0000, 64'h1_0003, 21);
    queue_copy(64'h2_0105, 64'h1_0100, 16);
    ranges.push_back(make_range(64'h1_0203, 5));
    ranges.push_back(make_range(64'h1_0211, 11));
    ranges.push_back(make_range(64'h1_022F, 2));
    queue_command(64'h2_0213, ranges);

    // destinations inside one map unit
    queue_copy(64'h2_0402, 64'h1_0305, 3);
    queue_copy(64'h2_0500, 64'h1_0310, 5);
    queue_copy(64'h2_0603, 64'h1_0320, 5);
    queue_copy(64'h2_0701, 64'h1_0331, 1);
    wait_quiet("unaligned copies");
    check_registers("after unaligned copies");

    // back-to-back commands that share destination map units
    queue_copy(64'h2_0800, 64'h1_0400, 5);
    queue_copy(64'h2_0805, 64'h1_0410, 3);
    queue_copy(64'h2_0802, 64'h1_0420, 2);
    queue_copy(64'h2_0A06, 64'h1_0430, 12);
    queue_copy(64'h2_0A11, 64'h1_0450, 4);
    queue_copy(64'h2_0A0F, 64'h1_0460, 3);
    wait_quiet("shared destination units");

    // two ranges in one source unit, and sources that overlap their destination
    ranges.delete();
    ranges.push_back(make_range(64'h1_0500, 3));
    ranges.push_back(make_range(64'h1_0504, 2));
    queue_command(64'h2_0C00, ranges);
    queue_copy(64'h3_0004, 64'h3_0000, 16);
    queue_copy(64'h3_0100, 64'h3_0108, 64);

    // a copy of an earlier destination, sent once that destination is mapped
    queue_copy(64'h2_0E03, 64'h2_0105, 16, 1);
    queue_copy(64'h2_0F00, 64'h2_0800, 8, 1);
    wait_quiet("overlapping copies");
    check_registers("after overlapping copies");

    // random unaligned commands that often share a unit with the one before
    dest = 64'h4_0000;
    for (int index = 0; index < 12; index++) begin
      ranges.delete();
      ranges.push_back(make_range(longint'(64'h1_1000) + rng.range(0, 2000), rng.range(1, 14)));
      if (rng.chance(40))
        ranges.push_back(make_range(longint'(64'h1_1000) + rng.range(0, 2000), rng.range(1, 6)));
      queue_command(dest, ranges);
      foreach (ranges[range])
        dest += ranges[range].count;
      dest = dest - rng.range(0, 3);
    end
    wait_quiet("chained unaligned commands");
    check_registers("after chained commands");
  endtask

  task automatic run_largest();
    range_spec_t ranges[$];
    traffic(5, 10, 10, 10, 5, ORDER_RANDOM);

    // 128 one-block ranges in consecutive lbas
    for (int index = 0; index < 128; index++)
      ranges.push_back(make_range(longint'(64'h4_0000) + index, 1));
    queue_command(64'h5_0003, ranges);

    // 128 short ranges spread out, some across a unit boundary
    ranges.delete();
    for (int index = 0; index < 128; index++)
      ranges.push_back(make_range(longint'(64'h4_1000) + 40 * index + rng.range(0, 9), rng.range(1, 2)));
    queue_command(64'h5_1000, ranges);
    wait_quiet("largest commands", 40000);
    check_registers("after the largest commands");
  endtask

  task automatic run_errors();
    range_spec_t ranges[$];
    range_spec_t spec;
    logic [127:0] beat;
    traffic(10, 10, 10, 10, 10, ORDER_RANDOM);

    // escape first, then guard and reference tag in one block, then application tag, then reference tag
    plant_pi(64'h6_0001, 16'h0101, 16'hFFFF, 32'h0000_0100);
    plant_pi(64'h6_0003, 16'h8000, default_app_tag(64'h6_0003), 32'h0001_0000);
    plant_pi(64'h6_0005, 16'h0000, {app_tag_high(64'h6_0005) ^ 8'h69, 8'h00}, 32'h0);
    plant_pi(64'h6_0006, 16'h0000, default_app_tag(64'h6_0006), 32'h0000_0001);
    plant_pi(64'h6_0009, 16'h0000, {app_tag_high(64'h6_0009), 8'hFF}, 32'h0);
    queue_copy(64'h7_0000, 64'h6_0000, 12);
    wait_quiet("protection errors");
    check_registers("guard and reference tag first");
    clear_errors();

    // only the reference tag is checked
    ranges.push_back(make_range(64'h6_0000, 12));
    queue_command(64'h7_0100, ranges, 3'b100);
    wait_quiet("reference tag only");
    check_registers("reference tag only");
    clear_errors();

    // the mask register leaves only the application tag check
    set_prchk_mask(3'b010);
    queue_copy(64'h7_0200, 64'h6_0000, 12);
    wait_quiet("application tag only");
    check_registers("application tag only");
    clear_errors();
    set_prchk_mask(3'b111);

    // application tag bits outside the mask are not compared
    spec = make_range(64'h6_0005, 1);
    spec.app_tag = {app_tag_high(64'h6_0005) ^ 8'h69, 8'h55};
    spec.app_mask = 16'hFF00;
    ranges.delete();
    ranges.push_back(spec);
    queue_command(64'h7_0300, ranges);
    wait_quiet("application tag under mask");
    check_registers("application tag under mask");

    // read error on a source unit, with a later guard error that must not replace it
    plant_read_error(64'h6_0100 >> 3);
    plant_pi(64'h6_0112, 16'h0040, default_app_tag(64'h6_0112), 32'h0);
    ranges.delete();
    ranges.push_back(make_range(64'h6_0104, 6));
    ranges.push_back(make_range(64'h6_0110, 4));
    queue_command(64'h7_0405, ranges);
    wait_quiet("read error");
    check_registers("read error first");
    clear_errors();
    check_registers("after ERR_CLEAR");

    // read error on the old contents of a destination unit: the destination lba is recorded
    plant_read_error(64'h7_0500 >> 3);
    queue_copy(64'h7_0503, 64'h6_0200, 10);
    wait_quiet("old-destination read error");
    check_registers("old-destination read error");
    clear_errors();

    // malformed descriptors
    beat = header_beat(64'h7_0600, 1, 3'b111, next_cid);
    beat[55] = 1'b1;
    queue_raw(1, beat);
    queue_raw(0, range_data(64'h6_0300, 8));
    next_cid++;
    queue_raw(1, header_beat(64'h7_0700, 2, 3'b111, next_cid));
    beat = range_data(64'h6_0310, 8);
    beat[100] = 1'b1;
    queue_raw(0, range_data(64'h6_0320, 4));
    queue_raw(0, beat);
    next_cid++;
    beat = header_beat(64'h7_0800, 1, 3'b111, next_cid);
    beat[127] = 1'b1;
    queue_raw(1, beat);
    queue_raw(0, range_data(64'h6_0330, 3));
    next_cid++;
    beat = header_beat(64'h7_0900, 1, 3'b111, next_cid);
    beat[61] = 1'b1;
    queue_raw(1, beat);
    queue_raw(0, range_data(64'h6_0340, 3));
    next_cid++;
    queue_copy(64'h7_0A00, 64'h6_0350, 9);
    wait_quiet("reserved bits");
    check_registers("reserved bits");
    clear_errors();

    // a header before the last range beat rejects the interrupted command
    queue_raw(1, header_beat(64'h7_0B00, 3, 3'b111, next_cid));
    queue_raw(0, range_data(64'h6_0400, 8));
    next_cid++;
    queue_copy(64'h7_0C02, 64'h6_0410, 7);
    wait_quiet("header mid-command");
    check_registers("header mid-command");
    clear_errors();

    // a range beat with no header is discarded and sets REJECT
    queue_raw(0, range_data(64'h6_0500, 8));
    queue_copy(64'h7_0D00, 64'h6_0510, 8);
    wait_quiet("range without header");
    check_registers("range without header");
    clear_errors();
    check_registers("after ERR_CLEAR of REJECT");

    // addresses that are not listed
    unlisted_register(12'h02C);
    unlisted_register(12'h100);
    unlisted_register(12'hFFC);

    // a return that names no outstanding read is dropped and sets PROTOCOL
    inject_bogus_return();
    wait_quiet("return of no request");
    check_registers("return of no request");
    clear_errors();
    check_registers("after ERR_CLEAR of PROTOCOL");
  endtask

  function automatic void inject_bogus_return();
    read_return entry;
    entry = new;
    entry.tag = {generation, 4'(request_sequence % SLOT_COUNT)};
    entry.unit = 0;
    for (int index = 0; index < UNIT_BLOCKS; index++)
      entry.blocks[index] = fresh_block(index, 77);
    entry.error = 0;
    entry.error_beat = 0;
    entry.stale = 1;
    entry.bogus = 1;
    pending.push_back(entry);
  endfunction

  // every slot outstanding: the backend holds its returns until the engine has eight reads out
  task automatic fill_slots(input longint source, input longint dest);
    int waited;
    hold_returns = 1;
    queue_copy(dest, source, 96);
    waited = 0;
    while (pending.size() < SLOT_COUNT && waited < 4000) begin
      @(model_tick);
      waited++;
    end
    if (pending.size() < SLOT_COUNT)
      fail($sformatf("only %0d reads outstanding while the backend held every return", pending.size()));
  endtask

  task automatic run_reset();
    range_spec_t ranges[$];
    traffic(10, 10, 10, 10, 10, ORDER_RANDOM);
    short_traffic(3, 64'h1_0000, 64'h8_0000);

    // core reset with every slot outstanding, a return on the port and a header held through it
    fill_slots(64'h1_2000, 64'h8_2000);
    wait_quiet_descriptors();
    queue_held_copy(64'h8_3003, 64'h1_3001, 20);
    hold_returns = 0;
    core_reset_pulse(12, 1);
    wait_quiet("after core reset with every slot outstanding");
    $display("header held through the core reset taken %0d cycles after rst_n rose", first_command_after_reset);
    if (first_command_after_reset < 0 || first_command_after_reset > 8)
      fail("the header held through the core reset was not taken within 8 cycles after it");
    check_registers("after core reset with every slot outstanding");

    // a header that arrives in the first cycle after the reset
    short_traffic(2, 64'h1_4000, 64'h8_4000);
    queue_held_copy(64'h8_5005, 64'h1_5002, 9);
    core_reset_pulse(6, 2);
    wait_quiet("header in the first cycle after reset");
    $display("header sent in the first cycle after the core reset taken %0d cycles after rst_n rose",
             first_command_after_reset);
    check_registers("header in the first cycle after reset");

    // two core resets before the old returns arrive
    fill_slots(64'h1_6000, 64'h8_6000);
    core_reset_pulse(8);
    queue_copy(64'h8_7000, 64'h1_7000, 24);
    wait_cycles(60);
    core_reset_pulse(8);
    return_order = ORDER_RANDOM;
    queue_copy(64'h8_7803, 64'h1_7800, 40);
    wait_cycles(10);
    hold_returns = 0;
    wait_quiet("after two core resets");
    check_registers("after two core resets");

    // core reset in mid-descriptor: the rest of the descriptor must be discarded
    traffic(0, 10, 10, 10, 10, ORDER_RANDOM);
    ranges.delete();
    for (int index = 0; index < 6; index++)
      ranges.push_back(make_range(longint'(64'h1_8000) + 32 * index, 5));
    queue_command(64'h8_8000, ranges);
    send_queue[3].wait_release = 1;
    send_release = 0;
    queue_copy(64'h8_9001, 64'h1_9000, 11);
    while (send_queue.size() > 6)
      @(model_tick);
    wait_cycles(4);
    fork
      core_reset_pulse(8);
      begin
        @(model_tick);
        send_release = 1;
      end
    join
    wait_quiet("after core reset in mid-descriptor");
    check_registers("after core reset in mid-descriptor");
    clear_errors();

    // core reset in mid-program-unit: the backend must see prog_first next
    traffic(0, 0, 0, 70, 0, ORDER_IN);
    queue_copy(64'h8_A000, 64'h1_A000, 64);
    while (receiving == null || receiving.beats.size() < 100)
      @(model_tick);
    core_reset_pulse(8);
    traffic(5, 10, 10, 10, 10, ORDER_RANDOM);
    queue_copy(64'h8_B000, 64'h1_B000, 40);
    wait_quiet("after core reset in mid-program-unit");
    check_registers("after core reset in mid-program-unit");
  endtask

  // the counterexamples of the protocol models
  task automatic run_cases();
    int hold_cycles [3] = '{1, 2, 10};
    int return_delay [3] = '{0, 1, 100};
    longint base;

    // release of the head slot while the protection beats of the next return arrive
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    for (int gap = 0; gap <= 10; gap++) begin
      hold_returns = 1;
      queue_copy(longint'(64'h9_0000) + 64 * gap, longint'(64'h1_0000) + 64 * gap, 32);
      while (pending.size() < 3)
        @(model_tick);
      return_spacing = gap;
      expect_rret_ready = 1;
      hold_returns = 0;
      wait_quiet("release meets protection beats");
      expect_rret_ready = 0;
      return_spacing = 0;
    end
    check_registers("release meets protection beats");

    // core reset in one of the four cycles after a read request is taken
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    for (int step = 0; step < 24; step++) begin
      base = longint'(64'h1_0000) + 256 * step;
      hold_returns = 1;
      queue_copy(base + 64'h8_0000, base, 16);
      while (pending.size() == 0)
        @(model_tick);
      repeat (step % 4)
        @(model_tick);
      queue_held_copy(base + 64'h8_0043, base + 64'h40, 12);
      #0.3;
      rst_n = 1'b0;
      repeat (hold_cycles[(step / 4) % 3])
        @(model_tick);
      #0.3;
      rst_n = 1'b1;
      send_release = 1;
      wait_cycles(30);
      if (step >= 12) begin
        queue_held_copy(base + 64'h8_0083, base + 64'h80, 12);
        core_reset_pulse(hold_cycles[step % 3], 2);
        wait_cycles(10);
      end
      hold_returns = 0;
      wait_quiet("core reset after a read request");
      check_registers("core reset after a read request");
    end

    // two core resets before the held returns arrive, and a third across one of them
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    for (int variant = 0; variant < 4; variant++) begin
      base = longint'(64'h2_0000) + 4096 * variant;
      fill_slots(base, base + 64'h8_0000);
      wait_quiet_descriptors();
      core_reset_pulse(6);
      wait_cycles(20);
      queue_held_copy(base + 64'h8_0803, base + 64'h800, 30);
      core_reset_pulse(6, 2);
      wait_cycles(return_delay[variant % 3]);
      if (variant == 3)
        return_budget = 7;
      hold_returns = 0;
      if (variant == 3) begin
        while (return_budget != 0 || current_return != null)
          @(model_tick);
        queue_held_copy(base + 64'h8_0C01, base + 64'hC00, 20);
        core_reset_pulse(6, 2);
        return_budget = -1;
      end
      wait_quiet("two core resets before the old returns");
      check_registers("two core resets before the old returns");
    end
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    realtime start_time;
    realtime end_time;
    traffic(10, 10, 10, 10, 10, ORDER_RANDOM);
    short_traffic(2, 64'h1_0000, 64'h8_0000);

    // clean data, so the reset value of the mask register changes no outcome
    set_prchk_mask(3'b101);
    for (int index = 0; index < 6; index++)
      random_command(64'h1_1000, 3000, 64'h8_1000, 3000, 3, 30, 1);
    wait_cycles(300);

    // presetn while a core register read waits for the core
    fork
      begin
        apb_transfer(0, REG_COMMANDS, 32'h0, read_data, slave_error, start_time, end_time, aborted);
        if (!aborted)
          note("the core register read ended before presetn");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2.0;
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #2.0;
        presetn = 1'b1;
      end
    join
    model.prchk_mask = 3'b111;

    // accesses from the first pclk cycle after the reset
    expect_register(REG_RATE, 32'h0, 32'h1, "first access after presetn");
    expect_register(REG_ERR_CAUSE, 32'h0, 32'hF, "core register after presetn");
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after presetn");
    expect_register(REG_CONTROL, 32'h7, 32'h7, "after presetn");
    wait_quiet("traffic across presetn");
    check_registers("after presetn in mid-traffic");

    // presetn again with traffic running and no access
    for (int index = 0; index < 4; index++)
      random_command(64'h1_1000, 3000, 64'h8_1000, 3000, 3, 30, 1);
    wait_cycles(200);
    apb_reset_pulse(2);
    apb_read(REG_STATUS, value);
    wait_quiet("traffic across a second presetn");
    check_registers("after a second presetn");
  endtask

  task automatic run_rate();
    int taken;
    int refused;
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    realtime start_time;
    realtime end_time;
    traffic(10, 10, 10, 10, 10, ORDER_RANDOM);
    short_traffic(2, 64'h1_0000, 64'h8_0000);

    // full to low, traffic in low, low to full
    switch_rate(1, "paused");
    short_traffic(3, 64'h1_1000, 64'h8_1000);
    check_registers("traffic in LOW");
    switch_rate(0, "paused");
    short_traffic(2, 64'h1_2000, 64'h8_2000);

    // a write of the rate in force ends without error
    apb_transfer(1, REG_RATE, 32'h0, read_data, slave_error, start_time, end_time, aborted);
    if (slave_error)
      fail("write of the rate in force ended with pslverr");

    // a switch while a command is in progress is refused, and the command goes on
    queue_copy(64'h8_3000, 64'h1_3000, 64);
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h0, 32'h1, "IDLE while a command is in progress");
    apb_transfer(1, REG_RATE, 32'h1, read_data, slave_error, start_time, end_time, aborted);
    if (!slave_error)
      fail("rate switch accepted while a command was in progress");
    wait_quiet("after a refused switch");
    expect_register(REG_RATE, 32'h0, 32'h3, "LOW and DONE after a refused switch");
    check_registers("after a refused switch");

    // a switch racing the first beat of a descriptor
    taken = 0;
    refused = 0;
    for (int step = 0; step < 14; step++)
      race_switch(1.7 * step, taken, refused);
    $display("racing switches: %0d taken, %0d refused", taken, refused);
    if (model_low)
      switch_rate(0, "after the races");

    // a switch in the first pclk cycle after presetn
    apb_reset_pulse(2);
    switch_rate(1, "first pclk cycle after presetn");
    short_traffic(2, 64'h1_4000, 64'h8_4000);

    // low survives each reset alone
    core_reset_pulse(6);
    wait_cycles(4);
    expect_register(REG_RATE, 32'h1, 32'h1, "LOW after rst_n");
    short_traffic(2, 64'h1_5000, 64'h8_5000);
    check_registers("LOW after rst_n");
    apb_reset_pulse(2);
    expect_register(REG_RATE, 32'h1, 32'h1, "LOW after presetn");
    short_traffic(2, 64'h1_6000, 64'h8_6000);
    check_registers("LOW after presetn");
    switch_rate(0, "back to FULL");
    short_traffic(1, 64'h1_7000, 64'h8_7000);

    // scan_mode with scan_clk low in mid-traffic
    traffic(10, 10, 10, 10, 10, ORDER_RANDOM);
    scan_freeze(64'h1_8000, 64'h8_8000);

    // a power-on reset in LOW brings the engine back to clk_a
    switch_rate(1, "before a power-on reset");
    short_traffic(1, 64'h1_9000, 64'h8_9000);
    power_on_reset_in_run("power-on reset in LOW");
    short_traffic(2, 64'h1_A000, 64'h8_A000);
    $display("FIGURE rate_switch_apb_clkb_cycles %0.2f", max_switch_cycles);
  endtask

  // watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_test();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    backend_memory = new(seed);
    model_memory = new(seed);
    model = new(model_memory);
    if (!$value$plusargs("low=%d", start_low))
      start_low = 0;
    $display("test %s seed %0d low %0d", test_name, seed, start_low);
    power_on_reset();
    if (start_low)
      switch_rate(1, "before the run");
    case (test_name)
      "workload":
        run_workload();
      "order":
        run_order();
      "unaligned":
        run_unaligned();
      "largest":
        run_largest();
      "errors":
        run_errors();
      "reset":
        run_reset();
      "apb_reset":
        run_apb_reset();
      "cases":
        run_cases();
      "rate":
        run_rate();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet("end of test");
    check_registers("end of test");
    finish_test();
  end

endmodule
