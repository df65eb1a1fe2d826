# ============================================================================
# settings_eco.tcl : top repair settings on the routed database
# ============================================================================

# Only the changed nets are routed again. With the nets of every cell beside
# a new or moved cell as well, 5,781 nets were rerouted through the east
# arm's congested end, and setup fell from -46.0 ps before repair to
# -472.4 ps after it, on detoured wires of up to 75 fF (runs record R18).
set reroute_neighbours 0
