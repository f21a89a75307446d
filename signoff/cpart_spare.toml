# ====================================================================
# cpart_spare.toml
# Engine top sign-off of the spare base
# ====================================================================

include  = ["signoff/cpart.limits.toml", "signoff/cpart_sources.toml"]
design   = "designs/cpart_fix.json"
patience = 3

# ------------------------------ files -----------------------------

# The spares add no function, so the functional ECO's synthesis of the
# patched RTL stays the reference.
[files]
synth = "build/cpart_fix/synth.v"
def   = "build/cpart_spare/6_final.def"
gds   = "build/cpart_spare/6_final.gds"

# The IR feed points of the functional ECO's grid, which the spare stage
# leaves as it is
[[rebuilt]]
committed = "signoff/cpart_sources.toml"
built     = "build/cpart_fix/cpart_sources.toml"

# ----------------------------- corners ----------------------------

# The spare stage keeps the kit update's extraction rules at every corner.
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

# The tile's spare base, one abstract for all eight instances
[[macro]]
name = "cpart_tile"
lef  = "build/cpart_tile_spare/abstract/cpart_tile.lef"
gds  = "build/cpart_tile_spare/6_final.gds"
lib  = { SS = "build/cpart_tile_spare/abstract/cpart_tile_SS.lib", TT = "build/cpart_tile_spare/abstract/cpart_tile_TT.lib", FF = "build/cpart_tile_spare/abstract/cpart_tile_FF.lib" }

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

# ----------------------------- frozen -----------------------------

# Spares go into free sites of the spine and the edge columns and only
# their tie nets are routed, so every start cell, port and pin stays
# where the functional ECO left it.
[frozen]
start = "build/cpart_fix/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Exactly the 36 tie nets, one for each cluster, are routed. A
# goal's value is a formula of other figures, so the count is held by
# both bounds.
[[goal]]
figure = "nets_rerouted"
min    = 36
max    = 36

# ------------------------------ power -----------------------------

# Each tile counts at the power of its own run
[power]
mode   = "func"
corner = "TT"
