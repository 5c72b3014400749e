include = "signoff/lbm_part.limits.toml"
design = "designs/lbm_part.json"
patience = 4

[files]
synth = "build/lbm_part/synth.v"
odb = "build/lbm_part/final.odb"
gds = "build/lbm_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbm_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbm_part.shift.sdc"]

# Partition ports are registered on both sides; the partition owns half of the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
