# ====================================================================
# cpart_fix.toml
# Engine top sign-off after the functional ECO
# ====================================================================

include  = ["signoff/cpart.limits.toml", "signoff/cpart_sources.toml", "signoff/cpart_fix_frozen.toml"]
design   = "designs/cpart_fix.json"
patience = 3

# ------------------------------ files -----------------------------

# The patched RTL, synthesized with the frozen script, is the reference.
[files]
synth = "build/cpart_fix/synth.v"
def   = "build/cpart_fix/6_final.def"
gds   = "build/cpart_fix/6_final.gds"

# The IR feed points, taken again from the ECO's grid
[[rebuilt]]
committed = "signoff/cpart_sources.toml"
built     = "build/cpart_fix/cpart_sources.toml"

# The [frozen] table lists the ECO's changes by name, so the ECO stage
# writes it and the committed copy must equal the built one.
[[rebuilt]]
committed = "signoff/cpart_fix_frozen.toml"
built     = "build/cpart_fix/cpart_fix_frozen.toml"

# ----------------------------- corners ----------------------------

# The ECO starts from the kit update's database and keeps its
# extraction rules at every corner.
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
model = ["build/fix/tb/fakeram_256x64.sv"]

# The tile after its functional ECO, one abstract for all eight instances
[[macro]]
name = "cpart_tile"
lef  = "build/cpart_tile_fix/abstract/cpart_tile.lef"
gds  = "build/cpart_tile_fix/6_final.gds"
lib  = { SS = "build/cpart_tile_fix/abstract/cpart_tile_SS.lib", TT = "build/cpart_tile_fix/abstract/cpart_tile_TT.lib", FF = "build/cpart_tile_fix/abstract/cpart_tile_FF.lib" }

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
reason = "scan flops are swapped in and the chains stitched by the layout flow, which also rewires scan_out, and the ECO links each new register into the nearest chain of its clock"

# ------------------------------ power -----------------------------

# Each tile counts at the power of its own run
[power]
mode   = "func"
corner = "TT"
