# ============================================================================
# abstract.tcl : partition LEF and Liberty for the top
# ============================================================================

source flow/common/platform.tcl

# One corner a session, since with several loaded every view takes the slow
# clock-to-output and hides hold misses at the top
set role     $::env(ABSTRACT_ROLE)
set database $::env(ABSTRACT_DB)

read_db $database
read_timing_views $role

# The clock port's driver would enter every arc, so the views leave it out
set sdc_ideal_drivers 1
if {[regexp {^[56]_} [file tail $database]]} {
    set ::clock_tree_built 1
}
read_constraints func
set_wire_models
estimate_parasitics -placement

write_timing_model -library_name dmu_tile_$role $build_dir/abstract/dmu_tile_$role.lib
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/dmu_tile.lef
puts "Abstract: $role views from $database"
