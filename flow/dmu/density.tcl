# ============================================================================
# density.tcl : density limit at the east arm's centre end
# ============================================================================

# The packer's shift network gathered in the east arm's first 38 um, 1,668
# cells in 456 um2 of channel, where the global route overflowed and the
# router left 619 of its 662 violations (runs record R13). A limit of 30%
# over that stretch spreads the network along the arm. The limit holds for
# global placement only, so that repair buffers may still go there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set north_east [[$block findInst u_tile1] getBBox]
set south_east [[$block findInst u_tile3] getBBox]

set arm_start_um [expr {double([$north_east xMin]) / $dbu - 2}]
set arm_limit_um 38
set density_blockages [list [create_blockage \
    -region [list $arm_start_um [expr {double([$south_east yMax]) / $dbu}] \
                  [expr {$arm_start_um + $arm_limit_um}] [expr {double([$north_east yMin]) / $dbu}]] \
    -max_density 30]]
