# ============================================================================
# dmu_tile.shift.sdc : partition constraints, scan shift mode
# ============================================================================

set sdc_mode         shift
set core_period      10000

source [file join [file dirname [info script]] dmu_tile.sdc]
