# ============================================================================
# dmu_tile.toml : sign-off of the hardened partition
# ============================================================================

include = "signoff/dmu_tile.limits.toml"
design  = "designs/dmu_tile.json"

[files]
synth = "build/dmu_tile/1_synth.v"
odb   = "build/dmu_tile/6_final.odb"
gds   = "build/dmu_tile/6_final.gds"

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
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# The top's FIFO macro, for the bench that tests the tile where it stands
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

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
# Every tile port is registered on both sides of the boundary, and the top
# spends 40% of the period on the channel wire and on its logic ahead of its
# flop, which for head_valid is the packer's pop decision
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
