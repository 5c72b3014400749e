include = "signoff/lbm_part.limits.toml"
name = "lbm_part_a1"
design = "designs/lbm_part_a1.json"
patience = 4

# The layout folder; make signoff points it at an empty one when the flow stops before the GDS.
[vars]
part_a1 = "build/a1/lbm_part"

[files]
synth = "build/a1/lbm_part/synth.v"
odb = "$part_a1/final.odb"
gds = "$part_a1/final.gds"

# A metal-only change of the A0 database (build/lbm_part/final.odb): the same cells in the same places,
# the same pins, outline and clock tree.
[frozen]
start = "build/lbm_part/final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision A1 is a metal-only ECO that rewires spare cells of A0"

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

# TARGETS OF THE RESPIN
# A1 adds, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["sw_out_head[24]"]
reason = "Top bit of the source port field. Partitions are switch ports 0 to 7, so it is always 0."

[[allow]]
what = "unread_input"
names = ["sw_in_head[12]", "sw_in_head[13]", "sw_in_head[14]", "sw_in_head[15]", "sw_in_head[16]"]
reason = "Route field of the flit header. It steers traffic between link ports and is 0 on every flit delivered to a partition."

[[allow]]
what = "unread_input"
names = ["sw_in_head[25]", "sw_in_head[26]", "sw_in_head[27]", "sw_in_head[28]"]
reason = "Destination port field of the flit header. The switch delivers a flit only to the port it names, so the partition does not read it."
