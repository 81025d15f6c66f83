include = ["signoff/heliotrope_sce.limits.toml", "signoff/heliotrope_sce_common.toml"]
design = "design.json"

# the released block, which the 1.3 GHz grade judges too; a run on a copy of the layout takes -D layout=FOLDER,
# and one on another stage's database -D block=STAGE
[vars]
layout = "build/flow"
block = "final"

[files]
synth = "$layout/synth/heliotrope_sce.v"
def = "$layout/$block.def"
gds = "$layout/$block.gds"

# margins of the 1.2 GHz grade on the layout closed for 1.3 GHz
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# modes
[[mode]]
name = "FULL"
sdc = ["constraints/heliotrope_sce_full.sdc"]

[[mode]]
name = "LOW"
sdc = ["constraints/heliotrope_sce_low.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/heliotrope_sce_shift.sdc"]

# hand-off views kept in handoff/, each equal to the one that make handoff has just built
[[rebuilt]]
committed = "handoff/heliotrope_sce.lef"
built = "build/handoff/heliotrope_sce.lef"

[[rebuilt]]
committed = "handoff/heliotrope_sce_full_SS.lib"
built = "build/handoff/heliotrope_sce_full_SS.lib"

[[rebuilt]]
committed = "handoff/heliotrope_sce_full_FF.lib"
built = "build/handoff/heliotrope_sce_full_FF.lib"

[[rebuilt]]
committed = "handoff/heliotrope_sce_low_SS.lib"
built = "build/handoff/heliotrope_sce_low_SS.lib"

[[rebuilt]]
committed = "handoff/heliotrope_sce_low_FF.lib"
built = "build/handoff/heliotrope_sce_low_FF.lib"

[[rebuilt]]
committed = "handoff/heliotrope_sce_full_SS.sdc"
built = "build/handoff/heliotrope_sce_full_SS.sdc"

[[rebuilt]]
committed = "handoff/heliotrope_sce_full_FF.sdc"
built = "build/handoff/heliotrope_sce_full_FF.sdc"

[[rebuilt]]
committed = "handoff/heliotrope_sce_low_SS.sdc"
built = "build/handoff/heliotrope_sce_low_SS.sdc"

[[rebuilt]]
committed = "handoff/heliotrope_sce_low_FF.sdc"
built = "build/handoff/heliotrope_sce_low_FF.sdc"

[[rebuilt]]
committed = "handoff/heliotrope_sce_shift_SS.sdc"
built = "build/handoff/heliotrope_sce_shift_SS.sdc"

[[rebuilt]]
committed = "handoff/heliotrope_sce_shift_FF.sdc"
built = "build/handoff/heliotrope_sce_shift_FF.sdc"

[[rebuilt]]
committed = "handoff/pin_order_north.txt"
built = "build/handoff/pin_order_north.txt"

[[rebuilt]]
committed = "handoff/pin_order_south.txt"
built = "build/handoff/pin_order_south.txt"

[[rebuilt]]
committed = "handoff/pin_order_west.txt"
built = "build/handoff/pin_order_west.txt"

# broken framing at random, beside the design's twelve runs, which are the most that the bench may have; it counts
# for coverage and mutants, and the directed cases of broken framing are in the errors run
[[extra_bench]]
top = "heliotrope_sce_tb"
files = ["tb/sce_tb_pkg.sv", "tb/sce_reference_model.sv", "tb/heliotrope_sce_tb.sv"]
plusargs = ["+test=framing +seed=13 +malformed=20 +foreign=20 +resets=10"]
timescale = "1ns/1fs"

# faults of the design review
[[fault]]
patch = "tests/faults/r1_old_read_no_wait.patch"
fails = "bench:run/test=unaligned,seed=3"

[[fault]]
patch = "tests/faults/r1_no_old_read.patch"
fails = "bench:run/test=unaligned,seed=3"

[[fault]]
patch = "tests/faults/r3_pi_on_phase.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/r5_reset_closes_gate.patch"
fails = "bench:run/test=reset,seed=6"

[[fault]]
patch = "tests/faults/r6_select_reset_by_presetn.patch"
fails = "bench:run/test=rate,seed=8"

[[fault]]
patch = "tests/faults/r7_switch_without_idle.patch"
fails = "bench:run/test=rate,seed=8"

[[fault]]
patch = "tests/faults/r8_tag_without_generation.patch"
fails = "bench:run/test=reset,seed=6"

[[fault]]
patch = "tests/faults/r8_generation_not_compared.patch"
fails = "bench:run/test=errors,seed=5"

[[fault]]
patch = "tests/faults/s1_flags_cleared_by_core_reset.patch"
fails = "bench:run/test=reset,seed=6"

[[fault]]
patch = "tests/faults/s2_range_beat_as_header.patch"
fails = "bench:run/test=reset,seed=6"

[[fault]]
patch = "tests/faults/s3_update_before_prog_last.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s5_core_reset_not_synchronized.patch"
fails = "bench:run/test=reset,seed=6"

# outcomes of the read return table
[[fault]]
patch = "tests/faults/protocol_outstanding_only.patch"
fails = "bench:run/test=errors,seed=5"

[[fault]]
patch = "tests/faults/protocol_on_stale_slot.patch"
fails = "bench:run/test=reset,seed=6"

[[fault]]
patch = "tests/faults/slot_lost_at_reset_start.patch"
fails = "bench:run/test=reset,seed=6"

# foreign map units classed at their first beat
[[fault]]
patch = "tests/faults/release_13_last_beat.patch"
fails = "bench:run/test=foreign,seed=12,foreign=20,resets=10,head=1"

[[fault]]
patch = "tests/faults/foreign_unit_frees_slot.patch"
fails = "bench:run/test=foreign,seed=12,foreign=20,resets=10,head=1"

[[fault]]
patch = "tests/faults/stale_either_generation.patch"
fails = "bench:run/test=foreign,seed=12,foreign=20,resets=10,head=1"

[[fault]]
patch = "tests/faults/issue_counts_at_first_beat.patch"
fails = "bench:run/test=foreign,seed=12,foreign=20,resets=10,head=1"

# framing of map units (release 1.5)
[[fault]]
patch = "tests/faults/release_14_framing.patch"
fails = "bench:run/test=errors,seed=5"

[[fault]]
patch = "tests/faults/count_cleared_by_core_reset.patch"
fails = "bench:run/test=errors,seed=5"

[[fault]]
patch = "tests/faults/other_tag_without_generation.patch"
fails = "bench:run/test=errors,seed=5"

[[fault]]
patch = "tests/faults/other_tag_written_to_named_slot.patch"
fails = "bench:run/test=errors,seed=5"

[[fault]]
patch = "tests/faults/unit_frees_without_completing.patch"
fails = "bench:run/test=errors,seed=5"

[[fault]]
patch = "tests/faults/same_edge_end_at_last_only.patch"
fails = "bench:run/test=errors,seed=5"

# descriptor intake bound
[[fault]]
patch = "tests/faults/intake_header_before_table_free.patch"
fails = "bench:run/test=cases,seed=9"

# a header that interrupts a command
[[fault]]
patch = "tests/faults/intake_interrupt_waits_for_loaded.patch"
fails = "bench:run/test=cases,seed=9"
