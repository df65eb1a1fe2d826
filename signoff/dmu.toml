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
