# ====================================================================
# cpart_metal.toml
# Engine top sign-off after the metal-only ECO
# ====================================================================

include  = ["signoff/cpart.limits.toml", "signoff/cpart_sources.toml"]
design   = "designs/cpart_metal.json"
patience = 3

# ------------------------------ files -----------------------------

# The twice-patched RTL, synthesized with the frozen script, is the
# reference.
[files]
synth = "build/cpart_metal/synth.v"
def   = "build/cpart_metal/6_final.def"
gds   = "build/cpart_metal/6_final.gds"

# ----------------------------- frozen -----------------------------

# Only M1 to M4 and the vias between them may change. V4 joins M4 to M5,
# so it is held with the layers above.
[frozen]
start  = "build/cpart_spare/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The IR feed points, taken again from the ECO's grid
[[rebuilt]]
committed = "signoff/cpart_sources.toml"
built     = "build/cpart_metal/cpart_sources.toml"

# ----------------------------- corners ----------------------------

# The ECO keeps the kit update's extraction rules at every corner.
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
model = ["build/metal/tb/fakeram_256x64.sv"]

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
reason = "scan flops are swapped in and the chains stitched by the layout flow, which also rewires scan_out, the functional ECO links each new register into the nearest chain of its clock, and spare flops are in no chain"

# ------------------------------ power -----------------------------

# Each tile counts at the power of its own run
[power]
mode   = "func"
corner = "TT"
