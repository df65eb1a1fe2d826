# ============================================================================
# check_floorplan_bad.tcl : top database broken three ways for the check
# ============================================================================

# Run as in the target check-floorplan-bad of flow/dmu/top.mk. Each change
# below must give its own failure line in scripts/check_floorplan.tcl.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# FIFO macro turned, its pins then face the east edge
foreach inst [$block getInsts] {
    if {[regexp {gen_macro\\?\[3\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}

# Tile 1 moved 2 um east, widening the centre arm to 13.9 um
set tile [$block findInst u_tile1]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 2 * $dbu}] $y
$tile setPlacementStatus FIRM

# A rows pin moved to the west edge
place_pin -pin_name {m_rows_tdata[0]} -layer M4 -location {0 60} -pin_size {0.024 0.2} \
    -force_to_die_boundary

write_db $::env(BAD_DB)
