# ============================================================================
# report.tcl : routed timing of one mode at every corner
# ============================================================================

source flow/common/platform.tcl

set mode   $::env(REPORT_MODE)
set prefix $build_dir/reports/6_final.$mode

read_db $build_dir/6_final.odb
read_timing_views {slow typical fast}

# Each corner reads the parasitics itself, since one read served only the
# first corner and left fast-corner hold a few ps off.
foreach corner {slow typical fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}

# The port budgets count from the routed tree's mean arrival
set ::clock_tree_built 1
read_constraints $mode

# Setup and hold by corner
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.$corner.setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.$corner.hold.rpt
    puts [format "6_final %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
              $mode $corner \
              [sta::worst_slack -scene $corner -max] \
              [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
              [sta::worst_slack -scene $corner -min] \
              [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}

# Clock tree
report_clock_skew -setup -digits 1 > $prefix.skew.rpt
report_clock_skew -hold  -digits 1 >> $prefix.skew.rpt
report_clock_latency -digits 1 > $prefix.latency.rpt

# Insertion and spread of the register clock pins, as the port budgets
# measure them
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {slow typical fast} {
    set times {}
    dict for {pin corners} $latencies {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    set latest   [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    puts [format "6_final %s %s: insertion %.1f to %.1f ps, spread %.1f ps over %d registers" \
              $mode $corner $earliest $latest [expr {$latest - $earliest}] [llength $times]]
}

# Clock-pin slew against the kit's 60 ps at typical
# The pin property gives the worst over the loaded corners, which is the
# slow one, so it bounds the typical figure.
set worst_slew 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  [get_full_name $pin]
    }
}
puts [format "6_final %s: clock-pin slew at most %.1f ps over the corners (%s)" $mode $worst_slew $worst_pin]

# Slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $prefix.electrical.rpt
