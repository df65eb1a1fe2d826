# ============================================================================
# route.tcl : global route with repair, then detailed route
# ============================================================================

source flow/common/platform.tcl
source flow/common/guides.tcl
source flow/$level/settings_cts.tcl
source flow/$level/settings_route.tcl

set route_step $::env(ROUTE_STEP)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {$route_step eq "global"} {
    read_db $build_dir/5_cts.odb
    read_timing_views {slow fast}
    set_wire_models
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints func
    set_flow_dont_use

    # Shift paths get hold repair only while the scan enable is free
    unset_case_analysis [get_ports scan_en]

    set_routing_layers \
        -signal $min_routing_layer-$max_routing_layer \
        -clock  $min_clock_routing_layer-$max_routing_layer
    dict for {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # A level whose channels overflow is routed as far as it goes, so that
    # its overflow can be read from the layout
    set congestion_args {}
    if {[info exists allow_congestion] && $allow_congestion} {
        set congestion_args [list -allow_congestion -congestion_iterations $congestion_iterations]
    }
    global_route \
        -congestion_report_file $build_dir/reports/6_1_grt.congestion.rpt \
        -verbose {*}$congestion_args

    # Detoured clock nets
    # Over the overflow the global router detours clock nets like any other,
    # where the tree was balanced on straight wires. A level may give each
    # clock net that drives no register, and whose guides exceed its pins'
    # span by the ratio and length set, its pins' box as guide on the clock
    # layers or on the layers that it names, with the other layers at the
    # pins only. The detailed router then routes it straight, and the global
    # route's own estimates below still show the detour.
    if {[info exists clock_guide_ratio]} {
        set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
        set layers [guide_layers $min_routing_layer $max_routing_layer]
        if {[info exists clock_guide_layers]} {
            set clock_layers $clock_guide_layers
        } else {
            set clock_layers [lmap layer [lrange [guide_layers $min_clock_routing_layer $max_routing_layer] 1 end] {
                $layer getName
            }]
        }
        set straightened {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [pin_boxes $net]] < 2} {
                continue
            }
            set drives_register 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^S?DFF|^SDF|^ICG} [[[$iterm getInst] getMaster] getName]]} {
                    set drives_register 1
                    break
                }
            }
            set length [guide_length $net]
            set span   [pin_span $net]
            if {$drives_register || $length <= $clock_guide_ratio * $span + $clock_guide_slack_um * $dbu} {
                continue
            }
            lappend straightened [list [$net getName] [expr {double($length) / $dbu}] [expr {double($span) / $dbu}]]
            replace_with_box_guides $net $layers $clock_layers
        }
        puts "6_1_grt: [llength $straightened] detoured clock nets given their pins' box as guide on [join $clock_layers {, }]"
        foreach entry [lsort -real -decreasing -index 1 $straightened] {
            puts [format "6_1_grt: clock detour %s guide %.1f um, pins' span %.1f um" {*}$entry]
        }
    }
    estimate_parasitics -global_routing

    # Setup is judged in functional mode, since with the scan enable free its
    # net is timed at the functional period, and hold with it free.
    set_case_analysis 0 [get_ports scan_en]
    set worst_setup [sta::worst_slack -scene slow -max]
    unset_case_analysis [get_ports scan_en]
    set worst_hold [sta::worst_slack -scene fast -min]
    puts [format "6_1_grt: before repair, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
              $worst_setup $worst_hold]

    # Repair on routed wire estimates
    # Buffers are not removed here, because a removed instance left the
    # router's pin access pointing at nothing (DRT-9419).
    set repair_at_route [expr {![info exists route_repair] || $route_repair}]
    if {$repair_at_route && ($worst_setup < 0 || $worst_hold < 0)} {
        global_route -start_incremental
        set_case_analysis 0 [get_ports scan_en]
        repair_timing -setup \
            -setup_margin        $setup_margin_ps \
            -repair_tns          100 \
            -skip_buffer_removal \
            -verbose
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold \
            -setup_margin        $setup_margin_ps \
            -hold_margin         $route_hold_margin_ps \
            -verbose
        detailed_placement
        global_route -end_incremental \
            -congestion_report_file $build_dir/reports/6_1_grt.congestion_repair.rpt \
            {*}$congestion_args
        check_placement -verbose
        estimate_parasitics -global_routing
    }

    # Reports in functional mode
    set_case_analysis 0 [get_ports scan_en]
    report_stage_timing 6_1_grt
    foreach corner {slow fast} {
        puts [format "6_1_grt: %s corner setup WNS %.1f ps, hold WNS %.1f ps" $corner \
                  [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
    }
    report_design_area
    report_cell_counts 6_1_grt
    write_stage_db 6_1_grt
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {$route_step eq "detailed"} {
    read_db $build_dir/6_1_grt.odb

    # Wires of type FIXED stall the router, which can move none of them
    set fixed_wires 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![$net isSpecial] && [$net getWireType] eq "FIXED"} {
            $net setWireType ROUTED
            incr fixed_wires
        }
    }
    puts "6_route: $fixed_wires fixed signal wires released"

    set_routing_layers \
        -signal $min_routing_layer-$max_routing_layer \
        -clock  $min_clock_routing_layer-$max_routing_layer
    detailed_route \
        -output_drc           $build_dir/reports/6_route.drc.rpt \
        -drc_report_iter_step 5 \
        -droute_end_iter      $detail_route_passes \
        -verbose              1

    report_design_area
    write_stage_db 6_route
    puts "6_route: database written"
}
