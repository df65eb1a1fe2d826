# ============================================================================
# dmu_tile_b1.toml : sign-off of the B1 partition
# ============================================================================

include = "signoff/dmu_tile.limits.toml"
design  = "designs/dmu_tile_b1.json"
name    = "dmu_tile_b1"

# A0 databases and the B1 build, for runs on copies elsewhere
[vars]
a0 = "build"
b1 = "build/b1"

# The synthesis netlist is the patched RTL's, which the B1 layout is proved
# against. The layout itself is A0's with spare cells rewired.
[files]
synth = "$b1/dmu_tile/1_synth.v"
odb   = "$b1/dmu_tile/6_final.odb"
gds   = "$b1/dmu_tile/6_final.gds"

# ---- Metal-only change -------------------------------------------------------
# The base layers are held by base_layers, and no routing layer is listed,
# since a metal-only change rewires on every metal and via layer.
[frozen]
start  = "$a0/dmu_tile/6_final.odb"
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
sdc  = ["constraints/dmu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmu_tile.shift.sdc"]

# ---- Memories --------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["build/b1/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/b1/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/b1/rtl/macros/fakeregfile_64x64.sv"]

# ---- Unread inputs -----------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["lane_in_code[12]", "lane_in_code[13]", "lane_in_code[14]", "lane_in_code[15]"]
reason = "a dictionary index is (code + base) mod 4096, so only the low 12 bits of the 16-bit code are read"

# ---- Scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# ---- Ports -------------------------------------------------------------------
# As in A0: every tile port is registered on both sides of the boundary, and
# the top spends 40% of the period on its flop and channel wire
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---- Tile bench with held-back credits and the B1 grant check ----------------
[[extra_bench]]
top       = "tile_credit_tb"
files     = ["build/b1/rtl/dmu_pkg.sv", "build/b1/tests/tile_credit_tb.sv"]
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"
