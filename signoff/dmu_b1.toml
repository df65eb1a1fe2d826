# ============================================================================
# dmu_b1.toml : sign-off of the B1 top level
# ============================================================================

include = "signoff/dmu.limits.toml"
design  = "designs/dmu_b1.json"
name    = "dmu_b1"

# ctl_clk is clk divided by two outside the block, edge aligned at the pins
related_clocks = [["clk", "ctl_clk"]]

# A0 databases and the B1 build, for runs on copies elsewhere
[vars]
a0 = "build"
b1 = "build/b1"

# The synthesis netlist is the patched RTL's, which the B1 layout is proved
# against. The layout itself is A0's with spare cells rewired, on B1 tiles.
[files]
synth = "$b1/dmu/1_synth.v"
odb   = "$b1/dmu/6_final.odb"
gds   = "$b1/dmu/6_final.gds"

# ---- Metal-only change -------------------------------------------------------
# The base layers are held by base_layers, and no routing layer is listed,
# since a metal-only change rewires on every metal and via layer.
[frozen]
start  = "$a0/dmu/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# No cell is added, removed, moved or resized. The gate count of each change
# is read from the B1 netlists by make eco-gates.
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

# ---- Modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dmu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmu.shift.sdc"]

# ---- Memories and partitions -----------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/b1/rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/b1/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/b1/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "dmu_tile"
lef  = "$b1/dmu_tile/views/dmu_tile.lef"
gds  = "$b1/dmu_tile/6_final.gds"
lib  = { slow = "$b1/dmu_tile/views/dmu_tile_slow.lib", typical = "$b1/dmu_tile/views/dmu_tile_typical.lib", fast = "$b1/dmu_tile/views/dmu_tile_fast.lib" }

# ---- Unread inputs and constant outputs ----------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every writable register bit lies in bits 11 to 0, so bytes 2 and 3 of a write and their strobes are ignored"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access is answered OKAY"

# ---- Resets ----------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "both resets are outside pins that may change at any time"

# ---- Scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# ---- Ports beyond the specification's budgets --------------------------------
# Scan shift reuses the functional budgets of each interface
[[timing.port]]
name      = "s_codes_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "s_load_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "m_rows_*"
modes     = ["shift"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Scan ports, clocks and resets: 40% of the core period, as at the tile's edge
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

