# ============================================================================
# platform.tcl : OpenROAD views, corners and shared stage steps
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

source flow/common/views.tcl
source flow/$level/settings.tcl

set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# Block views of hardened levels, written by the abstract step
proc hard_block_lef_files {} {
    global hard_blocks
    return [lmap block $hard_blocks { string cat build/$block/abstract/$block.lef }]
}

proc hard_block_liberty_files {role} {
    global hard_blocks
    return [lmap block $hard_blocks { string cat build/$block/abstract/${block}_$role.lib }]
}

proc read_physical_views {} {
    global macro_masters
    foreach file [concat [kit_lef_files] [macro_lef_files $macro_masters] [hard_block_lef_files]] {
        read_lef $file
    }
}

# Timing views
# Stages up to placement load the slow corner alone, since hold is
# repaired only once the clock tree exists.
proc read_timing_views {roles} {
    global macro_masters
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    define_corners {*}$roles
    foreach role $roles {
        foreach file [concat [kit_liberty_files $role] [macro_liberty_files $macro_masters] \
                          [hard_block_liberty_files $role]] {
            read_liberty -corner $role $file
        }
    }
}

# Constraints
# An SDC object that matches nothing is an error, not a warning, so the
# reader's output is captured and searched for it.
proc read_constraints {mode} {
    global sdc_files build_dir
    set capture $build_dir/logs/sdc_$mode.txt
    sta::redirect_file_begin $capture
    set failed [catch {
        foreach file $sdc_files($mode) {
            read_sdc $file
        }
    } message]
    sta::redirect_file_end
    set channel [open $capture]
    set text [read $channel]
    close $channel
    puts -nonewline $text
    if {$failed} {
        error "reading the $mode constraints failed: $message"
    }
    set unmatched [regexp -all -inline -line {^.*STA-\d+\].* not found\.$} $text]
    if {[llength $unmatched]} {
        error "the $mode constraints name objects that do not exist:\n[join $unmatched \n]"
    }
}

# Wire models
# Clock nets are estimated on M5, where the tree runs, in place of the
# platform's average of 51 ohm per um.
proc set_wire_models {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc set_flow_dont_use {} {
    global dont_use_cells
    set_dont_use $dont_use_cells
}

# Timing summary
proc report_stage_timing {stage} {
    global build_dir
    set file $build_dir/reports/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s: WNS %.1f ps, TNS %.1f ps" $stage $worst $total]
}

# Cell counts and threshold mix
# Logic cells are counted without taps, ties and buffers.
proc report_cell_counts {stage} {
    global build_dir
    set total 0
    set logic 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr total
        if {![regexp {^(BUF|TIE|HB)} $name]} {
            incr logic
        }
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    set channel [open $build_dir/reports/$stage.counts.rpt w]
    puts $channel [format "%-24s %7d" "cells"          $total]
    puts $channel [format "%-24s %7d" "logic cells"    $logic]
    puts $channel [format "%-24s %7.1f" "SLVT share (%)" [expr {100.0 * $slvt / $total}]]
    close $channel
    puts [format "%s: %d cells, %d logic, %.1f%% SLVT" $stage $total $logic [expr {100.0 * $slvt / $total}]]
}

# New cells get their supply pins on the grid's nets before each save
proc write_stage_db {name} {
    global build_dir
    global_connect
    write_db $build_dir/$name.odb
}
