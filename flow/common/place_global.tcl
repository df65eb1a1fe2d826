# ============================================================================
# place_global.tcl : timing-driven global placement
# ============================================================================

source flow/common/platform.tcl

read_db $build_dir/3_pdn.odb
read_timing_views slow
read_constraints func
set_wire_models
set_flow_dont_use

# Shift paths get hold repair only while the scan enable is free, so the flow
# lifts the functional mode's case analysis on it.
unset_case_analysis [get_ports scan_en]

# Tie cells
# Yosys leaves one tie cell per value, which is split here by load, ahead of
# the placement that moves the new ties off the macros they serve.
repair_tie_fanout -separation 5 [get_lib_pins */[primary_cell TIELOx1]/L]
repair_tie_fanout -separation 5 [get_lib_pins */[primary_cell TIEHIx1]/H]

# Anchored registers, where the level names them, hold for this placement only
set anchored_insts {}
if {[file exists flow/$level/anchors.tcl]} {
    source flow/$level/anchors.tcl
}

global_placement -timing_driven -density $place_density

foreach inst $anchored_insts {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_stage_timing 4_1_gpl
write_stage_db 4_1_gpl
