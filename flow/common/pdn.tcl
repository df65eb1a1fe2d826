# ============================================================================
# pdn.tcl : power grid stage
# ============================================================================

source flow/common/platform.tcl

read_db $build_dir/2_floorplan.odb
read_timing_views slow

source flow/$level/pdn.tcl

# Every supply net must reach all its pins
check_power_grid -net VDD
check_power_grid -net VSS

write_stage_db 3_pdn
