# ============================================================================
# settings_eco.tcl : top repair settings on the routed database
# ============================================================================

# Only the changed nets are routed again. With the nets of every cell beside
# a new or moved cell as well, 5,781 nets were rerouted through the east
# arm's congested end, and setup fell from -46.0 ps before repair to
# -472.4 ps after it, on detoured wires of up to 75 fF (runs record R18).
set reroute_neighbours 0

# A flop under a strap pair of the channel grid lost its pin access when a
# hold buffer of the repair came to abut it, and each such stop cost an
# attempt of about an hour (R20). A cell named by a stopped attempt is padded
# in the next one, so that no new cell abuts it.
set pad_access_cells 1

# The incremental route took a wire buffer's net over 631.6 um for a load
# 77 um away, round the centre cross's overflow, where the repair had
# counted a straight wire (setup -459.3 ps after the repair against -48.3 ps
# before it, R24). Given their pins' box as guide on every layer, such nets
# took setup to -38.0 ps but left 749 router violations in the east arm's
# box against 95 (runs record R28), so the guides are left as routed. The
# span layers limit the box to M5 to M7, with M1 to M4 at the pins only.
set replace_detour_guides 0
set detour_span_layers    {M5 M6 M7}

# Rounds of repair
# The first round's incremental route sends some of the nets it changes
# round the centre cross's overflow, where the repair had counted a
# straight wire (wire11190 drove 78.4 fF of detoured wire into
# row_data[460], setup -106.9 ps after the repair against -32.4 ps before
# it, runs records R29 and R30). A second round extracts the routed result
# and repairs on the detoured wires as they are. On R30's repaired top it
# placed 147 cells, routed 283 nets again and took setup to -22.4 ps, hold
# to +2.6 ps and the router's violations from 125 to 81 (trial R31a).
set eco_rounds 2

# The last round may only resize, swap pins and swap threshold flavours
# (last_round_sizing), so that it adds no net for its own route to detour.
# On R33's first round that left 12 router violations instead of 62 and
# setup at -70.7 ps instead of -81.6 ps, but 72 slew misses instead of 32,
# since the first round's detoured nets kept their slew (runs record R34).
# The trade is not settled, so the setting stays off.
set last_round_sizing 0
