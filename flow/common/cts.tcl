# ============================================================================
# cts.tcl : clock tree, timing repair at two corners
# ============================================================================

source flow/common/platform.tcl
source flow/$level/settings_cts.tcl

read_db $build_dir/4_place.odb
read_timing_views {slow fast}
read_constraints func
set_wire_models
set_flow_dont_use

# Shift paths get hold repair only while the scan enable is free
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the flops, so their clock pins leave the net until the register
# tree exists.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        [$inst findITerm $macro_clock_pin] disconnect
    }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# The tree is built without non-default rules, since repair_timing on a tree
# that has them stopped with ODB-0445. Dummy loads are left out because the
# builder finds no master for its SLVT inverter (CTS-0118).
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter_um \
    -apply_ndr                    none \
    -dont_use_dummy_load \
    -repair_clock_nets

# Port buffer
# The builder puts the root at the centre of the sinks, 100 um from the pin,
# and the port's driver took 77 ps to charge that wire at the slow corner. A
# buffer beside the pin drives it instead. Moving the root there unbalanced
# the first level by 80 ps.
set dbu       [$block getDbUnitsPerMicron]
set pin_box   [[$block findBTerm clk] getBBox]
insert_buffer \
    -buffer_cell $clock_root_buffer \
    -net         clk \
    -location    [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 2.0}]] \
    -buffer_name clkbuf_port \
    -net_name    clknet_port

# ----------------------------------------------------------------------------
# Memory clock pins on the register tree
# ----------------------------------------------------------------------------

# Each memory gets two buffers of its own, fed from two levels above the
# leaves: one at the tap, so that the long wire does not load the trunk and
# slow its quarter of the tree, and one beside the clock pin. Fed from the
# level above the leaves by one buffer, the macros were clocked 80 ps after
# the flops, and untapped trunk wires skewed the flops by 80 ps.
proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [$master getName]]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Nets that feed the given buffers
proc input_nets {buffers} {
    set nets {}
    foreach buffer $buffers {
        set net [[$buffer findITerm A] getNet]
        if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    return $nets
}

set leaf_buffers {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm]} {
            lappend leaf_buffers $driver
            break
        }
    }
}
set branch_buffers [lmap net [input_nets $leaf_buffers] { net_driver $net }]
set trunk_nets [input_nets [lsearch -all -inline -not -exact $branch_buffers ""]]
if {![llength $trunk_nets]} {
    error "no trunk net two levels above the leaves of the register tree was found"
}

set offset [expr {round(3.0 * $dbu)}]
foreach inst $macros {
    set iterm [$inst findITerm $macro_clock_pin]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Nearest trunk net by any of its pins
    set nearest ""
    set nearest_distance -1
    foreach net $trunk_nets {
        foreach trunk_iterm [$net getITerms] {
            lassign [[$trunk_iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest_distance < 0 || $distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
                set tap_x $x
                set tap_y $y
            }
        }
    }

    # Buffer just outside the macro's pin edge
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - $offset}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $offset}]
    }
    $iterm connect $nearest
    set name clkbuf_macro_[string map {. _} [$inst getName]]
    set load [get_pins [$inst getName]/$macro_clock_pin]
    insert_buffer \
        -buffer_cell [lindex $clock_buffers 0] \
        -load_pins   $load \
        -location    [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
        -buffer_name ${name}_tap \
        -net_name    ${name}_wire
    insert_buffer \
        -buffer_cell [lindex $clock_buffers 0] \
        -load_pins   $load \
        -location    [list [expr {double($buffer_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name ${name}_pin \
        -net_name    ${name}_net
    puts [format "CTS: %s/%s buffered from %s, %.1f um away" [$inst getName] $macro_clock_pin \
              [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}

estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/5_cts.skew_before_repair.rpt

# ----------------------------------------------------------------------------
# Port budgets and timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_design -verbose

# Setup is repaired in functional mode, because with the scan enable free
# its 3,900-pin net is timed at the functional period. Hold is repaired with
# it free, so that shift paths are covered too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup \
    -setup_margin   $setup_margin_ps \
    -repair_tns     100 \
    -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold \
    -setup_margin   $setup_margin_ps \
    -hold_margin    $hold_margin_ps \
    -verbose

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports in functional mode
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
report_stage_timing 5_cts
foreach corner {slow fast} {
    puts [format "5_cts: %s corner setup WNS %.1f ps, hold WNS %.1f ps" $corner \
              [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
report_clock_skew -digits 1 > $build_dir/reports/5_cts.skew.rpt
report_clock_latency -digits 1 > $build_dir/reports/5_cts.latency.rpt
report_design_area
report_cell_counts 5_cts
write_stage_db 5_cts
