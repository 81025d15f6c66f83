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
  bit head_cases = 0;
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
  int return_delay_max = 0;
  bit expect_rret_ready = 0;
  bit hold_program = 0;

  // the one edge at which rreq_ready is high while this is set
  longint rreq_open_cycle = -1;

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
    int index;
  } expected_read_t;

  send_beat_t send_queue[$];
  bit send_release = 0;
  logic [15:0] next_cid = 16'h0100;

  // descriptor intake: the open descriptor from its header's acceptance to its last range beat's, and the spans
  // that a directed case records
  typedef struct {
    logic [15:0] cid;
    longint header_cycle;
    int ranges;
    int span;
    int gaps;
    bit interrupting;
  } intake_span_t;

  longint intake_header_cycle = -1;
  logic [15:0] intake_cid;
  int intake_ranges = 0;
  int intake_ranges_left = 0;
  int intake_gaps = 0;
  bit intake_judged = 0;
  int intake_checked = 0;
  int intake_excused = 0;
  bit intake_record = 0;
  intake_span_t intake_spans[$];

  // The engine keeps up to four interrupted commands apart and holds a header that interrupts a command while four
  // wait. The bench cannot see when one leaves, so it counts a command as waiting until three edges after the last
  // read ahead of it is taken at rreq_. The engine can let it leave earlier, with up to two reads ahead still
  // unissued, and later when reject tokens ahead wait for the realigner (the verification description, Not checked).
  localparam int INTERRUPTED_DEPTH = 4;
  localparam int INTERRUPTED_LEAVE_EDGES = 3;
  int waiting_commands[$];
  longint waiting_since[$];
  int intake_interrupted_command = -1;
  int intake_interrupts_checked = 0;
  int intake_queue_excused = 0;
  int waiting_most = 0;
  bit rate_write_pending = 0;
  longint rate_access_cycle = -1000;

  // the ftl holds mupd_ready low while a descriptor is open
  bit hold_updates_in_descriptor = 0;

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

  // error record and counters as the registers should hold them; the record is the first failure of the commands
  // since the last ERR_CLEAR or core reset, because a malformed map unit adds failures after its command was
  // predicted
  command_result record_commands[$];
  command_result command_results[int];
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
    bit foreign_after;
    return_row_t row;
    bit stale_at_first;
    int first_resets;
    longint request_cycle;
    longint first_cycle;
    longint return_cycle = 0;
    read_return follow;

    // framing as the backend sends it: beats sent, the beat with rret_last (-1 for none), one beat with another
    // tag, and a gap in rret_valid before one beat
    int length = RETURN_BEATS;
    int last_at = RETURN_BEATS - 1;
    int other_beat = -1;
    logic [4:0] other_tag = '0;
    int gap_beat = -1;
    int gap_cycles = 0;
    int gap_taken = 0;

    // the command and read that the request belongs to, and whether the first beat fell inside an open map unit
    int command = -1;
    int read_index = -1;
    bit started_inside = 0;

    // another map unit completed the read's slot, so the read's own return is foreign when it comes
    bit slot_taken = 0;
  endclass

  // a map unit as the port frames it: it ends at rret_last or at its beat 129
  class framing_unit;
    logic [4:0] tag;
    return_row_t row;
    longint first_cycle;
    int first_resets;
    int count;
    int fault_beat = -1;
    longint fault_cycle = -1;
    string fault_kind = "";
    logic [255:0] data [RETURN_BEATS];
    bit written [RETURN_BEATS];
    read_return opened_by;
  endclass

  class received_unit;
    logic [255:0] beats[$];
    int frames;
  endclass

  read_return pending[$];
  read_return current_return;

  // the map unit open at the port, the contents of each slot's lines as the port wrote them, and each slot's read
  framing_unit port_unit;
  framing_unit last_port_unit;
  logic [255:0] slot_beats [SLOT_COUNT][RETURN_BEATS];
  bit slot_known [SLOT_COUNT][RETURN_BEATS];
  read_return slot_read [SLOT_COUNT];
  read_return script_queue[$];
  int malformed_units = 0;
  bit framing_trace = 0;
  int malformed_kinds [4] = '{0, 0, 0, 0};
  read_return last_finished;
  read_return last_request;

  // a map unit whose first beat goes on the port for a chosen edge
  read_return placed_unit;
  longint placed_cycle = 0;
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

  // reorder slots as the interface defines them; the row of every map unit is decided from these
  reorder_slots slots;

  // units of the other generation: a rate of the backend, the slots whose next read gets one, and the units
  // that go before any other return
  int foreign_percent = 0;
  tb_random foreign_rng;
  bit foreign_armed [SLOT_COUNT];
  read_return foreign_queue[$];
  int foreign_before = 0;
  int foreign_after = 0;
  int foreign_free = 0;
  int foreign_stale = 0;

  // with +malformed that share of the returns is sent with broken framing, from a random stream of its own
  int malformed_percent = 0;
  tb_random malformed_rng;

  // with +resets a core reset falls at a random beat of that share of the map units
  int reset_percent = 0;
  read_return reset_plan;
  int reset_plan_beat = 0;
  int random_resets = 0;

  // where the last beat of a return fell against the core resets placed in it
  read_return reset_target;
  int target_edge = -1;
  int target_resets = -1;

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
    if (rret_transfer) begin
      port_first_beat();
      if (current_beat == 0)
        take_first_beat();
    end
    if (rreq_transfer)
      take_request();
    if (rret_transfer)
      take_return_beat();
    check_intake(rst_now, cmd_transfer);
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

  // interrupted commands still waiting, in command order, with the edge at which the last read ahead was taken
  function automatic void update_waiting();
    foreach (waiting_commands[index])
      if (waiting_since[index] < 0 && (expected_reads.size() == 0 ||
                                       expected_reads[0].command > waiting_commands[index]))
        waiting_since[index] = cycle;
    while (waiting_commands.size() > 0 && waiting_since[0] >= 0 &&
           cycle - waiting_since[0] >= INTERRUPTED_LEAVE_EDGES) begin
      void'(waiting_commands.pop_front());
      void'(waiting_since.pop_front());
    end
  endfunction

  function automatic int waiting_ahead(int command);
    int count;
    count = 0;
    foreach (waiting_commands[index])
      if (waiting_commands[index] < command)
        count++;
    return count;
  endfunction

  // Once a header is taken, every range beat that the ftl offers is taken at that edge, also after a header that
  // interrupts a command. A descriptor cut by a core reset is not judged. The core holds cmd_ready low for two
  // cycles while it decides a rate switch, so a beat held back within 16 cycles of a RATE write is only counted.
  // A header that interrupts a command while four interrupted commands wait is held with its range beats, so a
  // beat held back then is counted too.
  function automatic void check_intake(bit rst_now, bit cmd_transfer);
    intake_span_t entry;
    string reason;
    if (rate_write_pending)
      rate_access_cycle = cycle;
    update_waiting();
    if (intake_header_cycle >= 0 && (!rst_now || core_in_reset))
      intake_header_cycle = -1;
    if (intake_header_cycle >= 0 && !cmd_transfer) begin
      if (!cmd_valid) begin
        intake_gaps++;
      end else if (!cmd_first && cycle - rate_access_cycle <= 16) begin
        intake_excused++;
        intake_judged = 0;
      end else if (!cmd_first && intake_interrupted_command >= 0 &&
                   waiting_ahead(intake_interrupted_command) >= INTERRUPTED_DEPTH) begin
        intake_queue_excused++;
      end else if (!cmd_first && intake_judged) begin
        reason = "";
        if (intake_interrupted_command >= 0)
          reason = $sformatf(", which interrupts a command while %0d interrupted commands wait",
                             waiting_ahead(intake_interrupted_command));
        fail($sformatf("range beat %0d of %0d of command 0x%04h offered and not taken %0d cycles after its header%s",
                       intake_ranges - intake_ranges_left + 1, intake_ranges, intake_cid,
                       cycle - intake_header_cycle, reason));
        intake_judged = 0;
      end
    end
    if (!cmd_transfer)
      return;
    if (cmd_first) begin
      intake_judged = rst_now && !core_in_reset;

      // the reference model gives the interrupted command the next number
      intake_interrupted_command = (intake_header_cycle >= 0) ? commands_predicted : -1;
      intake_header_cycle = cycle;
      intake_cid = cmd_data[79:64];
      intake_ranges = int'(cmd_data[54:48]) + 1;
      intake_ranges_left = intake_ranges;
      intake_gaps = 0;
    end else if (intake_header_cycle >= 0) begin
      intake_ranges_left--;
      if (intake_ranges_left == 0) begin
        if (intake_judged)
          intake_checked++;
        if (intake_judged && intake_interrupted_command >= 0)
          intake_interrupts_checked++;
        if (intake_record) begin
          entry.cid = intake_cid;
          entry.header_cycle = intake_header_cycle;
          entry.ranges = intake_ranges;
          entry.span = int'(cycle - intake_header_cycle);
          entry.gaps = intake_gaps;
          entry.interrupting = intake_interrupted_command >= 0;
          intake_spans.push_back(entry);
        end
        intake_header_cycle = -1;
        intake_interrupted_command = -1;
      end
    end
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
        if (((prog_data ^ expected) & receiving_expected.care(index)) != 0) begin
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
    if (slots.outstanding[request[3:0]])
      fail($sformatf("read request on slot %0d gen %0d while the slot has a read outstanding%s", request[3:0],
                     request[4], slots.stale[request[3:0]] ? " from before a core reset" : ""));
    expected.command = -1;
    expected.index = -1;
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
    slots.request(request[4:0]);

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
    entry.foreign_after = 0;
    entry.request_cycle = cycle;
    if (return_delay_max > 0)
      entry.return_cycle = cycle + rng.range(0, return_delay_max);
    entry.command = expected.command;
    entry.read_index = expected.index;
    pending.push_back(entry);
    last_request = entry;
    slot_read[request[2:0]] = entry;

    // a slot whose own return came first gets a unit of the other generation for this read
    if (foreign_armed[request[2:0]]) begin
      foreign_armed[request[2:0]] = 0;
      foreign_queue.push_back(foreign_unit(entry, other_generation(entry)));
      foreign_after++;
    end
  endfunction

  // a unit that the backend sends with another tag than the live read's: the same blocks of a later epoch,
  // with correct protection, so only the program data show it if it is written
  function automatic read_return foreign_unit(read_return live, logic [4:0] tag);
    return foreign_unit_at(live.unit, tag);
  endfunction

  function automatic read_return foreign_unit_at(longint unit, logic [4:0] tag);
    read_return entry;
    entry = new;
    entry.tag = tag;
    entry.unit = unit;
    for (int index = 0; index < UNIT_BLOCKS; index++)
      entry.blocks[index] = fresh_block(unit * 8 + index, backend_memory.epoch + 1);
    entry.error = 0;
    entry.error_beat = 0;
    entry.stale = 0;
    entry.bogus = 1;
    entry.foreign_after = 0;
    return entry;
  endfunction

  function automatic logic [4:0] other_generation(read_return live);
    return {~live.tag[4], live.tag[3:0]};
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

  // a map unit is classed at its first beat by the slots before this edge: a read taken at this edge does not count
  function automatic void port_first_beat();
    if (port_unit != null)
      return;
    port_unit = new;
    port_unit.tag = rret_tag;
    port_unit.row = slots.classify(rret_tag);
    port_unit.first_cycle = cycle;
    port_unit.first_resets = reset_count;
    port_unit.count = 0;
    port_unit.opened_by = (current_beat == 0) ? current_return : null;
  endfunction

  // the first beat that the backend sends of a unit, which may fall inside a map unit that the port holds open
  function automatic void take_first_beat();
    current_return.row = port_unit.row;
    current_return.started_inside = port_unit.count > 0;
    current_return.stale_at_first = current_return.stale;
    current_return.first_resets = reset_count;
    current_return.first_cycle = cycle;
  endfunction

  // the first fault of a map unit sets PROTOCOL three edges on; a core reset that starts later clears it
  function automatic void port_fault(framing_unit unit, int beat, string kind);
    if (unit.fault_beat >= 0)
      return;
    unit.fault_beat = beat;
    unit.fault_cycle = cycle;
    unit.fault_kind = kind;
    protocol_expected = 1;
  endfunction

  // one beat taken at the port, framed by the interface's rule
  function automatic void port_beat(logic [4:0] tag, bit last, logic [255:0] data);
    framing_unit unit;
    int beat;
    bit unit_end;
    unit = port_unit;
    beat = unit.count;
    if (beat > 0 && tag != unit.tag) begin
      port_fault(unit, beat, "another tag");
    end else begin
      unit.data[beat] = data;
      unit.written[beat] = 1;
    end
    if (last && beat < RETURN_BEATS - 1)
      port_fault(unit, beat, "rret_last before beat 129");
    if (!last && beat == RETURN_BEATS - 1)
      port_fault(unit, beat, "beat 129 without rret_last");
    unit.count++;
    unit_end = last || beat == RETURN_BEATS - 1;
    if (unit_end) begin
      port_unit = null;
      finish_port_unit(unit);
    end
  endfunction

  // the outcome of a map unit at its end, by the row taken at its first beat
  function automatic void finish_port_unit(framing_unit unit);
    read_return finished;
    logic [2:0] slot;
    bit interrupted;
    bit written;
    bit protocol;
    bit consistent;
    string sent;
    finished = unit.opened_by;
    slot = unit.tag[2:0];

    // the row taken at the first beat holds; a core reset since then drops a slot's own return
    interrupted = unit.first_resets != reset_count;
    written = row_written(unit.row, interrupted);
    protocol = row_protocol(unit.row);
    slots.finish(unit.tag, unit.row);
    if (!written)
      expected_dropped++;
    if (protocol)
      protocol_expected = 1;
    if (unit.fault_beat >= 0)
      malformed_units++;

    // lines that the slot holds: a return cut by a core reset may have written some of them
    if (unit.row == RETURN_OWN && interrupted)
      for (int beat = 0; beat < RETURN_BEATS; beat++)
        slot_known[slot][beat] = 0;
    if (written) begin
      for (int beat = 0; beat < RETURN_BEATS; beat++) begin
        if (unit.written[beat]) begin
          slot_beats[slot][beat] = unit.data[beat];
          slot_known[slot][beat] = 1;
        end
      end

      // two data beats form one line, which is not predicted when only one of them was written
      for (int beat = 2; beat < RETURN_BEATS; beat += 2) begin
        if (unit.written[beat] != unit.written[beat + 1]) begin
          slot_known[slot][beat] = 0;
          slot_known[slot][beat + 1] = 0;
        end
      end
      if (unit.fault_beat >= 0)
        read_completed_in_error(slot);

      // the tail of a split unit can complete a slot whose read did not send it
      if (slot_read[slot] != null && slot_read[slot] != finished)
        slot_read[slot].slot_taken = 1;
    end
    last_port_unit = unit;
    if (framing_trace)
      $display("map unit of tag %0d, %0d beats: %s%s", unit.tag, unit.count, row_text(unit.row, interrupted),
               unit.fault_beat < 0 ? "" : $sformatf(", %s at beat %0d", unit.fault_kind, unit.fault_beat));
    if (finished == null)
      return;

    // the backend sends a read's own return, stale or live, and other units only where they are foreign
    if (finished.bogus || finished.slot_taken)
      consistent = protocol;
    else if (finished.stale_at_first)
      consistent = unit.row == RETURN_STALE;
    else
      consistent = unit.row == RETURN_OWN;
    if (!consistent) begin
      sent = finished.bogus ? "a unit of no read" :
             finished.slot_taken ? "the return of a read whose slot another unit completed" :
             finished.stale_at_first ? "the return of a stale read" : "the return of a live read";
      fail($sformatf("return of tag %0d sent as %s, which the read return table gives as %s", finished.tag, sent,
                     row_text(unit.row, interrupted)));
    end

    // a unit of the other generation right after the slot's own return, or once the next read holds the slot
    if (unit.fault_beat < 0) begin
      if (written && finished.foreign_after)
        foreign_queue.push_front(foreign_unit(finished, other_generation(finished)));
      if (written && foreign_percent > 0 && foreign_rng.chance(foreign_percent))
        foreign_armed[slot] = 1;
    end
  endfunction

  // A slot's own read that ends as a malformed map unit completes with every block read in error. Its command's
  // program data, failures and map updates are predicted again from the lines that the slot now holds.
  function automatic void read_completed_in_error(logic [2:0] slot);
    read_return read;
    command_result result;
    block_t contents [8];
    bit known [8];
    longint first_unit;
    int unit_index;
    read = slot_read[slot];
    if (read == null || read.command < 0 || !command_results.exists(read.command)) begin
      fail($sformatf("slot %0d completed in error, but the bench holds no command for its read", slot));
      return;
    end
    result = command_results[read.command];
    for (int block = 0; block < UNIT_BLOCKS; block++) begin
      contents[block].pi = slot_beats[slot][block / 4][64 * (block % 4) +: 64];
      known[block] = slot_known[slot][block / 4];
      for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
        for (int word = 0; word < 4; word++)
          contents[block].word[4 * beat + word] = slot_beats[slot][2 + 16 * block + beat][64 * word +: 64];
        known[block] = known[block] && slot_known[slot][2 + 16 * block + beat];
      end
    end
    model.read_in_error(result, read.read_index, contents, known);

    // every map update that the read reaches carries ERROR, and the command's last one STATUS 1
    first_unit = result.dest_lba >> 3;
    foreach (expected_updates[index]) begin
      if (expected_updates[index].command != read.command)
        continue;
      unit_index = int'(longint'(expected_updates[index].value[44:0]) - first_unit);
      if (unit_index >= 0 && unit_index < result.unit_error.size() && result.unit_error[unit_index])
        expected_updates[index].value[71] = 1'b1;
      if (expected_updates[index].value[72])
        expected_updates[index].value[74:73] = 2'd1;
    end
    foreach (result.blocks[index])
      if (result.blocks[index].read == read.read_index)
        follow_destination(read.command, result.blocks[index].dest,
                           result.programs[result.blocks[index].position / 32],
                           result.blocks[index].position % 32);
  endfunction

  // a destination block predicted again: old-contents reads of later commands pass it on, and the model's memory
  // holds it unless a later command copies another block there
  function automatic void follow_destination(int command, longint dest, program_unit source, int index);
    command_result later;
    int position;
    for (int number = command + 1; number < commands_predicted; number++) begin
      if (!command_results.exists(number))
        continue;
      later = command_results[number];
      foreach (later.blocks[block]) begin
        if (!later.blocks[block].old && later.blocks[block].lba == dest) begin
          fail($sformatf("command %0d copies block %0h, whose contents a malformed map unit changed", number, dest));
          return;
        end
        if (later.blocks[block].dest != dest)
          continue;
        if (!later.blocks[block].old)
          return;
        position = later.blocks[block].position;
        later.programs[position / 32].blocks[position % 32] = source.blocks[index];
        later.programs[position / 32].data_unknown[position % 32] = source.data_unknown[index];
        later.programs[position / 32].pi_unknown[position % 32] = source.data_unknown[index] ? '1 : '0;
      end
    end
    model.memory.write_block(dest, source.blocks[index]);
    if (source.data_unknown[index])
      model.memory.unknown[dest] = 1;
    else
      model.memory.unknown.delete(dest);
  endfunction

  function automatic void take_return_beat();
    read_return finished;
    port_beat(rret_tag, rret_last, rret_data);
    current_beat++;
    if (current_beat < current_return.length)
      return;
    finished = current_return;
    if (finished == reset_target) begin
      target_edge = edges_since_fall;
      target_resets = reset_count;
    end

    // a unit that starts at the next edge
    if (finished.follow != null) begin
      placed_unit = finished.follow;
      placed_cycle = cycle + 1;
    end
    last_finished = finished;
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
    command_results[command] = result;
    record_commands.push_back(result);
    if (model.unpredictable != 0) begin
      fail($sformatf("command %0d reads a source block whose contents a malformed map unit left unknown", command));
      model.unpredictable = 0;
    end
    foreach (result.reads[index]) begin
      read.read = result.reads[index];
      read.command = command;
      read.index = index;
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
      update.command = command;
      expected_updates.push_back(update);
    end
    if (result.rejected && reject_state == 0)
      reject_state = 2;
    if (result.interrupted) begin
      waiting_commands.push_back(command);
      waiting_since.push_back(-1);
      if (waiting_commands.size() > waiting_most)
        waiting_most = waiting_commands.size();
    end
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
    command_results.delete();
    record_commands.delete();
    waiting_commands.delete();
    waiting_since.delete();
    intake_interrupted_command = -1;

    // a power-on reset clears the slots and the beat count; a core reset leaves every outstanding slot stale
    slots.core_reset(!presetn);
    if (!presetn) begin
      port_unit = null;
      slot_known = '{default: '{default: 0}};
    end

    // units of the other generation not yet begun would now carry the current one, so the backend drops them
    foreign_queue.delete();
    foreign_armed = '{default: 0};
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
    int slot;
    int stale_slots[$];
    int free_slots[$];
    read_return foreign;

    // a unit placed on a chosen edge keeps the port free until then
    if (placed_unit != null) begin
      if (cycle + 1 >= placed_cycle) begin
        current_return = placed_unit;
        current_beat = 0;
        placed_unit = null;
      end
      return;
    end

    // units of a directed case go in their order, whatever holds the other returns
    if (script_queue.size() > 0) begin
      current_return = script_queue.pop_front();
      current_beat = 0;
      return;
    end
    if (hold_returns || return_budget == 0)
      return;
    if (foreign_queue.size() > 0) begin
      current_return = foreign_queue.pop_front();
      current_beat = 0;
      return;
    end
    if (pending.size() == 0)
      return;
    if (return_order != ORDER_RANDOM && return_wait > 0) begin
      return_wait--;
      return;
    end
    case (return_order)
      ORDER_IN: begin
        if (pending[0].return_cycle > cycle)
          return;
        index = 0;
      end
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

    // ahead of a read's own return: a unit of the other generation for the live slot, a unit for the free slot
    // that the next read takes, or one for a stale slot; a free slot's unit carries the other generation, so a
    // read taken before its first beat leaves it foreign, and it starts only outside a core reset
    if (foreign_percent > 0 && foreign_rng.chance(foreign_percent)) begin
      foreign = null;
      for (int candidate = 0; candidate < SLOT_COUNT; candidate++)
        if (slots.stale[candidate])
          stale_slots.push_back(candidate);
      // the first stale slot of a run always gets one, so that every run with core resets tries that kind
      case (stale_slots.size() > 0 && (foreign_rng.chance(50) || foreign_stale == 0) ? 2 : foreign_rng.range(0, 1))
        0: begin
          if (!current_return.stale) begin
            foreign = foreign_unit(current_return, other_generation(current_return));
            foreign_before++;
          end
        end
        1: begin
          for (int candidate = 0; candidate < SLOT_COUNT; candidate++)
            if (!slots.outstanding[candidate])
              free_slots.push_back(candidate);
          slot = request_sequence % SLOT_COUNT;
          if (slots.outstanding[slot] && free_slots.size() > 0)
            slot = free_slots[foreign_rng.range(0, free_slots.size() - 1)];
          if (!slots.outstanding[slot] && rst_n && !core_in_reset) begin
            foreign = foreign_unit(current_return, {~generation, 4'(slot)});
            foreign_free++;
          end
        end
        default: begin
          if (stale_slots.size() > 0) begin
            slot = stale_slots[foreign_rng.range(0, stale_slots.size() - 1)];
            foreign = foreign_unit(current_return, {~slots.read_generation[slot], 4'(slot)});
            foreign_stale++;
          end
        end
      endcase
      if (foreign != null)
        current_return = foreign;
    end
    if (malformed_whole)
      malformed_whole = 0;
    else if (malformed_percent > 0 && malformed_rng.chance(malformed_percent))
      plan_malformed(current_return);
    if (reset_percent > 0 && reset_plan == null && rst_n && !core_in_reset && foreign_rng.chance(reset_percent)) begin
      reset_plan = current_return;
      reset_plan_beat = foreign_rng.range(1, RETURN_BEATS);
    end
    if (foreign == null && return_budget > 0)
      return_budget--;
  endfunction

  // A unit sent with broken framing: rret_last early, beat 129 without it, one beat with another tag, or a read
  // abandoned part-way. An abandoned read goes only where another return will follow it, and that return is sent
  // whole, because one that ended inside the open map unit would leave its own slot waiting for good.
  bit malformed_whole = 0;

  function automatic void plan_malformed(read_return entry);
    int kind;
    int others;
    others = entry.bogus ? pending.size() : pending.size() - 1;
    kind = malformed_rng.range(0, others > 0 ? 3 : 2);
    case (kind)
      0: begin
        entry.last_at = malformed_rng.range(0, RETURN_BEATS - 2);
        entry.length = entry.last_at + 1;
      end
      1:
        entry.last_at = -1;
      2: begin
        entry.other_beat = malformed_rng.range(1, RETURN_BEATS - 1);
        entry.other_tag = malformed_rng.chance(50) ? {~entry.tag[4], entry.tag[3:0]} :
                          {entry.tag[4], entry.tag[3:0] ^ 4'(malformed_rng.range(1, 15))};
      end
      default: begin
        entry.last_at = -1;
        entry.length = malformed_rng.range(1, RETURN_BEATS - 1);
        malformed_whole = 1;
      end
    endcase
    malformed_kinds[kind]++;
  endfunction

  // a core reset at the planned beat of a map unit, or right after its last beat
  task automatic random_core_resets();
    forever begin
      @(model_tick);
      if (reset_plan != null && ((current_return == reset_plan && current_beat == reset_plan_beat) ||
                                 (reset_plan_beat == RETURN_BEATS && last_finished == reset_plan))) begin
        reset_plan = null;
        #0.3;
        rst_n = 1'b0;
        repeat (foreign_rng.range(1, 4))
          @(model_tick);
        #0.3;
        rst_n = 1'b1;
        random_resets++;
        while (edges_since_fall != 0)
          @(model_tick);
      end else if (reset_plan != null && current_return != reset_plan && last_finished != reset_plan) begin
        reset_plan = null;
      end
    end
  endtask

  task automatic drive_return(bit taken);
    if (rret_valid && !taken)
      return;
    if (current_return == null)
      choose_return();
    if (current_return != null && current_beat == current_return.gap_beat &&
        current_return.gap_taken < current_return.gap_cycles) begin
      current_return.gap_taken++;
      rret_valid <= #DRIVE 1'b0;
      return;
    end
    if (current_return == null || rng.chance(rret_gap_percent)) begin
      rret_valid <= #DRIVE 1'b0;
      return;
    end
    rret_valid <= #DRIVE 1'b1;
    rret_data <= #DRIVE return_beat(current_return, current_beat);
    rret_tag <= #DRIVE (current_beat == current_return.other_beat) ? current_return.other_tag : current_return.tag;
    rret_last <= #DRIVE (current_beat == current_return.last_at);
    rret_error <= #DRIVE (current_return.error && current_beat == current_return.error_beat);
  endtask

  task automatic drive_readies();
    bit stall;
    stall = rng.chance(rreq_stall_percent);
    if (rreq_open_cycle >= 0)
      rreq_ready <= #DRIVE (cycle + 1 == rreq_open_cycle);
    else
      rreq_ready <= #DRIVE !stall;
    stall = rng.chance(mupd_stall_percent);
    mupd_ready <= #DRIVE !stall && !(hold_updates_in_descriptor && intake_header_cycle >= 0);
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
  longint apb_start_cycle = 0;

  initial begin
    int waits;
    forever begin
      wait (apb_pending);
      @(posedge pclk);
      apb_result_start = $realtime;
      apb_start_cycle = cycle;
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
    rate_write_pending = write && address == REG_RATE;
    apb_pending = 1;
    wait (!apb_pending);
    rate_write_pending = 0;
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

  // the first failure in the order in which blocks leave the realigner
  function automatic bit first_failure(output failure_t first);
    foreach (record_commands[command]) begin
      if (record_commands[command].failures.size() > 0) begin
        first = record_commands[command].failures[0];
        return 1;
      end
    end
    return 0;
  endfunction

  // registers once the engine is idle
  task automatic check_registers_now(input string label);
    logic [31:0] status;
    logic [31:0] status_care;
    bit record_valid;
    failure_t record;
    record_valid = first_failure(record);
    status = {28'h0, protocol_expected, reject_state == 1, record_valid, 1'b1};
    status_care = (reject_state == 2) ? 32'h0000_000B : 32'h0000_000F;
    expect_register(REG_STATUS, status, status_care, {label, " STATUS"});
    if (record_valid) begin
      expect_register(REG_ERR_LBA_LO, 32'(record.lba), 32'hFFFF_FFFF, {label, " ERR_LBA_LO"});
      expect_register(REG_ERR_LBA_HI, {1'b1, 15'h0, 16'(record.lba >> 32)}, 32'h8000_FFFF, {label, " ERR_LBA_HI"});
      expect_register(REG_ERR_CAUSE, {28'h0, record.cause}, {28'h0, record.care}, {label, " ERR_CAUSE"});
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
    record_commands.delete();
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
           pending.size() == 0 && foreign_queue.size() == 0 && current_return == null && placed_unit == null &&
           receiving == null && port_unit == null && script_queue.size() == 0 &&
           !rreq_valid && !prog_valid && !mupd_valid && !rret_valid;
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

  // a descriptor cut after some of its range beats, so the next header interrupts it
  function automatic void queue_cut(longint dest, range_spec_t ranges[$], int sent);
    queue_raw(1, header_beat(dest, ranges.size(), 3'b111, next_cid));
    for (int index = 0; index < sent; index++)
      queue_raw(0, range_beat(ranges[index].source, ranges[index].count, ranges[index].app_tag,
                              ranges[index].app_mask));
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
    power_on_reset_now(label);
  endtask

  task automatic power_on_reset_now(input string label);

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

    // map updates held while a descriptor is open, then with every second descriptor cut
    intake_update_hold_case();
    interrupt_update_hold_case();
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

    // a return of the other generation for a slot whose read is outstanding is dropped, counted and sets
    // PROTOCOL, and the read's own return still fills the slot
    inject_other_generation(64'h6_0600, 64'h7_0E00);
    wait_quiet("return of the other generation");
    check_registers("return of the other generation");
    clear_errors();
    check_registers("after ERR_CLEAR of PROTOCOL of the other generation");

    // the same behind the head slot, before and after the slot's own return, on a slot that a later read has
    // taken again, and with a slot number above 7
    for (int variant = 0; variant < 4; variant++) begin
      foreign_case(variant, longint'(64'h6_0700) + 128 * variant, longint'(64'h7_1000) + 128 * variant);
      wait_quiet($sformatf("unit of another tag, case %0d", variant));
      check_registers($sformatf("unit of another tag, case %0d", variant));
      clear_errors();
    end

    // map units whose framing breaks the interface
    run_framing_cases();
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
    entry.stale = 0;
    entry.bogus = 1;
    entry.foreign_after = 0;
    pending.push_back(entry);
  endfunction

  // a return of the other generation, sent ahead of the read that holds its slot
  task automatic inject_other_generation(input longint source, input longint dest);
    read_return entry;
    hold_returns = 1;
    queue_copy(dest, source, 16);
    while (pending.size() == 0)
      @(model_tick);
    entry = new;
    entry.tag = {~pending[0].tag[4], pending[0].tag[3:0]};
    entry.unit = 0;
    for (int index = 0; index < UNIT_BLOCKS; index++)
      entry.blocks[index] = fresh_block(index, 78);
    entry.error = 0;
    entry.error_beat = 0;
    entry.stale = 0;
    entry.bogus = 1;
    entry.foreign_after = 0;
    pending.push_front(entry);
    return_order = ORDER_IN;
    hold_returns = 0;
  endtask

  // units for a slot whose read is outstanding: 0 of the other generation ahead of the own return of a slot
  // behind the head, 1 the same right after that return, while the slot waits for the head, 2 of the other
  // generation for the slot of the first read once a ninth read has taken it again, 3 of a slot number above 7
  task automatic foreign_case(input int variant, input longint source, input longint dest);
    read_return live;
    int first;
    return_order = ORDER_IN;
    hold_returns = 1;
    first = request_sequence;
    queue_copy(dest, source, variant == 2 ? 72 : 16);
    while (pending.size() < (variant == 2 ? SLOT_COUNT : 2))
      @(model_tick);
    live = pending[1];
    case (variant)
      0: begin
        foreign_queue.push_back(foreign_unit(live, other_generation(live)));
        pending.delete(1);
        pending.push_front(live);
      end
      1: begin
        live.foreign_after = 1;
        pending.delete(1);
        pending.push_front(live);
      end
      2: begin
        return_budget = 1;
        hold_returns = 0;
        while (request_sequence < first + SLOT_COUNT + 1)
          @(model_tick);
        live = pending[pending.size() - 1];
        foreign_queue.push_back(foreign_unit(live, other_generation(live)));
        return_budget = -1;
      end
      default:
        foreign_queue.push_back(foreign_unit(live, {live.tag[4], live.tag[3:0] + 4'd8}));
    endcase
    hold_returns = 0;
  endtask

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
    int single_falls [10] = '{0, 1, 2, 3, 64, RETURN_BEATS - 4, RETURN_BEATS - 3, RETURN_BEATS - 2, RETURN_BEATS - 1,
                              RETURN_BEATS};
    int falls[$];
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

    // core resets in chosen beats of a return, one or more across the same return
    foreach (single_falls[index]) begin
      falls = '{single_falls[index]};
      resets_in_return(longint'(64'h1_C000) + 256 * index, longint'(64'h8_C000) + 256 * index, falls, 1 + index % 3);
    end
    falls = '{40, RETURN_BEATS - 2};
    resets_in_return(64'h1_E000, 64'h8_E000, falls, 1);
    falls = '{1, 64, RETURN_BEATS - 3};
    resets_in_return(64'h1_E100, 64'h8_E100, falls, 2);
    falls = '{20, 90, RETURN_BEATS - 1};
    resets_in_return(64'h1_E200, 64'h8_E200, falls, 6);
    falls = '{3, 70, RETURN_BEATS};
    resets_in_return(64'h1_E300, 64'h8_E300, falls, 1);
  endtask

  // core resets placed by the beats of one return that the port has taken when rst_n falls, the count
  // RETURN_BEATS dropping rst_n right after the edge that takes the last beat; the return and the command's
  // other read are then stale, and a new command must complete with neither PROTOCOL nor a lost slot
  task automatic resets_in_return(input longint source, input longint dest, input int falls[$], input int hold);
    read_return target;
    int last;
    int waited;
    int expected_edge;
    bit expected_after;
    string label;
    string landing;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    hold_returns = 1;
    queue_copy(dest, source, 16);
    while (pending.size() < 2)
      @(model_tick);
    target = pending[0];
    reset_target = target;
    target_edge = -1;
    target_resets = -1;
    hold_returns = 0;
    foreach (falls[index]) begin
      waited = 0;
      while (!(current_return == target && current_beat == falls[index]) &&
             !(falls[index] == RETURN_BEATS && last_finished == target) && waited < 2000) begin
        @(model_tick);
        waited++;
      end
      if (waited >= 2000)
        fail($sformatf("core reset at beat %0d of a return: the beat never came", falls[index]));
      #0.3;
      rst_n = 1'b0;
      repeat (hold)
        @(model_tick);
      #0.3;
      rst_n = 1'b1;
      while (edges_since_fall != 0)
        @(model_tick);
    end

    // the case counts only if the last beat fell where the reset was placed
    last = falls[falls.size() - 1];
    expected_edge = (last == RETURN_BEATS - 2) ? RESET_OPEN_EDGES : (last == RETURN_BEATS - 1) ? 1 : 0;
    expected_after = last < RETURN_BEATS - 2;
    waited = 0;
    while (last_finished != target && waited < 2000) begin
      @(model_tick);
      waited++;
    end
    label = "core resets at beats";
    foreach (falls[index])
      label = $sformatf("%s %0d", label, falls[index]);
    label = $sformatf("%s of a return, %0d-cycle rst_n pulses", label, hold);
    if (target_resets == reset_count)
      landing = "after the last reset";
    else if (target_edge == 0)
      landing = "before rst_n fell";
    else
      landing = $sformatf("at edge %0d after rst_n fell", target_edge);
    $display("%s: last beat taken %s", label, landing);
    if (target_edge != expected_edge || (target_resets == reset_count) != expected_after)
      fail($sformatf("%s: the last beat was taken %s, not where the reset was placed", label, landing));
    reset_target = null;
    queue_copy(dest + 64, source + 64, 16);
    wait_quiet(label);
    check_registers(label);
  endtask

  // Three commands of three ranges, every beat offered back to back, and every return held for 3,000 cycles.
  // Each header waits until the range table is free, and its range beats then follow in consecutive cycles.
  task automatic intake_bound_case();
    range_spec_t ranges[$];
    intake_span_t entry;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    hold_returns = 1;
    intake_spans.delete();
    intake_record = 1;
    next_cid = 16'h0000;
    for (int command = 0; command < 3; command++) begin
      ranges.delete();
      for (int index = 0; index < 3; index++)
        ranges.push_back(make_range(longint'(64'h220_0000) + 4096 * (3 * command + index), 24));
      queue_command(longint'(64'h150_0000) + 4096 * command, ranges);
    end
    wait_cycles(3000);
    hold_returns = 0;
    wait_quiet("descriptor intake with held returns");
    intake_record = 0;
    if (intake_spans.size() != 3)
      fail($sformatf("descriptor intake with held returns: %0d of 3 descriptors taken", intake_spans.size()));
    foreach (intake_spans[index]) begin
      entry = intake_spans[index];
      $display("descriptor intake: command 0x%04h header at cycle %0d, last of %0d range beats %0d cycles later",
               entry.cid, entry.header_cycle, entry.ranges, entry.span);
      if (entry.gaps != 0 || entry.span > entry.ranges)
        fail($sformatf("command 0x%04h: last of %0d range beats taken %0d cycles after its header, %0d without a beat offered",
                       entry.cid, entry.ranges, entry.span, entry.gaps));
    end
    check_registers("descriptor intake with held returns");
  endtask

  // An ftl that holds mupd_ready low from the acceptance of a header to that of its last range beat, which the
  // bound makes safe: twelve commands of one to six ranges, returns 0 to 20 cycles after their requests.
  task automatic intake_update_hold_case();
    range_spec_t ranges[$];
    longint dest;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    hold_updates_in_descriptor = 1;
    return_delay_max = 20;
    dest = 64'h310_0000 + rng.range(0, 7);
    for (int command = 0; command < 12; command++) begin
      ranges.delete();
      for (int index = rng.range(1, 6); index > 0; index--)
        ranges.push_back(make_range(longint'(64'h300_0000) + rng.range(0, 60000), rng.range(8, 127)));
      queue_command(dest, ranges);
      foreach (ranges[index])
        dest += ranges[index].count;
      dest += rng.range(0, 20);
    end
    wait_quiet("map updates held while a descriptor is open");
    hold_updates_in_descriptor = 0;
    return_delay_max = 0;
    check_registers("map updates held while a descriptor is open");
  endtask

  // spans of the descriptors that a case recorded; each must be taken in one cycle per range beat, held
  // back only where the count allows
  task automatic intake_spans_report(input string label, input int interrupting, input int held);
    intake_span_t entry;
    int seen;
    int seen_held;
    string kind;
    seen = 0;
    seen_held = 0;
    foreach (intake_spans[index]) begin
      entry = intake_spans[index];
      kind = "";
      if (entry.interrupting)
        kind = " interrupting a command";
      $display("%s: command 0x%04h header at cycle %0d%s, last of %0d range beats %0d cycles later", label,
               entry.cid, entry.header_cycle, kind, entry.ranges, entry.span);
      if (entry.interrupting)
        seen++;
      if (entry.span > entry.ranges)
        seen_held++;
      if (entry.gaps != 0)
        fail($sformatf("%s: command 0x%04h left %0d cycles without a beat offered", label, entry.cid, entry.gaps));
    end
    if (seen != interrupting)
      fail($sformatf("%s: %0d descriptors opened by a header that interrupts a command, expected %0d", label, seen,
                     interrupting));
    if (seen_held != held)
      fail($sformatf("%s: %0d descriptors with a range beat held back, expected %0d", label, seen_held, held));
    intake_spans.delete();
    intake_record = 0;
  endtask

  // a header that interrupts a command while the command ahead still has reads to issue, with every beat offered
  // back to back; its three range beats must follow it in three cycles
  task automatic interrupt_bound_case();
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    hold_returns = 1;
    intake_spans.delete();
    intake_record = 1;
    queue_raw(1, header_beat(64'h158_0000, 3, 3'b111, 16'h0001));
    for (int index = 0; index < 3; index++)
      queue_raw(0, range_data(longint'(64'h228_0000) + 4096 * index, 120));
    queue_raw(1, header_beat(64'h159_0000, 3, 3'b111, 16'h0002));
    queue_raw(0, range_data(64'h229_0000, 24));
    queue_raw(1, header_beat(64'h300_0041, 3, 3'b111, 16'h0001));
    queue_raw(0, range_data(64'h380_0010, 2));
    queue_raw(0, range_data(64'h3C0_1040, 8));
    queue_raw(0, range_data(64'h3C0_1080, 8));
    wait_cycles(3000);
    hold_returns = 0;
    wait_quiet("header that interrupts a command");
    intake_spans_report("header that interrupts a command", 1, 0);
    check_registers("header that interrupts a command");
  endtask

  // A command with reads left to issue, then headers that interrupt a descriptor after two range beats, after
  // one and right after its header, from an ftl that holds mupd_ready low inside each descriptor.
  task automatic interrupt_pending_reads_case();
    range_spec_t ranges[$];
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    hold_updates_in_descriptor = 1;
    hold_returns = 1;
    waiting_most = 0;
    intake_spans.delete();
    intake_record = 1;
    queue_copy(64'h170_0000, 64'h250_0000, 128);
    for (int index = 0; index < 4; index++)
      ranges.push_back(make_range(longint'(64'h251_0000) + 256 * index, 40));
    queue_cut(64'h171_0000, ranges, 2);
    ranges.push_back(make_range(64'h251_1000, 9));
    queue_cut(64'h172_0000, ranges, 1);
    ranges.delete();
    for (int index = 0; index < 3; index++)
      ranges.push_back(make_range(longint'(64'h252_0003) + 512 * index, 30));
    queue_command(64'h173_0005, ranges);
    ranges.delete();
    ranges.push_back(make_range(64'h253_0000, 16));
    ranges.push_back(make_range(64'h253_0100, 16));
    ranges.push_back(make_range(64'h253_0200, 16));
    queue_cut(64'h174_0000, ranges, 0);
    ranges.delete();
    ranges.push_back(make_range(64'h254_0001, 20));
    ranges.push_back(make_range(64'h254_0101, 20));
    queue_command(64'h175_0000, ranges);
    wait_cycles(400);
    if (waiting_most < 2)
      fail($sformatf("interrupts behind pending reads: at most %0d interrupted commands waited, expected 2",
                     waiting_most));
    hold_returns = 0;
    wait_quiet("interrupts behind pending reads");
    hold_updates_in_descriptor = 0;
    intake_spans_report("interrupts behind pending reads", 2, 0);
    check_registers("interrupts behind pending reads");
  endtask

  // Five headers in a row interrupt a command while the command ahead has reads left to issue. Four interrupted
  // commands wait, so the fifth header is held with its range beats until the first of them leaves, and each of
  // the five gets its rejected update in order. The reads ahead wait for slots behind held returns, or, with the
  // slots free, for the map updates of an earlier command that the ftl holds back; then the last of them leaves
  // the port at once and the port reopens three edges later.
  task automatic interrupt_queue_full_case(input bit slots_free);
    range_spec_t ranges[$];
    int sent [5] = '{1, 0, 1, 2, 1};
    int excused;
    longint base;
    string label;
    label = slots_free ? "interrupted commands queue behind map updates" : "interrupted commands queue behind slots";
    base = slots_free ? 64'h1_0000 : 64'h0;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    waiting_most = 0;
    excused = intake_queue_excused;
    intake_spans.delete();
    intake_record = 1;
    if (slots_free) begin
      queue_copy(64'h190_0000, 64'h270_0000, 24);
      wait_cycles(20);
      mupd_stall_percent = 100;
      queue_copy(64'h191_0003, 64'h271_0000, 19);
    end else begin
      hold_returns = 1;
      queue_copy(64'h180_0000, 64'h260_0000, 128);
    end
    for (int command = 0; command < 5; command++) begin
      ranges.delete();
      for (int index = 0; index < 3 + command % 2; index++)
        ranges.push_back(make_range(longint'(64'h261_0000) + base + 4096 * command + 256 * index, 24));
      queue_cut(longint'(64'h181_0000) + base + 4096 * command, ranges, sent[command]);
    end
    ranges.delete();
    for (int index = 0; index < 4; index++)
      ranges.push_back(make_range(longint'(64'h262_0000) + base + 256 * index, 16));
    queue_command(longint'(64'h186_0000) + base, ranges);
    wait_cycles(600);
    if (waiting_most < INTERRUPTED_DEPTH + 1 || intake_queue_excused == excused)
      fail($sformatf("%s: at most %0d interrupted commands waited and %0d range beats were held back for them", label,
                     waiting_most, intake_queue_excused - excused));
    hold_returns = 0;
    mupd_stall_percent = 0;
    wait_quiet(label);
    intake_spans_report(label, 1, 1);
    check_registers(label);
  endtask

  // The same ftl, with every second command cut before its last range beat and followed by the header of a
  // command of two to four ranges. The ftl then holds mupd_ready low from the cut command's header to the last
  // range beat of the command that interrupts it, so a header held behind the cut command would hang the run.
  task automatic interrupt_update_hold_case();
    range_spec_t ranges[$];
    longint dest;
    int checked;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    hold_updates_in_descriptor = 1;
    return_delay_max = 20;
    checked = intake_interrupts_checked;
    dest = 64'h330_0000 + rng.range(0, 7);
    for (int command = 0; command < 12; command++) begin
      ranges.delete();
      for (int index = (command % 2 == 1) ? rng.range(2, 4) : rng.range(1, 6); index > 0; index--)
        ranges.push_back(make_range(longint'(64'h300_0000) + rng.range(0, 60000), rng.range(8, 127)));
      if (command % 2 == 0) begin
        queue_cut(dest, ranges, rng.range(0, ranges.size() - 1));
      end else begin
        queue_command(dest, ranges);
        foreach (ranges[index])
          dest += ranges[index].count;
        dest += rng.range(0, 20);
      end
    end
    wait_quiet("map updates held while a cut descriptor is open");
    hold_updates_in_descriptor = 0;
    return_delay_max = 0;
    if (intake_interrupts_checked - checked != 6)
      fail($sformatf("map updates held while a cut descriptor is open: %0d of 6 descriptors opened by a header that interrupts a command were judged",
                     intake_interrupts_checked - checked));
    check_registers("map updates held while a cut descriptor is open");
  endtask

  // the counterexamples of the protocol models
  task automatic run_cases();
    int hold_cycles [3] = '{1, 2, 10};
    int return_delay [3] = '{0, 1, 100};
    longint base;

    // descriptor intake
    interrupt_bound_case();
    intake_bound_case();
    interrupt_pending_reads_case();
    interrupt_queue_full_case(0);
    interrupt_queue_full_case(1);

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

  // foreign map units: the state of the slot that the unit names
  localparam int SLOT_LIVE = 0;
  localparam int SLOT_FREE_WAITING = 1;
  localparam int SLOT_FREE_READ = 2;
  localparam int SLOT_STALE_ONE = 3;
  localparam int SLOT_STALE_TWO = 4;
  localparam int SLOT_FREE_HEAD = 5;
  localparam int SLOT_FREE_ENDED = 6;

  // a core reset placed so that the unit's first beat waits through it, and no read in the case
  localparam int FALL_BEFORE = -1;
  localparam int READ_NONE = -1000;

  // rst_n alone with the ports idle, until the bench has seen the reset end
  task automatic idle_core_reset(input int cycles);
    core_reset_pulse(cycles);
    while (edges_since_fall != 0)
      @(model_tick);
    wait_cycles(4);
  endtask

  // after this the next read takes slot 0 with the chosen generation
  task automatic fresh_slots(input bit want_generation, input string label);
    wait_quiet({label, ", before it"});
    idle_core_reset(2);
    if (generation != want_generation)
      idle_core_reset(2);
  endtask

  task automatic wait_finished(input read_return unit, input string label);
    int waited;
    waited = 0;
    while (last_finished != unit && waited < 4000) begin
      @(model_tick);
      waited++;
    end
    if (last_finished != unit)
      fail($sformatf("%s: the unit of tag %0d never ended", label, unit.tag));
  endtask

  function automatic string falls_text(int falls[$]);
    string text;
    text = "";
    foreach (falls[index]) begin
      if (index > 0)
        text = {text, ","};
      text = {text, $sformatf("%0d", falls[index])};
    end
    return text;
  endfunction

  // One foreign map unit for slot 0, or for slot 1 while its data or its read wait behind the head slot. Core
  // resets are placed as in resets_in_return, and a read on the slot transfers read_at edges after the first
  // beat. Where a reset or a stale slot holds the old returns, a new command must wait for them.
  task automatic foreign_unit_case(input int state, input int falls[$], input int read_at, input int number,
                                   input string label);
    read_return unit;
    read_return live;
    read_return own;
    longint source;
    longint dest;
    int resets_before;
    int waited;
    int first_fall;
    int last;
    int expected_edge;
    bit expected_after;
    bit follow;
    int slot;
    int errors_before;
    string landing;
    errors_before = errors;
    source = longint'(64'h20_0000) + 256 * number;
    dest = longint'(64'h30_0000) + 256 * number;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    fresh_slots(number % 2, label);
    hold_returns = 1;

    // the slot named by the unit
    slot = 0;
    if (state == SLOT_FREE_READ || state == SLOT_FREE_HEAD) begin

      // the head slot's read is held, so the unit's slot is not the head
      if (state == SLOT_FREE_READ) begin
        slot = 1;
        queue_copy(dest + 128, source + 128, 8);
        while (pending.size() < 1)
          @(model_tick);
        wait_quiet_descriptors();
      end
      rreq_open_cycle = cycle + 1000000;
      queue_copy(dest, source, 16);
      waited = 0;
      while (!(rreq_valid && request_slot(rreq_data) == 4'(slot)) && waited < 2000) begin
        @(model_tick);
        waited++;
      end
      if (!rreq_valid || request_slot(rreq_data) != 4'(slot))
        fail($sformatf("%s: no read for slot %0d waits on rreq_", label, slot));

      // a read taken before the first beat counts, so that unit carries the other generation
      unit = foreign_unit_at(request_unit(rreq_data), {read_at < 0 ? ~generation : generation, 4'(slot)});
    end else begin
      queue_copy(dest, source, 16);
      while (pending.size() < 2)
        @(model_tick);
      wait_quiet_descriptors();
      live = pending[0];
      unit = foreign_unit(live, other_generation(live));
      if (state == SLOT_FREE_WAITING || state == SLOT_FREE_ENDED) begin
        own = pending[1];
        pending.delete(1);
        pending.push_front(own);
        unit = foreign_unit(own, own.tag);
        if (state == SLOT_FREE_ENDED)
          own.follow = unit;
        return_budget = 1;
        hold_returns = 0;
        wait_finished(own, label);
        hold_returns = 1;
        return_budget = -1;
      end
      if (state == SLOT_STALE_ONE || state == SLOT_STALE_TWO)
        idle_core_reset(3);
      if (state == SLOT_STALE_TWO)
        idle_core_reset(3);
    end

    // the first beat on a chosen edge, or held on the port through a core reset
    resets_before = reset_count;
    reset_target = unit;
    target_edge = -1;
    target_resets = -1;
    first_fall = 0;
    if (falls.size() > 0 && falls[0] == FALL_BEFORE) begin
      @(model_tick);
      #0.3;
      rst_n = 1'b0;
      placed_cycle = cycle + 3;
      placed_unit = unit;
      repeat (1 + number % 3)
        @(model_tick);
      #0.3;
      rst_n = 1'b1;
      while (edges_since_fall != 0)
        @(model_tick);
      first_fall = 1;
    end else if (state != SLOT_FREE_ENDED) begin
      placed_cycle = cycle + 3;
      placed_unit = unit;
      if (read_at != READ_NONE)
        rreq_open_cycle = placed_cycle + read_at;
    end

    // core resets inside the unit or right after its last beat
    for (int index = first_fall; index < falls.size(); index++) begin
      waited = 0;
      while (!(current_return == unit && current_beat == falls[index]) &&
             !(falls[index] == RETURN_BEATS && last_finished == unit) && waited < 4000) begin
        @(model_tick);
        waited++;
      end
      if (waited >= 4000)
        fail($sformatf("%s: core reset at beat %0d of the unit: the beat never came", label, falls[index]));
      #0.3;
      rst_n = 1'b0;
      repeat (1 + (number + index) % 3)
        @(model_tick);
      #0.3;
      rst_n = 1'b1;
      while (edges_since_fall != 0)
        @(model_tick);
    end
    wait_finished(unit, label);

    // the case counts only where the first beat, the read and the last beat fell as placed
    if (first_fall == 1) begin
      if (unit.first_resets != resets_before + 1)
        fail($sformatf("%s: the first beat was not held through the core reset", label));
    end else begin
      if (unit.first_cycle != placed_cycle || unit.first_resets != resets_before)
        fail($sformatf("%s: the first beat was taken at cycle %0d, not at cycle %0d as placed", label,
                       unit.first_cycle, placed_cycle));
    end
    if (read_at != READ_NONE) begin
      while (cycle < unit.first_cycle + read_at)
        @(model_tick);
      if (last_request == null || last_request.request_cycle != unit.first_cycle + read_at)
        fail($sformatf("%s: the read on slot %0d was not taken %0d edges after the first beat", label, slot,
                       read_at));
      rreq_open_cycle = -1;
    end
    landing = "";
    if (falls.size() > first_fall) begin
      last = falls[falls.size() - 1];
      expected_edge = (last == RETURN_BEATS - 2) ? RESET_OPEN_EDGES : (last == RETURN_BEATS - 1) ? 1 : 0;
      expected_after = last < RETURN_BEATS - 2;
      if (target_resets == reset_count)
        landing = ", last beat after the last reset";
      else if (target_edge == 0)
        landing = ", last beat before rst_n fell";
      else
        landing = $sformatf(", last beat at edge %0d after rst_n fell", target_edge);
      if (target_edge != expected_edge || (target_resets == reset_count) != expected_after)
        fail($sformatf("%s: the last beat was not taken where the reset was placed%s", label, landing));
    end
    reset_target = null;
    $display("%s: tag %0d taken as %s%s", label, unit.tag, row_text(unit.row, 0), landing);

    // the slot's later behaviour: old returns held while a new command wants the slot
    follow = reset_count != resets_before || state == SLOT_STALE_ONE || state == SLOT_STALE_TWO;
    if (follow) begin
      queue_copy(dest + 64, source + 64, 16);
      wait_cycles(60);
    end
    hold_returns = 0;
    wait_quiet(label);
    check_registers(label);
    case_result(label, errors_before);
  endtask

  function automatic void case_result(string label, int errors_before);
    if (errors == errors_before)
      $display("case passed: %s", label);
    else
      $display("case failed: %s, %0d error(s)", label, errors - errors_before);
  endfunction

  // design review N1: read R0 on slot 3 with tag {0,3}; two core resets bring the generation back to 0; a
  // foreign unit {1,3} must leave slot 3 stale, so a new read on slot 3 waits for R0's return, which is dropped
  task automatic review_case_stale_two_resets(input int number);
    read_return held;
    read_return unit;
    longint source;
    longint dest;
    string label;
    int errors_before;
    errors_before = errors;
    label = "N1: foreign unit {1,3} for slot 3 stale after two core resets";
    source = longint'(64'h20_0000) + 256 * number;
    dest = longint'(64'h30_0000) + 256 * number;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    fresh_slots(0, label);
    hold_returns = 1;
    queue_copy(dest, source, 32);
    while (pending.size() < 4)
      @(model_tick);
    wait_quiet_descriptors();
    held = pending[3];
    idle_core_reset(3);
    idle_core_reset(3);
    if (held.tag != 5'h03 || generation != 0)
      fail($sformatf("%s: held read has tag %0d, generation %0d", label, held.tag, generation));
    unit = foreign_unit(held, 5'h13);
    placed_cycle = cycle + 3;
    placed_unit = unit;
    wait_finished(unit, label);
    $display("%s: taken as %s", label, row_text(unit.row, 0));

    // slots 0 to 2 get their old returns; slot 3 must wait for R0's
    queue_copy(dest + 64, source + 64, 32);
    return_budget = 3;
    hold_returns = 0;
    wait_cycles(700);
    foreach (pending[index])
      if (pending[index] == held && pending.size() != 4)
        fail($sformatf("%s: %0d reads of the new command taken, expected 3 while slot 3 waits", label,
                       pending.size() - 1));
    return_budget = -1;
    wait_quiet(label);
    check_registers(label);
    case_result(label, errors_before);
  endtask

  // design review N2: a foreign unit {0,2} whose first beat is taken at the edge at which rreq_ transfers the
  // read for the free slot 2; the unit is dropped with PROTOCOL and the read waits for its own return. Slots 0
  // and 1 hold their reads, or with head set have been released, so that slot 2 is the head.
  task automatic review_case_issue_at_first_beat(input int number, input bit head);
    read_return unit;
    longint source;
    longint dest;
    string label;
    int errors_before;
    errors_before = errors;
    label = head ? "N2: foreign unit {0,2} at the edge of the read on slot 2, the head slot" :
            "N2: foreign unit {0,2} at the edge of the read on slot 2";
    source = longint'(64'h20_0000) + 256 * number;
    dest = longint'(64'h30_0000) + 256 * number;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    fresh_slots(0, label);
    hold_returns = !head;
    queue_copy(dest, source, 16);
    if (head) begin
      wait_quiet(label);
    end else begin
      while (pending.size() < 2)
        @(model_tick);
      wait_quiet_descriptors();
    end
    hold_returns = 1;
    rreq_open_cycle = cycle + 1000000;
    queue_copy(dest + 64, source + 64, 16);
    while (!(rreq_valid && request_slot(rreq_data) == 4'd2) && cycle - progress_cycle < 2000)
      @(model_tick);
    if (!rreq_valid || rreq_data[4:0] != 5'h02)
      fail($sformatf("%s: the waiting read is %s", label, request_text(rreq_data)));
    unit = foreign_unit_at(request_unit(rreq_data), 5'h02);
    placed_cycle = cycle + 3;
    placed_unit = unit;
    rreq_open_cycle = placed_cycle;
    wait_finished(unit, label);
    if (unit.first_cycle != placed_cycle || last_request == null || last_request.request_cycle != placed_cycle)
      fail($sformatf("%s: the first beat and the read were not taken at one edge", label));
    rreq_open_cycle = -1;
    $display("%s: taken as %s", label, row_text(unit.row, 0));
    hold_returns = 0;
    wait_quiet(label);
    check_registers(label);
    case_result(label, errors_before);
  endtask

  task automatic run_foreign();
    int states [4] = '{SLOT_LIVE, SLOT_FREE_WAITING, SLOT_STALE_ONE, SLOT_STALE_TWO};
    string state_names [5] = '{"live slot", "free slot waiting for release", "free slot", "slot stale after one reset",
                               "slot stale after two resets"};
    int fall_sets [11][$] = '{'{}, '{0}, '{64}, '{RETURN_BEATS - 3}, '{RETURN_BEATS - 2}, '{RETURN_BEATS},
                              '{FALL_BEFORE}, '{0, 64}, '{64, RETURN_BEATS - 3}, '{64, RETURN_BEATS - 2},
                              '{3, RETURN_BEATS}};
    int read_edges [6] = '{-1, 0, 1, 64, RETURN_BEATS - 1, RETURN_BEATS};
    int none [$];
    int number;
    int rate;
    int resets;
    string review;

    // the directed cases place every unit and reset themselves
    rate = foreign_percent;
    resets = reset_percent;
    foreign_percent = 0;
    reset_percent = 0;
    number = 0;

    // every slot state, without a reset and with one or two core resets at each place in the unit
    foreach (states[state]) begin
      foreach (fall_sets[set]) begin
        review = "";
        if (states[state] == SLOT_LIVE && fall_sets[set].size() > 0)
          review = " (M1)";
        foreign_unit_case(states[state], fall_sets[set], READ_NONE, number,
                          $sformatf("foreign unit for a %s, resets at beats {%s}%s", state_names[states[state]],
                                    falls_text(fall_sets[set]), review));
        number++;
      end
    end

    // a unit with exactly the tag of the return whose last beat was taken at the edge before
    foreign_unit_case(SLOT_FREE_ENDED, none, READ_NONE, number,
                      "foreign unit with the tag of the return that ended at the edge before");
    number++;

    // a read on the free slot at the first beat's edge and one edge either side, in the middle, at the last beat
    // and after it, then with core resets after the read
    foreach (read_edges[index]) begin
      review = "";
      if (read_edges[index] > 0)
        review = " (M2)";
      foreign_unit_case(SLOT_FREE_READ, none, read_edges[index], number,
                        $sformatf("foreign unit for a free slot, read %0d edges after the first beat%s",
                                  read_edges[index], review));
      number++;
    end
    foreign_unit_case(SLOT_FREE_READ, '{64}, 0, number, "foreign unit for a free slot, read at the first beat, reset at beat 64");
    number++;
    foreign_unit_case(SLOT_FREE_READ, '{100}, 64, number, "foreign unit for a free slot, read at beat 64, reset at beat 100");
    number++;
    foreign_unit_case(SLOT_FREE_READ, '{64, RETURN_BEATS - 2}, 1, number,
                      "foreign unit for a free slot, read after the first beat, resets at beats 64 and 128");
    number++;

    // the cases of the design review
    review_case_stale_two_resets(number);
    number++;
    review_case_issue_at_first_beat(number, 0);
    number++;

    // the same on the head slot, whose release the design's own bound assertion then expects (+head=1)
    if (head_cases) begin
      foreach (read_edges[index]) begin
        foreign_unit_case(SLOT_FREE_HEAD, none, read_edges[index], number,
                          $sformatf("foreign unit for the free head slot, read %0d edges after the first beat",
                                    read_edges[index]));
        number++;
      end
      review_case_issue_at_first_beat(number, 1);
      number++;
    end

    // random commands, two at a time, with foreign units of every kind and core resets at the rates of
    // +foreign and +resets
    foreign_percent = rate;
    reset_percent = resets;
    traffic(20, 30, 30, 30, 20, ORDER_RANDOM);
    for (int round = 0; round < 12; round++) begin
      for (int index = 0; index < 2; index++)
        random_command(64'h1_0000, 3000, 64'h8_0000, 3000, 3, 24, rng.chance(50));
      wait_quiet("foreign units and core resets at random");
    end
    check_registers("foreign units and core resets at random");
  endtask

  // framing of map units: the plans that the backend sends
  function automatic void early_end(read_return entry, int beat);
    entry.last_at = beat;
    entry.length = beat + 1;
  endfunction

  function automatic void without_last(read_return entry);
    entry.last_at = -1;
  endfunction

  function automatic void abandon_after(read_return entry, int beats);
    entry.last_at = -1;
    entry.length = beats;
  endfunction

  function automatic void other_tag_on(read_return entry, int beat, logic [4:0] tag);
    entry.other_beat = beat;
    entry.other_tag = tag;
  endfunction

  function automatic void gap_before(read_return entry, int beat, int cycles);
    entry.gap_beat = beat;
    entry.gap_cycles = cycles;
    entry.gap_taken = 0;
  endfunction

  // a fresh command of count reads on slots 0 to count-1 whose returns the backend holds
  task automatic held_reads(input int count, input longint source, input longint dest, input string label);
    int waited;
    int already;
    hold_returns = 1;
    already = pending.size();
    queue_copy(dest, source, 8 * count);
    waited = 0;
    while (pending.size() < already + count && waited < 3000) begin
      @(model_tick);
      waited++;
    end
    if (pending.size() < already + count)
      fail($sformatf("%s: %0d of %0d reads taken while the backend held the returns", label, pending.size() - already,
                     count));
    wait_quiet_descriptors();
  endtask

  function automatic read_return pending_on(int slot);
    foreach (pending[index])
      if (pending[index].tag[3:0] == 4'(slot))
        return pending[index];
    return null;
  endfunction

  // units of a directed case go in order, each right after the one before
  task automatic send_units(input read_return units[$], input string label);
    foreach (units[index]) begin
      if (units[index] == null) begin
        fail($sformatf("%s: a unit of the case is missing", label));
        return;
      end
      script_queue.push_back(units[index]);
    end
    wait_finished(units[units.size() - 1], label);
  endtask

  // core reset at a beat of a unit that the backend is sending
  task automatic reset_at_beat(input read_return unit, input int beat, input string label);
    int waited;
    waited = 0;
    while (!(current_return == unit && current_beat == beat) && waited < 4000) begin
      @(model_tick);
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("%s: core reset at beat %0d: the beat never came", label, beat));
    #0.3;
    rst_n = 1'b0;
    repeat (2)
      @(model_tick);
    #0.3;
    rst_n = 1'b1;
    while (edges_since_fall != 0)
      @(model_tick);
  endtask

  // After a core reset the old returns arrive, and then a command must hold reads on all eight slots at once
  task automatic all_slots_in_use(input longint source, input longint dest, input string label);
    hold_returns = 0;
    wait_quiet({label, ", old returns"});
    held_reads(SLOT_COUNT, source, dest, {label, ", all eight slots after the core reset"});
    hold_returns = 0;
    wait_quiet({label, ", all eight slots after the core reset"});
  endtask

  task automatic framing_end(input string label, input int errors_before, input bit after_reset, input int number);
    hold_returns = 0;
    wait_quiet(label);
    check_registers(label);
    if (after_reset) begin
      all_slots_in_use(longint'(64'h48_0000) + 128 * number, longint'(64'h58_0000) + 128 * number, label);
      check_registers({label, ", then eight reads"});
    end
    case_result(label, errors_before);
  endtask

  localparam int TAG_GENERATION = 0;
  localparam int TAG_LIVE = 1;
  localparam int TAG_FREE = 2;
  localparam int TAG_COMPLETE = 3;
  localparam int TAG_STALE = 4;
  localparam int FAULT_EARLY = 0;
  localparam int FAULT_NO_LAST = 1;
  localparam int FAULT_OTHER = 2;

  // A slot's own return with one fault: on slot 1, whose data wait for the head slot 0, or on the head slot. The
  // other tag names the same slot in the other generation, the other live slot, free slot 5, slot 1 complete and
  // waiting for release, or a slot stale after a core reset. A core reset can fall at a chosen beat.
  task automatic own_fault_case(input int number, input bit head, input int fault, input int beat, input int tag_kind,
                                input int gap, input int reset_beat, input string label);
    read_return target;
    read_return units[$];
    read_return stale_read;
    longint source;
    longint dest;
    logic [4:0] tag;
    int errors_before;
    errors_before = errors;
    source = longint'(64'h40_0000) + 256 * number;
    dest = longint'(64'h50_0000) + 256 * number;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    fresh_slots(number % 2, label);
    stale_read = null;
    if (tag_kind == TAG_STALE) begin

      // slot 2 stale: its old return stays at the backend, and the new reads take slots 0 and 1
      held_reads(3, source + 128, dest + 128, label);
      stale_read = pending_on(2);
      idle_core_reset(2);
      units = '{pending_on(0), pending_on(1)};
      send_units(units, label);
      units.delete();
    end
    held_reads(2, source, dest, label);
    target = pending_on(head ? 0 : 1);
    case (tag_kind)
      TAG_GENERATION:
        tag = other_generation(target);
      TAG_LIVE:
        tag = pending_on(head ? 1 : 0).tag;
      TAG_FREE:
        tag = {generation, 4'd5};
      TAG_COMPLETE:
        tag = pending_on(1).tag;
      default:
        tag = stale_read.tag;
    endcase
    case (fault)
      FAULT_EARLY:
        early_end(target, beat);
      FAULT_NO_LAST:
        without_last(target);
      default:
        other_tag_on(target, beat, tag);
    endcase
    if (gap > 0)
      gap_before(target, beat, gap);
    if (tag_kind == TAG_COMPLETE)
      units.push_back(pending_on(1));
    units.push_back(target);
    foreach (units[index])
      script_queue.push_back(units[index]);
    if (reset_beat >= 0)
      reset_at_beat(target, reset_beat, label);
    wait_finished(target, label);
    framing_end(label, errors_before, reset_beat >= 0 || tag_kind == TAG_STALE, number);
  endtask

  // the return of a stale read, or a foreign unit for free slot 5 or of the other generation for live slot 0, with
  // one fault
  task automatic dropped_fault_case(input int number, input bit stale_unit, input bit live_slot, input int fault,
                                    input int beat, input int gap, input string label);
    read_return target;
    longint source;
    longint dest;
    int errors_before;
    errors_before = errors;
    source = longint'(64'h40_0000) + 256 * number;
    dest = longint'(64'h50_0000) + 256 * number;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    fresh_slots(number % 2, label);
    held_reads(2, source, dest, label);
    if (stale_unit) begin
      idle_core_reset(2);
      target = pending_on(0);
    end else if (live_slot) begin
      target = foreign_unit(pending_on(0), other_generation(pending_on(0)));
    end else begin
      target = foreign_unit_at(pending_on(0).unit, {generation, 4'd5});
    end
    case (fault)
      FAULT_EARLY:
        early_end(target, beat);
      FAULT_NO_LAST:
        without_last(target);
      default:
        other_tag_on(target, beat, live_slot ? pending_on(0).tag : other_generation(target));
    endcase
    if (gap > 0)
      gap_before(target, beat, gap);
    script_queue.push_back(target);
    wait_finished(target, label);
    framing_end(label, errors_before, stale_unit, number);
  endtask

  // design review P7: 130 beats without rret_last on slot 1, and at the next edge a retry with the same tag, which
  // finds the slot freed and is dropped as foreign; the slot keeps its error
  task automatic retry_case(input int number, input string label);
    read_return target;
    read_return retry;
    longint source;
    longint dest;
    int errors_before;
    errors_before = errors;
    source = longint'(64'h40_0000) + 256 * number;
    dest = longint'(64'h50_0000) + 256 * number;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    fresh_slots(number % 2, label);
    held_reads(2, source, dest, label);
    target = pending_on(1);
    without_last(target);
    retry = foreign_unit_at(target.unit, target.tag);
    target.follow = retry;
    script_queue.push_back(target);
    wait_finished(retry, label);
    if (retry.first_cycle != target.first_cycle + RETURN_BEATS)
      fail($sformatf("%s: the retry's first beat was not taken at the edge after the unit's beat 129", label));
    framing_end(label, errors_before, 0, number);
  endtask

  localparam int NEXT_LIVE = 0;
  localparam int NEXT_STALE = 1;
  localparam int NEXT_FREE = 2;
  localparam int NEXT_RESET_READ = 3;
  localparam int NEXT_RESET_STALE = 4;

  // The worked cases of the interface: read A on slot 2 abandoned after k beats, followed by the return of B on
  // slot 5 (live, stale, or free so that B is foreign), or by a core reset and then the return of a read taken
  // after it (on slot 0) or of a stale read (slot 5)
  task automatic abandoned_case(input int number, input int beats, input int next, input string label);
    read_return read_a;
    read_return read_b;
    read_return units[$];
    longint source;
    longint dest;
    int errors_before;
    errors_before = errors;
    source = longint'(64'h40_0000) + 256 * number;
    dest = longint'(64'h50_0000) + 256 * number;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    fresh_slots(number % 2, label);
    case (next)
      NEXT_LIVE, NEXT_RESET_STALE: begin
        held_reads(6, source, dest, label);
        read_a = pending_on(2);
        read_b = pending_on(5);
      end
      NEXT_STALE: begin

        // slot 5 stale from before a core reset, slot 2 taken again after it
        held_reads(6, source + 128, dest + 128, label);
        idle_core_reset(2);
        read_b = pending_on(5);
        units = '{pending_on(0), pending_on(1), pending_on(2)};
        send_units(units, label);
        units.delete();
        held_reads(3, source, dest, label);
        foreach (pending[index])
          if (pending[index].tag[3:0] == 4'd2 && !pending[index].stale)
            read_a = pending[index];
      end
      NEXT_FREE: begin
        held_reads(3, source, dest, label);
        read_a = pending_on(2);
        read_b = foreign_unit_at(read_a.unit + 1, {generation, 4'd5});
      end
      default: begin

        // slots 0 and 1 return first, so that slot 0 is free for the read taken after the reset
        held_reads(3, source, dest, label);
        read_a = pending_on(2);
        units = '{pending_on(0), pending_on(1)};
        send_units(units, label);
        units.delete();
      end
    endcase
    abandon_after(read_a, beats);
    units = '{read_a};
    send_units(units, label);
    if (next == NEXT_RESET_READ || next == NEXT_RESET_STALE) begin
      idle_core_reset(2);
      if (next == NEXT_RESET_READ) begin
        held_reads(1, source + 64, dest + 64, label);
        read_b = pending_on(0);
      end
    end
    units = '{read_b};
    send_units(units, label);
    framing_end(label, errors_before, next != NEXT_LIVE && next != NEXT_FREE, number);
  endtask

  // STATUS.PROTOCOL at its edge. A core register read samples the core some edges after the pclk edge that starts
  // it, which only the design knows, so that distance is first found with well-formed foreign units, whose PROTOCOL
  // and DROPPED take effect from the third edge after the last beat, and a fault must then show from the third edge
  // after its beat and not at the second.
  longint probe_phase = -1;
  int probe_distance = 0;

  task automatic protocol_probe(input read_return unit, input int fault_edges, input int offset, input int distance,
                                input logic [11:0] address, output logic [31:0] value, input string label);
    longint period_fs;
    longint start_cycle;
    longint start_fs;
    longint edge_fs;
    longint pclk_fs;
    longint planned;
    longint phase;
    longint first_cycle;
    int waited;
    @(model_tick);
    start_cycle = cycle;
    start_fs = now_fs();
    period_fs = 2 * longint'(half_a * 1.0e6);

    // the first pclk edge far enough ahead, at the phase of the first probe
    pclk_fs = ((start_fs - 2500000) / 5000000 + 1) * 5000000 + 2500000;
    forever begin
      planned = start_cycle + (pclk_fs - start_fs) / period_fs;
      phase = (pclk_fs - start_fs) % period_fs;
      if (planned + distance - offset - fault_edges >= start_cycle + 4 && pclk_fs - start_fs > 3000000 &&
          (probe_phase < 0 || (phase - probe_phase < 20000 && probe_phase - phase < 20000)))
        break;
      pclk_fs += 5000000;
    end
    if (probe_phase < 0)
      probe_phase = phase;
    first_cycle = planned + distance - offset - fault_edges;
    placed_unit = unit;
    placed_cycle = first_cycle;
    #((pclk_fs - now_fs() - 2000000) / 1.0e6);
    apb_read(address, value);
    if (apb_start_cycle != planned)
      fail($sformatf("%s: the register read started after core edge %0d, not %0d", label, apb_start_cycle, planned));
    wait_finished(unit, label);
    if (unit.first_cycle != first_cycle)
      fail($sformatf("%s: the first beat was taken at cycle %0d, not %0d", label, unit.first_cycle, first_cycle));
  endtask

  task automatic protocol_calibrate(input int number);
    read_return unit;
    logic [31:0] value;
    int low;
    int high;
    int middle;
    int step;
    int offset;
    logic [11:0] address;
    string label;
    low = 0;
    high = 48;
    step = 0;

    // bisection on STATUS, then DROPPED at the second and third edge after the last beat
    while (high - low > 1 || step < 2) begin
      if (high - low > 1) begin
        middle = (low + high) / 2;
        offset = 3;
        address = REG_STATUS;
        label = $sformatf("PROTOCOL edge: foreign unit, read %0d edges after the pclk edge", middle);
      end else begin
        if (step == 0) begin
          if (low == 0 || high == 48)
            fail($sformatf("PROTOCOL edge: no sampling edge found between 1 and 47 edges after the pclk edge (%0d, %0d)",
                           low, high));
          probe_distance = low;
          $display("PROTOCOL edge: a core register read at a pclk edge samples the core %0d edges later", low);
        end
        middle = probe_distance;
        offset = 2 + step;
        address = REG_DROPPED;
        label = $sformatf("DROPPED edge: foreign unit whose last beat is %0d edges before the sample", offset);
        step++;
      end
      fresh_slots(number % 2, label);
      unit = foreign_unit_at(longint'(64'h8000) + number, {generation, 4'd6});
      protocol_probe(unit, RETURN_BEATS - 1, offset, middle, address, value, label);
      if (address == REG_DROPPED) begin
        if (value != (offset == 3 ? 32'd1 : 32'd0))
          fail($sformatf("%s: DROPPED reads %0d", label, value));
      end else if (value[3]) begin
        low = middle;
      end else begin
        high = middle;
      end
      wait_quiet(label);
      number++;
    end
  endtask

  // one fault, with the sample at the second and at the third edge after the faulty beat
  task automatic protocol_edge_case(input int number, input int kind, input int fault, input int beat, input int gap,
                                    input string label);
    read_return unit;
    logic [31:0] value;
    longint source;
    longint dest;
    string name;
    int errors_before;
    for (int offset = 2; offset <= 3; offset++) begin
      errors_before = errors;
      name = $sformatf("%s, sampled %0d edges after the faulty beat", label, offset);
      source = longint'(64'h40_0000) + 256 * number;
      dest = longint'(64'h50_0000) + 256 * number;
      traffic(0, 0, 0, 0, 0, ORDER_IN);
      fresh_slots(number % 2, name);
      if (kind != 2)
        held_reads(1, source, dest, name);
      if (kind == 1)
        idle_core_reset(2);
      unit = (kind == 2) ? foreign_unit_at(longint'(64'h8000) + number, {generation, 4'd6}) : pending_on(0);
      case (fault)
        FAULT_EARLY:
          early_end(unit, beat);
        FAULT_NO_LAST:
          without_last(unit);
        default:
          other_tag_on(unit, beat, other_generation(unit));
      endcase
      if (gap > 0)
        gap_before(unit, beat, gap);
      protocol_probe(unit, beat + gap, offset, probe_distance, REG_STATUS, value, name);
      if (value[3] != (offset == 3))
        fail($sformatf("%s: STATUS reads 0x%0h", name, value));
      framing_end(name, errors_before, kind == 1, number);
      number++;
    end
  endtask

  // until every return is sent and nothing has moved at a port for 300 edges
  task automatic wait_stopped(input string label);
    longint start;
    start = cycle;
    while (!(pending.size() == 0 && current_return == null && send_queue.size() == 0 && cycle - progress_cycle > 300)
           && cycle - start < 20000)
      @(model_tick);
    if (cycle - start >= 20000)
      fail($sformatf("%s: the ports kept moving", label));
  endtask

  // Counterexample 7 of the message model: read A on slot 2 abandoned after some beats, and read B's whole return
  // on slot 5, ended early by its rret_last, inside A's open map unit. PROTOCOL is sampled at the given edge after
  // B's first beat, or not at all for offset 0. Slot 2 completes in error, and slot 5 never sees a first beat, so
  // the command stops there, and after a core reset the next command stops at slot 5 too, until a power-on reset
  // frees it.
  task automatic return_inside_open_unit_case(input int number, input int beats, input int sent_beats, input int offset,
                                              input string label);
    read_return read_a;
    read_return read_b;
    read_return units[$];
    logic [31:0] value;
    longint source;
    longint dest;
    int errors_before;
    errors_before = errors;
    source = longint'(64'h40_0000) + 256 * number;
    dest = longint'(64'h50_0000) + 256 * number;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    fresh_slots(number % 2, label);
    held_reads(6, source, dest, label);
    read_a = pending_on(2);
    read_b = pending_on(5);
    abandon_after(read_a, beats);
    early_end(read_b, sent_beats - 1);
    if (offset > 0) begin
      read_a.follow = read_b;
      protocol_probe(read_a, beats, offset, probe_distance, REG_STATUS, value, label);
      if (value[3] != (offset == 3))
        fail($sformatf("%s: STATUS reads 0x%0h %0d edges after B's first beat", label, value, offset));
      wait_finished(read_b, label);
    end else begin
      units = '{read_a, read_b};
      send_units(units, label);
    end
    if (read_b.first_cycle != read_a.first_cycle + beats || last_port_unit == null ||
        last_port_unit.opened_by != read_a || last_port_unit.count != beats + sent_beats)
      fail($sformatf("%s: B's return was not sent inside A's map unit", label));

    // the other returns complete slots 0 to 4, so the first program unit leaves with slot 2's blocks in error
    hold_returns = 0;
    wait_stopped({label, ", stopped at slot 5"});
    if (!slots.outstanding[5] || expected_reads.size() != 0 || expected_programs.size() != 1)
      fail($sformatf("%s: stopped with %0d reads and %0d program units expected, slot 5 outstanding %0d", label,
                     expected_reads.size(), expected_programs.size(), slots.outstanding[5]));
    expect_register(REG_STATUS, 32'h8, 32'h9, {label, ", stopped at slot 5, STATUS"});
    expect_register(REG_DROPPED, 32'(expected_dropped), 32'hFFFF_FFFF, {label, ", stopped at slot 5, DROPPED"});

    // after a core reset slot 5 is stale: a command of eight reads takes slots 0 to 4 and stops
    idle_core_reset(2);
    queue_copy(longint'(64'h58_0000) + 128 * number, longint'(64'h48_0000) + 128 * number, 8 * SLOT_COUNT);
    wait_stopped({label, ", after the core reset"});
    if (request_sequence != 5 || expected_reads.size() != 3)
      fail($sformatf("%s: after the core reset %0d reads were taken, expected 5 while slot 5 is stale", label,
                     request_sequence));
    expect_register(REG_STATUS, 32'h0, 32'h9, {label, ", stopped after the core reset, STATUS"});

    // only the power-on reset frees slot 5; the ftl is reset with the engine and drops a program unit it was taking
    power_on_reset_now({label, ", power-on reset"});
    receiving = null;
    all_slots_in_use(longint'(64'h48_0000) + 128 * number + 64, longint'(64'h58_0000) + 128 * number + 64, label);
    check_registers({label, ", then eight reads"});
    case_result(label, errors_before);
  endtask

  // Counterexample 8 of the message model: read A on slot 2 abandoned after some beats, then a foreign map unit
  // for free slot 3, split by the count. The read R on slot 3 transfers at the foreign unit's given beat, before
  // the unit's last beats start a new map unit, which R then takes as its own return. It ends early, so slot 3
  // completes in error, and R's own return is foreign when it comes.
  task automatic split_foreign_unit_case(input int number, input int beats, input int read_beat, input string label);
    read_return read_a;
    read_return read_r;
    read_return unit;
    longint source;
    longint dest;
    longint first_cycle;
    int errors_before;
    errors_before = errors;
    source = longint'(64'h40_0000) + 256 * number;
    dest = longint'(64'h50_0000) + 256 * number;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    fresh_slots(number % 2, label);
    held_reads(3, source, dest, label);
    read_a = pending_on(2);

    // R waits at rreq_ until its one open edge
    rreq_open_cycle = cycle + 1000000;
    queue_copy(dest + 64, source + 64, 8);
    while (!(rreq_valid && request_slot(rreq_data) == 4'd3) && cycle - progress_cycle < 2000)
      @(model_tick);
    if (!rreq_valid || rreq_data[4:0] != {generation, 4'd3})
      fail($sformatf("%s: the waiting read is %s", label, request_text(rreq_data)));
    unit = foreign_unit_at(request_unit(rreq_data), {generation, 4'd3});
    abandon_after(read_a, beats);
    read_a.follow = unit;
    first_cycle = cycle + 3;
    placed_cycle = first_cycle;
    placed_unit = read_a;
    rreq_open_cycle = first_cycle + beats + read_beat;
    wait_finished(unit, label);
    rreq_open_cycle = -1;
    read_r = last_request;
    if (read_a.first_cycle != first_cycle || unit.first_cycle != first_cycle + beats)
      fail($sformatf("%s: A or the foreign unit did not start at its planned edge", label));
    if (read_r == null || read_r.tag != unit.tag || read_r.request_cycle != first_cycle + beats + read_beat)
      fail($sformatf("%s: R was not taken at the foreign unit's beat %0d", label, read_beat));
    if (last_port_unit == null || last_port_unit.opened_by != null || last_port_unit.count != beats ||
        last_port_unit.row != RETURN_OWN || !read_r.slot_taken)
      fail($sformatf("%s: the foreign unit's last %0d beats were not taken as R's own return", label, beats));
    if (read_r != null && command_results.exists(read_r.command) &&
        !command_results[read_r.command].unit_error[0])
      fail($sformatf("%s: R's map update is not predicted with ERROR", label));
    framing_end(label, errors_before, 0, number);
  endtask

  // framing faults of map units, each case on fresh slots whose lines hold earlier returns
  task automatic run_framing_cases();
    int number;
    int beats [4] = '{1, 2, 65, RETURN_BEATS - 1};
    string next_names [5] = '{"slot 5 live", "slot 5 stale", "slot 5 free", "a core reset, then a read on slot 0",
                              "a core reset, then slot 5's stale return"};

    // faults sampled at their edge: own return (0), stale return (1) or foreign unit (2)
    int edge_kinds [5] = '{0, 0, 0, 1, 2};
    int edge_faults [5] = '{FAULT_OTHER, FAULT_EARLY, FAULT_EARLY, FAULT_NO_LAST, FAULT_OTHER};
    int edge_beats [5] = '{64, 64, 0, RETURN_BEATS - 1, 1};
    int edge_gaps [5] = '{3, 0, 0, 4, 2};
    string edge_names [5] = '{"PROTOCOL edge: own return, another tag on beat 64 after a gap",
                              "PROTOCOL edge: own return, rret_last on beat 64", "PROTOCOL edge: own return of one beat",
                              "PROTOCOL edge: stale return, beat 129 without rret_last after a gap",
                              "PROTOCOL edge: foreign unit, other generation on beat 1 after a gap"};

    // a slot's own return: on the head slot, fault, beat, what the other tag names, gap before the beat, core reset
    bit own_head [17] = '{0, 1, 1, 0, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1, 0, 0, 1};
    int own_faults [17] = '{FAULT_EARLY, FAULT_EARLY, FAULT_EARLY, FAULT_EARLY, FAULT_EARLY, FAULT_NO_LAST,
                            FAULT_NO_LAST, FAULT_OTHER, FAULT_OTHER, FAULT_OTHER, FAULT_OTHER, FAULT_OTHER, FAULT_OTHER,
                            FAULT_OTHER, FAULT_OTHER, FAULT_EARLY, FAULT_NO_LAST};
    int own_beats [17] = '{0, 0, 1, 64, RETURN_BEATS - 2, RETURN_BEATS - 1, RETURN_BEATS - 1, 1, 64, 64, 64, 64,
                           RETURN_BEATS - 1, RETURN_BEATS - 1, 64, 64, RETURN_BEATS - 1};
    int own_tags [17] = '{TAG_GENERATION, TAG_GENERATION, TAG_GENERATION, TAG_GENERATION, TAG_GENERATION,
                          TAG_GENERATION, TAG_GENERATION, TAG_GENERATION, TAG_LIVE, TAG_LIVE, TAG_COMPLETE, TAG_STALE,
                          TAG_FREE, TAG_GENERATION, TAG_GENERATION, TAG_GENERATION, TAG_GENERATION};
    int own_gaps [17] = '{0, 0, 0, 5, 0, 3, 0, 0, 0, 2, 0, 0, 0, 0, 0, 0, 0};
    int own_resets [17] = '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 100, 20, 64};
    string own_names [17] = '{"own return of one beat, behind the head", "own return of one beat, head slot",
                              "own return, rret_last on beat 1, head slot",
                              "own return, rret_last on beat 64 after a gap of 5",
                              "own return, rret_last on beat 128",
                              "own return, beat 129 without rret_last after a gap of 3",
                              "own return, beat 129 without rret_last, head slot",
                              "own return, other generation on beat 1",
                              "own return, beat 64 names the live head slot",
                              "own return on the head slot, beat 64 names live slot 1 after a gap of 2",
                              "own return on the head slot, beat 64 names slot 1 complete and waiting for release",
                              "own return on the head slot, beat 64 carries the tag of stale slot 2",
                              "own return, beat 129 names free slot 5",
                              "own return on the head slot, other generation on beat 129",
                              "own return, other generation on beat 64, core reset at beat 100",
                              "own return, core reset at beat 20, rret_last on beat 64",
                              "own return on the head slot, core reset at beat 64, beat 129 without rret_last"};

    // stale returns and foreign units: stale, of the other generation for live slot 0, fault, beat, gap
    bit dropped_stale [7] = '{1, 1, 1, 0, 0, 0, 0};
    bit dropped_live [7] = '{0, 0, 0, 0, 0, 1, 1};
    int dropped_faults [7] = '{FAULT_EARLY, FAULT_OTHER, FAULT_NO_LAST, FAULT_EARLY, FAULT_NO_LAST, FAULT_OTHER,
                               FAULT_OTHER};
    int dropped_beats [7] = '{64, 1, RETURN_BEATS - 1, 0, RETURN_BEATS - 1, RETURN_BEATS - 1, 64};
    int dropped_gaps [7] = '{0, 0, 2, 0, 6, 0, 0};
    string dropped_names [7] = '{"stale return, rret_last on beat 64", "stale return, other generation on beat 1",
                                 "stale return, beat 129 without rret_last",
                                 "foreign unit of one beat for free slot 5",
                                 "foreign unit for free slot 5, beat 129 without rret_last",
                                 "foreign unit of the other generation, beat 129 carries the live read's tag",
                                 "foreign unit of the other generation, beat 64 carries the live read's tag"};
    number = 0;
    framing_trace = 1;
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    queue_copy(64'h50_0000, 64'h40_0000, 8 * SLOT_COUNT);
    wait_quiet("framing: every slot written");

    // STATUS.PROTOCOL at its edge
    protocol_calibrate(number);
    number += 8;
    foreach (edge_kinds[index]) begin
      protocol_edge_case(number, edge_kinds[index], edge_faults[index], edge_beats[index], edge_gaps[index],
                         edge_names[index]);
      number += 2;
    end

    // a slot's own return: early end, missing last, another tag, on the head slot or behind it, with core resets
    foreach (own_names[index])
      own_fault_case(number++, own_head[index], own_faults[index], own_beats[index], own_tags[index], own_gaps[index],
                     own_resets[index], own_names[index]);
    retry_case(number++, "P7: 130 beats without rret_last, then the same tag at the next edge");

    // the return of a stale read and foreign units
    foreach (dropped_names[index])
      dropped_fault_case(number++, dropped_stale[index], dropped_live[index], dropped_faults[index],
                         dropped_beats[index], dropped_gaps[index], dropped_names[index]);

    // the worked cases of an abandoned read
    for (int next = NEXT_LIVE; next <= NEXT_RESET_STALE; next++) begin
      foreach (beats[index]) begin
        if (next >= NEXT_RESET_READ && (index == 0 || index == 3))
          continue;
        abandoned_case(number++, beats[index], next,
                       $sformatf("read on slot 2 abandoned after %0d beats, then %s", beats[index], next_names[next]));
      end
    end

    // A second framing fault before the port is back in step. The core clock drifts against pclk by a few
    // femtoseconds a cycle, so the sampling distance of a register read is found again for the PROTOCOL edge.
    probe_phase = -1;
    protocol_calibrate(number);
    number += 8;
    return_inside_open_unit_case(number++, 1, 64, 2,
                                 "counterexample 7: A abandoned after 1 beat, B's 64-beat return inside its unit");
    return_inside_open_unit_case(number++, 65, 65, 3,
                                 "counterexample 7: A abandoned after 65 beats, B's 65-beat return inside its unit");
    return_inside_open_unit_case(number++, 1, 1, 0,
                                 "counterexample 7: A abandoned after 1 beat, B's one-beat return inside its unit");
    split_foreign_unit_case(number++, 2, 1,
                            "counterexample 8: A abandoned after 2 beats, foreign unit for slot 3, R at its beat 1");
    split_foreign_unit_case(number++, 65, 64,
                            "counterexample 8: A abandoned after 65 beats, foreign unit for slot 3, R at its beat 64");
    framing_trace = 0;
    traffic(10, 10, 10, 10, 10, ORDER_RANDOM);
  endtask

  // broken framing at random, with foreign units and core resets, on random commands two at a time
  task automatic run_framing();
    traffic(0, 0, 0, 0, 0, ORDER_IN);
    queue_copy(64'h50_0000, 64'h40_0000, 8 * SLOT_COUNT);
    wait_quiet("framing: every slot written");
    traffic(20, 30, 30, 30, 20, ORDER_RANDOM);
    for (int round = 0; round < 12; round++) begin
      for (int index = 0; index < 2; index++)
        random_command(64'h1_0000, 3000, longint'(64'h8_0000) + 4096 * round, 3000, 3, 24, rng.chance(50));
      wait_quiet("broken framing at random");
      check_registers("broken framing at random");
    end
    $display("units with broken framing at the backend: %0d early rret_last, %0d without rret_last, %0d with another tag, %0d abandoned; malformed map units at the port %0d",
             malformed_kinds[0], malformed_kinds[1], malformed_kinds[2], malformed_kinds[3], malformed_units);
    if (malformed_kinds[0] == 0 || malformed_kinds[1] == 0 || malformed_kinds[2] == 0 || malformed_kinds[3] == 0)
      fail("the rate of broken framing left one of its kinds untried");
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
    slots = new;
    if (!$value$plusargs("low=%d", start_low))
      start_low = 0;
    if (!$value$plusargs("head=%d", head_cases))
      head_cases = 0;

    // the rate draws from its own stream, so the command and traffic draws keep their sequence
    if (!$value$plusargs("foreign=%d", foreign_percent))
      foreign_percent = 0;
    foreign_rng = new(seed + 1000);
    if (!$value$plusargs("resets=%d", reset_percent))
      reset_percent = 0;
    if (!$value$plusargs("malformed=%d", malformed_percent))
      malformed_percent = 0;
    malformed_rng = new(seed + 2000);
    $display("test %s seed %0d low %0d foreign %0d", test_name, seed, start_low, foreign_percent);
    power_on_reset();
    fork
      random_core_resets();
    join_none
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
      "foreign":
        run_foreign();
      "framing":
        run_framing();
      "rate":
        run_rate();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet("end of test");
    check_registers("end of test");
    $display("descriptor intake: %0d descriptors checked, %0d of them opened by a header that interrupts a command; %0d cycles with a range beat held back near a rate switch, %0d while four interrupted commands wait",
             intake_checked, intake_interrupts_checked, intake_excused, intake_queue_excused);
    if (foreign_percent > 0) begin
      $display("units of the other generation: %0d ahead of a live read's own return, %0d after the return of the slot's previous read",
               foreign_before, foreign_after);
      $display("foreign units for a free slot %0d, for a stale slot %0d; core resets in map units %0d", foreign_free,
               foreign_stale, random_resets);
      if (foreign_before == 0 || foreign_after == 0 || foreign_free == 0 ||
          (reset_percent > 0 && (foreign_stale == 0 || random_resets == 0)))
        fail("the rate of foreign units and core resets left one of their kinds untried");
    end
    finish_test();
  end

endmodule
