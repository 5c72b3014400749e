include = ["signoff/lbm_tile.limits.toml", "signoff/lbm_tile.bumps.toml"]
design = "designs/lbm_tile.json"
patience = 8

# A trial tile, built on the partition's views of an earlier stage, has a folder of its own:
# signoff run signoff/lbm_tile.toml -D tile=build/lbm_tile_on_5_cts
[vars]
tile = "build/lbm_tile"

[files]
synth = "build/lbm_tile/synth.v"
odb = "$tile/final.odb"
gds = "$tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbm_tile.shift.sdc"]

[power]
mode = "func"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "lbm_part"
lef = "build/lbm_part/views/lbm_part.lef"
gds = "build/lbm_part/final.gds"
lib = { slow = "build/lbm_part/views/lbm_part_slow.lib", fast = "build/lbm_part/views/lbm_part_fast.lib", typical = "build/lbm_part/views/lbm_part_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_noc_n"]
modes = ["func"]
reason = "asynchronous assertion, released by a two-stage synchronizer in each domain"

# Scan, test, clock and reset ports in both modes, and every port in shift, against the tighter of the two
# outside budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
