# ============================================================================
# settings_cts.tcl : partition clock tree and repair settings
# ============================================================================

# Each stage after placement keeps its settings apart, so that a change
# reruns only the stages that read it.

# Clock tree
# BUFx12 drives the M5 trunk and every cluster, which keeps the clock pins'
# slew under the kit's 60 ps at typical.
set macro_clock_pin            clk
set clock_root_buffer          [primary_cell BUFx12]
set clock_buffers              [list [primary_cell BUFx12]]
set clock_cluster_size         20
set clock_cluster_diameter_um  30

# Timing repair after the tree
# The hold margin covers the 4 to 6 ps that a flop inside the tile loses in
# flat timing at the top.
set setup_margin_ps            10
set hold_margin_ps             10
