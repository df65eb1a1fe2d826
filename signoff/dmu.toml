# ============================================================================
# dmu.toml : sign-off of the top level
# ============================================================================

include = "signoff/dmu.limits.toml"
design  = "design.json"

# ctl_clk is clk divided by two outside the block, edge aligned at the pins
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/dmu/1_synth.v"
odb   = "build/dmu/6_final.odb"
gds   = "build/dmu/6_final.gds"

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
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "dmu_tile"
lef  = "build/dmu_tile/views/dmu_tile.lef"
gds  = "build/dmu_tile/6_final.gds"
lib  = { slow = "build/dmu_tile/views/dmu_tile_slow.lib", typical = "build/dmu_tile/views/dmu_tile_typical.lib", fast = "build/dmu_tile/views/dmu_tile_fast.lib" }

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

