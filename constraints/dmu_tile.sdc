# ============================================================================
# dmu_tile.sdc : partition clocks, port budgets and exceptions
# ============================================================================

# Units are ps and fF. The mode files set sdc_mode and core_period first.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    # Shift mode holds the scan enable high, so every flop loads its scan input
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode holds the scan enable low, so no scan path is timed
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views exist at the typical corner only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Hand-off views are written without the driver, which would enter every arc
if {![info exists sdc_ideal_drivers] || !$sdc_ideal_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against clk
# ----------------------------------------------------------------------------

# Every port is registered on both sides of the boundary. The top spends 40%
# of the period on the channel wire of up to about 200 um with repeaters and
# on its logic ahead of its flop, which for head_valid is the packer's pop
# decision, so inputs arrive 377 ps into the period and outputs must leave
# the tile by 566 ps.
source /opt/signoff/sdc.tcl
set boundary         [at_mean_arrival clk]
set boundary_max     377
set boundary_min     0

# Lane input and output
set lane_inputs      [get_ports {lane_base* lane_in_* head_credit}]
set lane_outputs     [get_ports {head_valid head_value* head_length*}]

# Miss requests and returned values
set miss_inputs      [get_ports {request_credit* return_*}]
set miss_outputs     [get_ports {request_valid request_bank* request_entry* request_slot*}]

# Bank queues and responses
set bank_inputs      [get_ports {queue_valid* queue_entry* queue_slot*}]
set bank_outputs     [get_ports {queue_credit* response_*}]

# Dictionary load and status
set load_inputs      [get_ports {cache_clear table_write_*}]
set status_outputs   [get_ports {fill_pending miss_event}]

# Reset, already synchronized at the top
set reset_inputs     [get_ports rst_n]

# Scan, timed as ordinary ports in both modes
set scan_inputs      [get_ports {scan_en scan_in*}]
set scan_outputs     [get_ports scan_out*]

set boundary_inputs  [concat $lane_inputs $miss_inputs $bank_inputs $load_inputs $reset_inputs $scan_inputs]
set boundary_outputs [concat $lane_outputs $miss_outputs $bank_outputs $status_outputs $scan_outputs]

set_input_delay  {*}$boundary -max $boundary_max $boundary_inputs
set_input_delay  {*}$boundary -min $boundary_min $boundary_inputs
set_output_delay {*}$boundary -max $boundary_max $boundary_outputs
set_output_delay {*}$boundary -min $boundary_min $boundary_outputs
