# ====================================================================
# cpart_fast.toml
# Engine top sign-off of the 1.2 GHz grade
# ====================================================================

include  = ["signoff/cpart_fast.limits.toml", "signoff/cpart_sources.toml"]
design   = "designs/cpart_fast.json"
patience = 3

# ------------------------------ files -----------------------------

[files]
synth = "build/cpart_fast/synth.v"
def   = "build/cpart_fast/6_final.def"
gds   = "build/cpart_fast/6_final.gds"

# ----------------------------- frozen -----------------------------

# The grade is a drop-in for release 1.3's top: die, ports, pin shapes
# and pin order are held to its spare base.
[frozen]
start = "build/cpart_spare/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# The IR feed points of the grade's grid
[[rebuilt]]
committed = "signoff/cpart_sources.toml"
built     = "build/cpart_fast/cpart_sources.toml"

# ----------------------------- corners ----------------------------

# The grade is built on the updated kit, with its extraction rules at
# every corner.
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
sdc  = ["constraints/cpart_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpart_shift.sdc"]

# ----------------------------- macros -----------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["build/fast/tb/fakeram_256x64.sv"]

# The grade's tile, one abstract for all eight instances
[[macro]]
name = "cpart_tile"
lef  = "build/cpart_tile_fast/abstract/cpart_tile.lef"
gds  = "build/cpart_tile_fast/6_final.gds"
lib  = { SS = "build/cpart_tile_fast/abstract/cpart_tile_SS.lib", TT = "build/cpart_tile_fast/abstract/cpart_tile_TT.lib", FF = "build/cpart_tile_fast/abstract/cpart_tile_FF.lib" }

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
reason = "scan flops are swapped in and the chains stitched by the layout flow, which also rewires scan_out, and spare flops are in no chain"

# ------------------------------ power -----------------------------

# Each tile counts at the power of its own run
[power]
mode   = "func"
corner = "TT"
