`timescale 1ns/1ps

module sce_scan_shift_tb;
  import sce_scan_chains_pkg::*;

  // the specification's longest chain
  localparam int LONGEST_ALLOWED = 800;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime SETTLE = 20.0;
  localparam int WINDOW = 32;
  localparam int CYCLES = MAX_LENGTH + WINDOW;
  localparam int SHOWN_PER_CHAIN = 5;

  // ports
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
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

  sce_scan_chain_probe probe ();

  bit stream [CHAINS][CYCLES];
  int output_checks = 0;
  int state_checks = 0;
  int failures = 0;
  int chain_failures [CHAINS];

  task automatic report_miss(input int chain, input string what, input logic seen, input logic expected, input int cycle);
    chain_failures[chain] = chain_failures[chain] + 1;
    failures = failures + 1;
    if (chain_failures[chain] <= SHOWN_PER_CHAIN) begin
      $display("FAIL: chain %0d, %s: %b after shift cycle %0d, expected %b", chain, what, seen, cycle, expected);
    end
  endtask

  initial begin
    logic expected;

    // chains against the ports and the specification
    $display("FIGURE scan_chains %0d", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FIGURE scan_chain_length %0d %0d (%s)", chain, LENGTH[chain], (LENGTH[chain] % 2) ? "scan_out inverted" : "scan_out not inverted");
      chain_failures[chain] = 0;
    end
    $display("FIGURE scan_longest_chain %0d", MAX_LENGTH);
    if (CHAINS != $bits(scan_in)) begin
      $display("FAIL: %0d chains for %0d scan_in ports", CHAINS, $bits(scan_in));
      failures = failures + 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((LENGTH[chain] < 1) || (LENGTH[chain] > LONGEST_ALLOWED)) begin
        $display("FAIL: chain %0d holds %0d flops, the limit is %0d", chain, LENGTH[chain], LONGEST_ALLOWED);
        failures = failures + 1;
      end
    end

    // one random bit for each chain and cycle
    foreach (stream[chain, cycle]) begin
      stream[chain][cycle] = $urandom_range(1);
    end

    // SHIFT with clk_a, clk_b and pclk held low; scan_mode opens the scan clock gates
    #(SETTLE);

    // Bit k-1 enters before edge k. After edge k the flop at position p holds bit k-1-p in Q,
    // inverted at odd positions, and QN is the inverse; scan_out is the last QN.
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle - 1];
      end
      #(SCAN_HALF);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;

      // scan_out, from the cycle in which the first bit arrives
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = stream[chain][cycle - LENGTH[chain]] ^ (LENGTH[chain] % 2);
          output_checks = output_checks + 1;
          if (scan_out[chain] !== expected) begin
            report_miss(chain, "scan_out", scan_out[chain], expected, cycle);
          end
        end
      end

      // every member in its position, over the last cycles
      if (cycle > CYCLES - WINDOW) begin
        probe.capture();
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            expected = stream[chain][cycle - 1 - position] ^ ((position % 2) == 0);
            state_checks = state_checks + 1;
            if (probe.state[chain][position] !== expected) begin
              report_miss(chain, $sformatf("position %0d (%s) QN", position, probe.name[chain][position]),
                          probe.state[chain][position], expected, cycle);
            end
          end
        end
      end
    end

    // summary
    $display("FIGURE scan_shift_cycles %0d", CYCLES);
    $display("FIGURE scan_output_checks %0d", output_checks);
    $display("FIGURE scan_state_checks %0d", state_checks);
    $display("FIGURE scan_shift_mismatches %0d", chain_failures.sum());
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_failures[chain] > 0) begin
        $display("FAIL: chain %0d, %0d mismatches", chain, chain_failures[chain]);
      end
    end
    if ((output_checks == 0) || (state_checks == 0)) begin
      $display("FAIL: nothing was checked");
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
