include = ["signoff/heliotrope_sce_1300.limits.toml", "signoff/heliotrope_sce_common.toml"]
design = "design_1300.json"

# the 1.3 GHz grade judges the same block as heliotrope_sce; a run on a copy of the layout takes -D layout=FOLDER,
# and one on another stage's database -D block=STAGE
[vars]
layout = "build/flow"
block = "final"

[files]
synth = "$layout/synth/heliotrope_sce.v"
def = "$layout/$block.def"
gds = "$layout/$block.gds"

# margins of the 1.3 GHz grade: room on the tightest paths for a later metal-only change
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# modes
[[mode]]
name = "FULL"
sdc = ["constraints/heliotrope_sce_1300_full.sdc"]

[[mode]]
name = "LOW"
sdc = ["constraints/heliotrope_sce_1300_low.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/heliotrope_sce_1300_shift.sdc"]
