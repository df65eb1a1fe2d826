# ============================================================================
# dmu.shift.sdc : top-level constraints, scan shift mode
# ============================================================================

set sdc_mode         shift
set core_period      10000
set control_period   10000

source [file join [file dirname [info script]] dmu.sdc]
