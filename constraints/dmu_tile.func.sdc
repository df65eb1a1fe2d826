# ============================================================================
# dmu_tile.func.sdc : partition constraints, functional mode
# ============================================================================

set sdc_mode         func
set core_period      943

source [file join [file dirname [info script]] dmu_tile.sdc]
