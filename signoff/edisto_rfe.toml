include = "signoff/edisto_rfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/edisto_rfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/edisto_rfe/base/6_final.odb"
gds = "build/flow/results/asap7/edisto_rfe/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/edisto_rfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edisto_rfe_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/fakeram_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"
