include = "signoff/lbm_part.limits.toml"
design = "designs/lbm_part.json"
patience = 4

# The layout folder; make signoff points it at an empty one when the flow stops before the GDS.
[vars]
part = "build/lbm_part"

[files]
synth = "build/lbm_part/synth.v"
odb = "$part/final.odb"
gds = "$part/final.gds"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["seq_status[3]"]
reason = "Bit 3 of the status word is the saturation flag, reserved and read as 0 in revision A0. The A1 respin sets it when a population saturates the storage format."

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
