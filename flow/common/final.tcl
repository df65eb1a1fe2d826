# ============================================================================
# final.tcl : fill, final database, DEF, netlist and parasitics
# ============================================================================

source flow/common/platform.tcl
source flow/$level/settings_route.tcl
source flow/common/grid_clear.tcl

read_db $build_dir/6_2_eco.odb
report_cell_counts 6_final

# Registers named after ports
# Synthesis names an output register after its port bit, and a parasitics
# reader then takes the port net's nodes for the register's pins and drops
# their wire. Such registers get a _reg suffix on the name.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set inst [$block findInst [string map {[ \\[ ] \\]} [$bterm getName]]]
    if {$inst eq "NULL"} {
        continue
    }
    regexp {^(.*?)(\[\d+\])?$} [$bterm getName] -> base index
    $inst rename [string map {[ \\[ ] \\]} ${base}_reg$index]
    incr renamed
}
puts "6_final: $renamed registers named after ports renamed"

# Fill
# Every gap in every row gets a filler, and the taps stay where they are.
filler_placement $fill_cells
check_placement -verbose

# Grid via stacks that the router left too close to a signal wire. Each
# revision's final stage takes out those of its own wires: revision B1
# changes the filled database as it stands before this step, and its own
# final stage then takes out the stacks that its wires leave too close.
write_stage_db 6_3_fill
grid_clear 6_final

report_design_area
write_stage_db 6_final
write_def $build_dir/6_final.def

# Netlist without physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# Parasitics
# Extraction leaves the router's patches out of the database, so it runs
# only after the database and the DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
file delete $top_module.totCap
