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

# Density limits, where the level sets them, hold for this placement only
set density_blockages {}
if {[file exists flow/$level/density.tcl]} {
    source flow/$level/density.tcl
}

# Routability-driven placement, where the level asks for it, inflates the
# cells under the placer's own overflow. Its global route takes the level's
# routing layers and adjustments.
set placement_args {}
if {[info exists place_routability] && $place_routability} {
    source flow/$level/settings_route.tcl
    set_routing_layers \
        -signal $min_routing_layer-$max_routing_layer \
        -clock  $min_clock_routing_layer-$max_routing_layer
    dict for {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    lappend placement_args -routability_driven
}

global_placement -timing_driven -density $place_density {*}$placement_args

foreach inst $anchored_insts {
    $inst setPlacementStatus PLACED
}
foreach blockage $density_blockages {
    odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_stage_timing 4_1_gpl
write_stage_db 4_1_gpl
