include = ["signoff/lbm_tile.limits.toml", "signoff/lbm_tile.bumps.toml"]
name = "lbm_tile_a1"
design = "designs/lbm_tile_a1.json"
patience = 8

# Revision A1 changes no layer of the top: the tile of A0 with the A1 partition's views, and its GDS streamed
# with the A1 partition's.
[vars]
tile = "build/lbm_tile"
tile_a1 = "build/a1/lbm_tile"

[files]
synth = "build/lbm_tile/synth.v"
odb = "$tile/final.odb"
gds = "$tile_a1/final.gds"

[frozen]
start = "$tile/final.odb"
keep = ["ports", "netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "A1 changes no layer of the top"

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
lef = "build/a1/lbm_part/views/lbm_part.lef"
gds = "build/a1/lbm_part/final.gds"
lib = { slow = "build/a1/lbm_part/views/lbm_part_slow.lib", fast = "build/a1/lbm_part/views/lbm_part_fast.lib", typical = "build/a1/lbm_part/views/lbm_part_typical.lib" }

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

# The NoC bridge's handshake between clk_core and clk_noc (interface specification, NoC bridge): each
# side's up and cleared flags and each asynchronous FIFO's Gray-coded pointers enter the other domain through
# a two-stage synchronizer (lbm_sync2, first stage meta).
[[crossing]]
scheme = "synchroniser"
from = ["u_noc_bridge.core_up", "u_noc_bridge.core_ok", "u_noc_bridge.noc_ok", "u_noc_bridge.u_inbound.read_gray", "u_noc_bridge.u_inbound.write_gray", "u_noc_bridge.u_outbound.read_gray", "u_noc_bridge.u_outbound.write_gray"]
reason = "link-up flags and Gray-coded FIFO pointers, each into a two-stage synchronizer"

# The FIFO words are written in one domain and read in the other. A word is read only after the write
# pointer that covers it has come through the synchronizer, so the read side's select follows from it.
[[crossing]]
scheme = "qualified"
from = ["u_noc_bridge.u_outbound.g_entry[*].stored", "u_noc_bridge.u_inbound.g_entry[*].stored"]
to = ["u_noc_bridge.u_outbound.rd_data", "u_noc_bridge.u_inbound.rd_data"]
reason = "asynchronous FIFO words, read only behind the synchronized write pointer"

# Scan, test, clock and reset ports in both modes, and every port in shift, against the tighter of the two
# outside budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
