include = ["signoff/heliotrope_sce.limits.toml", "signoff/heliotrope_sce_common.toml"]
design = "design.json"

# The released block is release 1.1's with the metal-only change; a run on a copy of the layout takes
# -D layout=FOLDER and -D base=FOLDER
[vars]
layout = "build/flow"
base = "build/base"

# synth is the synthesis of the changed RTL, which the changed block must equal
[files]
synth = "$layout/synth/heliotrope_sce.v"
def = "$layout/eco_metal.def"
gds = "$layout/eco_metal.gds"

# Against release 1.1's block: the change moves one input pin and routes two nets, so the cells, their places,
# the tree, the pins and the outline stay, and so do the layers that the change does not touch
# (build/flow/reports/eco_metal/masks.rpt lists the changed ones).
[frozen]
start = "$base/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 is a metal-only change of release 1.1's routed block"

# the change gives away no margin of release 1.1 and adds or moves no cell
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

