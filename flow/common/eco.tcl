# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/common/platform.tcl
source flow/common/guides.tcl
source flow/$level/settings_cts.tcl
source flow/$level/settings_route.tcl

set eco_step $::env(ECO_STEP)

# A round reads one stage and writes the next. The first reads the routed
# database, and the last writes 6_2_eco (eco_run.sh).
set eco_in  [expr {[info exists ::env(ECO_IN)]  ? $::env(ECO_IN)  : "6_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_2_eco"}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing else.
if {$eco_step eq "extract"} {
    read_db $build_dir/$eco_in.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$eco_in.spef
    file delete $top_module.totCap
    puts "6_2_eco: round $eco_round, parasitics of $eco_in written"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$eco_step eq "repair"} {
    read_db $build_dir/$eco_in.odb
    read_timing_views {slow fast}
    set_wire_models
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$eco_in.spef
    }
    set ::clock_tree_built 1
    read_constraints func
    set_flow_dont_use

    # Setup is judged with the scan enable held, hold with it free, as at
    # global route
    proc worst_slacks {} {
        set_case_analysis 0 [get_ports scan_en]
        set setup [sta::worst_slack -scene slow -max]
        unset_case_analysis [get_ports scan_en]
        set hold [sta::worst_slack -scene fast -min]
        return [list $setup $hold]
    }
    lassign [worst_slacks] setup_before hold_before
    puts [format "6_2_eco: round %d on %s, before repair, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
              $eco_round $eco_in $setup_before $hold_before]
    set slew_before [sta::max_slew_violation_count]
    set cap_before  [sta::max_capacitance_violation_count]
    puts "6_2_eco: before repair, $slew_before slew and $cap_before capacitance violations"

    # Level settings of the repair, defaults first
    set reroute_neighbours    1
    set pad_access_cells      0
    set replace_detour_guides 0
    set detour_span_layers    {}
    set last_round_sizing     0
    if {[file exists flow/$level/settings_eco.tcl]} {
        source flow/$level/settings_eco.tcl
    }

    set block [ord::get_db_block]
    if {$setup_before >= $eco_setup_margin_ps && $hold_before >= $eco_hold_margin_ps
        && $slew_before == 0 && $cap_before == 0} {
        puts "6_2_eco: nothing to repair"
        write_stage_db $eco_out
        puts "6_2_eco: database written"
        exit
    }

    # Pins and places before repair
    proc net_signatures {} {
        set signatures [dict create]
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} {
                continue
            }
            set pins {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                                  [[$inst getMaster] getName]]
            }
            dict set signatures [$net getName] [lsort $pins]
        }
        return $signatures
    }
    set before [net_signatures]
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    dict for {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers \
        -signal $min_routing_layer-$max_routing_layer \
        -clock  $min_clock_routing_layer-$max_routing_layer
    global_route -start_incremental

    # Slew and load first, since the timing repairs read the new drivers.
    # They are repaired to a tenth inside the library's limits, as the new
    # buffers' wires are only estimated.
    # A level may have its last round of several only resize, swap pins and
    # threshold flavours, since a buffer that it adds drives a net that its
    # own incremental route may detour, and no later round sees that wire.
    set sizing_only [expr {$last_round_sizing && [info exists eco_rounds] && $eco_rounds > 1
                           && $eco_round == $eco_rounds}]
    set setup_moves {}
    if {$sizing_only} {
        set setup_moves {-skip_buffering -skip_gate_cloning}
        puts "6_2_eco: round $eco_round resizes only"
    }
    if {!$sizing_only && ($slew_before > 0 || $cap_before > 0)} {
        repair_design -slew_margin 10 -cap_margin 10 -verbose
    }
    if {$setup_before < $eco_setup_margin_ps} {
        set_case_analysis 0 [get_ports scan_en]
        repair_timing -setup \
            -setup_margin        $eco_setup_margin_ps \
            -skip_buffer_removal \
            {*}$setup_moves \
            -verbose
        unset_case_analysis [get_ports scan_en]
    }
    if {$hold_before < $eco_hold_margin_ps} {
        repair_timing -hold \
            -setup_margin        $eco_setup_margin_ps \
            -hold_margin         $eco_hold_margin_ps \
            -verbose
    }

    # Cells with a pin that stopped an earlier attempt without an access
    # point. Their nets are routed again. A level may pad them by two sites
    # on each side before legalization, so that no cell of the repair abuts
    # them and their pins keep the access they had before the repair.
    set access_pins $build_dir/$eco_out.access_pins
    set access_insts {}
    if {[file exists $access_pins]} {
        set channel [open $access_pins]
        foreach pin [split [string trim [read $channel]] "\n"] {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
            }
            if {$inst eq "NULL"} {
                error "6_2_eco: no cell for pin $pin"
            }
            lappend access_insts $inst
        }
        close $channel
    }
    if {$pad_access_cells} {
        foreach inst $access_insts {
            dpl::set_padding_inst $inst 2 2
        }
        puts "6_2_eco: [llength $access_insts] cells padded for pin access"
    }

    # Only new and resized cells move, so that the finished wires of the
    # rest stay valid
    set locked {}
    set locked_names [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            dict set locked_names $name 1
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # A padded cell keeps the neighbours it had before the repair, within
    # its padding, so the padding is cleared before the placement check
    foreach inst $access_insts {
        dpl::set_padding_inst $inst 0 0
    }
    check_placement -verbose

    # Every net whose pins changed, moved or were resized is routed again
    set after [net_signatures]
    set changed_nets {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed_nets [$block findNet $name]
        }
    }

    # Cells placed by repair
    set moved {}
    foreach inst [$block getInsts] {
        if {![dict exists $locked_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend moved $inst
        }
    }

    # So are the nets of the cells within a micron of a placed cell, in its
    # row and the rows either side, since a pin's access points change with
    # its neighbours. A level may leave them in place (settings_eco.tcl).
    if {$reroute_neighbours} {
        set rows [dict create]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] $inst
        }
        set reach [expr {[$block getDbUnitsPerMicron] * 1}]
        set neighbour_nets 0
        foreach inst $moved {
            set box [$inst getBBox]
            set x_min [expr {[$box xMin] - $reach}]
            set x_max [expr {[$box xMax] + $reach}]
            set height [expr {[$box yMax] - [$box yMin]}]
            foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
                if {![dict exists $rows $y]} {
                    continue
                }
                foreach other [dict get $rows $y] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max} {
                        continue
                    }
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            lappend changed_nets $net
                            incr neighbour_nets
                        }
                    }
                }
            }
        }
    }

    # Nets of the cells named by a stopped attempt
    foreach inst $access_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend changed_nets $net
            }
        }
    }

    set changed_nets [lsort -unique $changed_nets]
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "6_2_eco: [llength $moved] cells placed, [llength $changed_nets] nets to route again"

    # The detailed router judges the changed nets. On the routed tile of R16
    # the incremental global route stopped on congestion (GRT-0116) with
    # 219 nets to place among the finished wires.
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $build_dir/reports/$eco_out.congestion.rpt

    # Detoured nets
    # Among the finished wires the incremental route sends some changed
    # nets round the whole congested area, several times their span, where
    # the repair counted a straight wire. A level may give each such net a
    # guide over its pins' box, two cells of the routing grid wider, on
    # every routing layer, and leave the detailed router to find the way.
    if {$replace_detour_guides} {
        set dbu    [$block getDbUnitsPerMicron]
        set layers [guide_layers $min_routing_layer $max_routing_layer]
        set detoured {}
        foreach net $changed_nets {
            if {[$net getSigType] ne "SIGNAL" || [llength [pin_boxes $net]] < 2} {
                continue
            }
            set length [guide_length $net]
            set span   [pin_span $net]
            if {$length <= 2 * $span + 20 * $dbu} {
                continue
            }
            lappend detoured [list [$net getName] [expr {double($length) / $dbu}] [expr {double($span) / $dbu}]]
            replace_with_box_guides $net $layers $detour_span_layers
        }
        puts "6_2_eco: [llength $detoured] detoured nets given their pins' box as guide"
        foreach entry [lrange [lsort -real -decreasing -index 1 $detoured] 0 9] {
            puts [format "6_2_eco: detour %s guide %.1f um, pins' span %.1f um" {*}$entry]
        }
    }

    detailed_route \
        -output_drc           $build_dir/reports/$eco_out.drc.rpt \
        -drc_report_iter_step 5 \
        -droute_end_iter      $detail_route_passes \
        -verbose              1

    report_cell_counts $eco_out
    write_stage_db $eco_out
    puts "6_2_eco: database written"
}
