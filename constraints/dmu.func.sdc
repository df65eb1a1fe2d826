# ============================================================================
# dmu.func.sdc : top-level constraints, functional mode
# ============================================================================

set sdc_mode         func
set core_period      943
set control_period   1886

source [file join [file dirname [info script]] dmu.sdc]
