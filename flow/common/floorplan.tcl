# ============================================================================
# floorplan.tcl : die, macros, pins, taps and scan flops
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl

read_physical_views
read_timing_views slow
read_verilog $build_dir/1_synth.v
link_design $top_module
read_constraints func
set_wire_models

# Die, rows, tracks and macros
source flow/$level/floorplan.tcl

# Pins
source flow/$level/pins.tcl

# Taps
# A tap every 25 um in checkerboard rows keeps every cell within the kit's
# 30 um of a tap on both wells. Row ends beside macros are taps as well.
tapcell \
    -distance        25 \
    -tapcell_master  TAPCELL_ASAP7_75t_R \
    -endcap_master   TAPCELL_ASAP7_75t_R \
    -halo_width_x    $macro_halo_um \
    -halo_width_y    $macro_halo_um

# Scan flops
swap_scan_flops

report_design_area
write_stage_db 2_floorplan
