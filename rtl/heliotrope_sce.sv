module heliotrope_sce
  import sce_pkg::*;
(
  // clocks and resets
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // command descriptors
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_first,
  input  logic [127:0] cmd_data,

  // read requests
  output logic         rreq_valid,
  input  logic         rreq_ready,
  output logic [71:0]  rreq_data,

  // map updates
  output logic         mupd_valid,
  input  logic         mupd_ready,
  output logic [95:0]  mupd_data,

  // read returns
  input  logic         rret_valid,
  output logic         rret_ready,
  input  logic [255:0] rret_data,
  input  logic [4:0]   rret_tag,
  input  logic         rret_last,
  input  logic         rret_error,

  // program data
  output logic         prog_valid,
  input  logic         prog_ready,
  output logic [255:0] prog_data,
  output logic         prog_first,
  output logic         prog_last,

  // configuration
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic core_clk;
  logic core_reset;
  logic core_por;
  logic core_hold;
  logic [2:0] prchk_mask;
  logic core_idle;

  // clock root, resets, registers
  logic error_valid;
  logic [47:0] error_lba;
  logic [3:0] error_cause;
  logic reject_seen;
  logic protocol_error;
  logic return_dropped;
  logic command_retired;
  logic copied_valid;
  logic [3:0] copied_count;

  sce_control u_control (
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

  // command unit
  logic cmd_ready_unit;
  logic rreq_valid_unit;
  logic generation;
  logic [SLOTS-1:0] slot_free;
  logic issue_valid;
  logic [SLOT_BITS-1:0] issue_slot;
  logic context_valid;
  logic context_ready;
  read_context_t read_context;
  logic command_idle;

  sce_command_unit u_command (
    .clk(core_clk),
    .reset(core_reset),
    .hold(core_hold),
    .test_enable(scan_en),
    .prchk_mask(prchk_mask),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready_unit),
    .cmd_first(cmd_first),
    .cmd_data(cmd_data),
    .rreq_valid(rreq_valid_unit),
    .rreq_ready(rreq_ready),
    .rreq_data(rreq_data),
    .generation(generation),
    .slot_free(slot_free),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .context_valid(context_valid),
    .context_ready(context_ready),
    .read_context(read_context),
    .command_retired(command_retired),
    .reject_seen(reject_seen),
    .idle(command_idle)
  );

  // reorder buffer
  logic rret_ready_unit;
  logic release_valid;
  logic release_ready;
  logic [255:0] release_data;
  logic release_pi;
  logic release_first;
  logic release_last;
  logic release_error;
  logic reorder_idle;

  sce_reorder_buffer u_reorder (
    .clk(core_clk),
    .reset(core_reset),
    .por(core_por),
    .hold(core_hold),
    .test_enable(scan_en),
    .rret_valid(rret_valid),
    .rret_ready(rret_ready_unit),
    .rret_data(rret_data),
    .rret_tag(rret_tag),
    .rret_last(rret_last),
    .rret_error(rret_error),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .generation(generation),
    .slot_free(slot_free),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_data(release_data),
    .release_pi(release_pi),
    .release_first(release_first),
    .release_last(release_last),
    .release_error(release_error),
    .return_dropped(return_dropped),
    .protocol_error(protocol_error),
    .idle(reorder_idle)
  );

  // realigner
  logic block_valid;
  logic block_ready;
  logic [255:0] block_data;
  logic [3:0] block_beat;
  logic [47:0] block_lba;
  logic [1:0] block_frame;
  logic block_copied;
  logic [63:0] block_pi;
  logic block_error;
  logic block_command_first;
  logic block_command_last;
  logic [15:0] block_cid;
  logic block_reject;
  logic realigner_idle;

  sce_realigner u_realigner (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_data(release_data),
    .release_pi(release_pi),
    .release_first(release_first),
    .release_last(release_last),
    .release_error(release_error),
    .context_valid(context_valid),
    .context_ready(context_ready),
    .read_context(read_context),
    .block_valid(block_valid),
    .block_ready(block_ready),
    .block_data(block_data),
    .block_beat(block_beat),
    .block_lba(block_lba),
    .block_frame(block_frame),
    .block_copied(block_copied),
    .block_pi(block_pi),
    .block_error(block_error),
    .block_command_first(block_command_first),
    .block_command_last(block_command_last),
    .block_cid(block_cid),
    .block_reject(block_reject),
    .error_valid(error_valid),
    .error_lba(error_lba),
    .error_cause(error_cause),
    .idle(realigner_idle)
  );

  // packer
  logic prog_valid_unit;
  logic mupd_valid_unit;
  logic packer_idle;

  sce_packer u_packer (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .block_valid(block_valid),
    .block_ready(block_ready),
    .block_data(block_data),
    .block_beat(block_beat),
    .block_lba(block_lba),
    .block_frame(block_frame),
    .block_copied(block_copied),
    .block_pi(block_pi),
    .block_error(block_error),
    .block_command_first(block_command_first),
    .block_command_last(block_command_last),
    .block_cid(block_cid),
    .block_reject(block_reject),
    .prog_valid(prog_valid_unit),
    .prog_ready(prog_ready),
    .prog_data(prog_data),
    .prog_first(prog_first),
    .prog_last(prog_last),
    .mupd_valid(mupd_valid_unit),
    .mupd_ready(mupd_ready),
    .mupd_data(mupd_data),
    .command_retired(command_retired),
    .copied_valid(copied_valid),
    .copied_count(copied_count),
    .idle(packer_idle)
  );

  assign core_idle = command_idle & reorder_idle & realigner_idle & packer_idle;

  // no handshake completes while the core is in reset
  assign cmd_ready = cmd_ready_unit & ~core_reset;
  assign rreq_valid = rreq_valid_unit & ~core_reset;
  assign rret_ready = rret_ready_unit & ~core_reset;
  assign prog_valid = prog_valid_unit & ~core_reset;
  assign mupd_valid = mupd_valid_unit & ~core_reset;

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
