# ============================================================================
# settings_route.tcl : top routing, fill and parasitics settings
# ============================================================================

# Routing
# The top routes on M1 to M7, with M1 left to the cells' pins. Clock nets
# start on M4, above the rails and the pins.
set min_routing_layer          M2
set min_clock_routing_layer    M4
set max_routing_layer          M7

# Global-route capacity kept back on each layer
# The channel capacity in the specification assumes the router's 25%. Over
# the tiles M6 and M7 have no pins below them to reach, so only 10% is kept
# back there.
set routing_adjustments {
    M2  0.25
    M3  0.25
    M4  0.25
    M5  0.25
    M6  0.10
    M7  0.10
}

# Detoured clock nets
# Over the centre cross's overflow the global route took the east arm's
# trunk net (clknet_arm_east) over 232.6 um of guides for pins 72.0 um
# apart, and two levels of the east arm's tree some 45 um round. Routed so,
# the east arm's registers read 71 ps later at the fast corner than the tree
# had balanced them, against 10 ps on the west arm; hold after routing fell
# to -51.9 ps on paths into the east arm, whose 701 hold buffers the repair
# on the routed database then placed and routed round the same overflow
# (runs record R29). Clock nets that drive no register and whose guides are
# longer than 1.5 times their pins' span and 10 um get their pins' box.
# On M4 to M7 the router took the east arm's trunk straight along M4
# through the east arm's box, whose M2 to M4 the packer's second stage
# already fills, so the box's span is M5 to M7, where the trunk runs east
# on M6 above the cells.
set clock_guide_ratio          1.5
set clock_guide_slack_um       10
set clock_guide_layers         {M5 M6 M7}

# The overflow left at the east arm's centre end after three placement and
# route trials (runs record R12) is handed to the detailed router.
set allow_congestion           1

# Each extra pass over capacity takes about a minute and a half, and ten of
# them leave the overflow where it stays.
set congestion_iterations      10

# No repair on global-route estimates
# Its single-threaded setup and hold repair on the top had not finished after
# 85 minutes, over the old layer plan's overflow (35 minutes, R06) and over
# the local overflow of the new one alike (runs record R13). Timing is
# repaired after the tree and on the routed database.
set route_repair               0

# Hold repair on global-route estimates
set route_hold_margin_ps       2

# Repair on the routed database
# Flat hold read 11 ps worse than the top alone on paths from the tiles'
# outputs (runs record R18). A margin of 13 ps to cover that inserted 1,797
# hold buffers, and each of three routing attempts stopped on a scan pin
# without an access point (R20), so the margin stays at 3 ps and the flat
# hold miss stays open.
set eco_setup_margin_ps         5
set eco_hold_margin_ps          3

# Detailed routing stops after this many passes
# The router's violations at the east arm's centre end fell from 15,125 to
# 245 in its first seven passes, then by about 10 a pass at 3 to 4 minutes
# a pass (runs record R18), so it stops after the seventh.
set detail_route_passes        6

# Fill
# Plain fillers only, since decap cells placed after routing can break the
# spacing to signal wires. Every flavour is listed, because the placer fills
# a gap only with cells of its neighbours' threshold implant.
set fill_cells {}
foreach vt $vt_flavours {
    lappend fill_cells FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt] FILLER_ASAP7_75t_[dict get $vt_suffix $vt]
}

# Parasitics
set rcx_rules                  $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
