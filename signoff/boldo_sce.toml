include = ["signoff/boldo_sce.limits.toml", "signoff/boldo_sce.power.toml"]
design = "design.json"
patience = 4

# The tile's views: routed by default, the placed abstract in CI's early run.
# The tile's model: its final netlist by default; early and bench-only runs,
# which run no gate-level simulation, name its synthesis netlist.
[vars]
tile_views = "build/boldo_tile/views"
tile_model = "build/boldo_tile/final.v"

[files]
synth = "build/boldo_sce/1_synth.v"
odb = "build/boldo_sce/final.odb"
gds = "build/boldo_sce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/boldo_sce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boldo_sce.shift.sdc"]

# Memories: our own behavioural models replace the kit's
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Hardened tile. Gate-level runs of the top take the tile's final netlist:
# its RTL carries an overrun assertion that a random start trips before
# reset has acted.
[[macro]]
name = "boldo_tile"
model = ["$tile_model"]
lef = "$tile_views/boldo_tile.lef"
gds = "build/boldo_tile/final.gds"
lib = { slow = "$tile_views/boldo_tile_slow.lib", typical = "$tile_views/boldo_tile_typical.lib", fast = "$tile_views/boldo_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout, each tile chain entered from its head register"

# Register port: the requested level and the answer level cross through
# two-flop synchronizers. Address, write data and read data are written only
# as their level rises and have no reset, so a reset that drops the level
# while the other side has already sampled it leaves them unchanged until
# that side has taken them.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level_q", "u_reg_port.answer_level_q"]
reason = "four-phase request and answer levels"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write_q", "u_reg_port.hold_addr_q", "u_reg_port.hold_wdata_q", "u_reg_port.answer_data_q"]
reason = "written as the request or answer level rises, not reset, held until the other side has taken them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset pins into their domains' reset synchronizers"

# One steady pass period of the workload gives the activity
[power]
workload = "test=workload"
from_ns = "period_start_ns"
to_ns = "period_end_ns"

# The bump feed points are written by the power-grid stage and committed
[[rebuilt]]
committed = "signoff/boldo_sce.power.toml"
built = "build/boldo_sce/power_sources.toml"
