# ====================================================================
# cpart_eco.toml
# Engine top sign-off after the kit update ECO
# ====================================================================

include  = ["signoff/cpart.limits.toml", "signoff/cpart_sources.toml"]
design   = "design.json"
patience = 3

# ------------------------------ files -----------------------------

# The ECO changes no logic, so the frozen synthesis stays the reference.
[files]
synth = "build/cpart/synth.v"
def   = "build/cpart_eco/6_final.def"
gds   = "build/cpart_eco/6_final.gds"

# The IR feed points, taken again from the ECO's grid
[[rebuilt]]
committed = "signoff/cpart_sources.toml"
built     = "build/cpart_eco/cpart_sources.toml"

# ----------------------------- corners ----------------------------

# Wire capacitance of the kit update, 12% up on M1 to M3 and 8% on M4
# to M7, in extraction rules derived from the installed kit at build
# time
[[corner]]
name = "SS"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit_update/rcx_patterns.rules"

# ------------------------------ modes -----------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cpart_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpart_shift.sdc"]

# ----------------------------- macros -----------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# The tile after its own ECO, one abstract for all eight instances
[[macro]]
name = "cpart_tile"
lef  = "build/cpart_tile_eco/abstract/cpart_tile.lef"
gds  = "build/cpart_tile_eco/6_final.gds"
lib  = { SS = "build/cpart_tile_eco/abstract/cpart_tile_SS.lib", TT = "build/cpart_tile_eco/abstract/cpart_tile_TT.lib", FF = "build/cpart_tile_eco/abstract/cpart_tile_FF.lib" }

# ---------------------------- structure ---------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and the interface specification ignores its bits 1:0"

# ---------------------------- crossings ---------------------------

# Four-phase register handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q"]
reason = "request of the register port, reg_clk to clk, into u_reg_port.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.clk_ack_q"]
reason = "acknowledge of the register port, clk to reg_clk, into u_reg_port.u_sync_ack"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.field_q"]
reason = "write, address and data fields held through the transfer, taken into access_* under the clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_hold_q"]
reason = "read data held until the request falls, taken into reg_rdata under the clock gate that the synchronized acknowledge enables"

# ------------------------------ scan ------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow, which also rewires scan_out"

# ----------------------------- frozen -----------------------------

# The die, the pins and the eight tile instances stay where the frozen
# top has them. Standard cells may change: banned cells are swapped or
# rebuilt as pairs, setup repair resizes a few gates and two flops, and
# the legalizer moves these among the others, which stay locked.
[frozen]
start  = "build/cpart/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_*_", "remap*", "rebuffer*", "u_col_in.skid_count_q*"]
reason = "standard cells that the ECO swapped, resized or added, and the cells that legalization moved to make room for them (synthesis gates _N_, repair cells remap* and rebuffer*, and one flop of u_col_in that the legalizer shifted by 0.32 um); the tile instances match no pattern and stay fixed"

# ------------------------------ power -----------------------------

# Each tile counts at the power of its own run
[power]
mode   = "func"
corner = "TT"
