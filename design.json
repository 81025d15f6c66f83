{
  "top": "heliotrope_sce",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/heliotrope_sce.sv",
    "rtl/sce_apb_registers.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_clock_root.sv",
    "rtl/sce_clock_root_gate.sv",
    "rtl/sce_clock_root_or2.sv",
    "rtl/sce_clock_root_or3.sv",
    "rtl/sce_command_intake.sv",
    "rtl/sce_command_output.sv",
    "rtl/sce_command_sequencer.sv",
    "rtl/sce_command_splitter.sv",
    "rtl/sce_command_unit.sv",
    "rtl/sce_control.sv",
    "rtl/sce_core_registers.sv",
    "rtl/sce_packer.sv",
    "rtl/sce_packer_output.sv",
    "rtl/sce_packer_update.sv",
    "rtl/sce_realigner.sv",
    "rtl/sce_realigner_context_queue.sv",
    "rtl/sce_realigner_guard.sv",
    "rtl/sce_reorder_buffer.sv",
    "rtl/sce_reorder_output_queue.sv",
    "rtl/sce_reorder_pair.sv",
    "rtl/sce_reorder_pi_store.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_sram_128x64.sv",
    "rtl/sce_sram_256x128.sv",
    "rtl/sce_sram_64x256.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_sync_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.833334,
      "target_ns": 0.833334
    },
    {
      "port": "clk_b",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "heliotrope_sce_tb",
    "files": [
      "tb/sce_tb_pkg.sv",
      "tb/sce_reference_model.sv",
      "tb/heliotrope_sce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order +seed=2",
      "+test=unaligned +seed=3",
      "+test=largest +seed=4",
      "+test=errors +seed=5",
      "+test=reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=rate +seed=8",
      "+test=cases +seed=9",
      "+test=order +seed=10 +low=1",
      "+test=order +seed=11 +foreign=5",
      "+test=foreign +seed=12 +foreign=20 +resets=10 +head=1"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/specification.rst",
  "model": "tb/sce_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/heliotrope_sce_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}