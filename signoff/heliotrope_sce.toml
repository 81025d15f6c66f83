include = "signoff/heliotrope_sce.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/heliotrope_sce.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# macros, with models that write as the macro does
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# scan chains are stitched in the layout, so the RTL's tied scan outputs and unread scan inputs differ
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low"
