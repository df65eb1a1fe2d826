# ============================================================================
# pdn.tcl : partition power grid, rails to M6 pins
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M6 straps are the supply pins, which the top reaches from its M7 straps
# anywhere over the tile. M5 and M6 run at twice the platform's density to
# keep the drop inside the tile to its 1% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The SRAM supply pins are M4 bars across the macro, joined to the M5
# straps that cross over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
