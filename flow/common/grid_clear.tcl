# ============================================================================
# grid_clear.tcl : grid via stacks taken out where a signal wire stands close
# ============================================================================
#
# The grid joins the M2 rails to the M5 straps by a stack of V2, V3 and V4 at
# every crossing, whose M3 and M4 landings are wider than the strap. Where
# the router could not keep a signal wire the kit's spacing from a landing,
# its checker leaves a marker between the supply net and the signal, and the
# GDS breaks the kit's spacing rules there (M3.S.1 among them, which the
# flow's deck does not judge at a short edge). Each such stack is taken out
# whole: the rail keeps its stacks on the other straps, and the strap its
# stacks on the other rails.
#
# grid_clear STAGE runs the router's checker on the routed database and takes
# out every stack of a supply net that touches a marker shared by that net
# and a signal net. The stage log names each stack, and
# reports/STAGE_grid_clear_before.rpt holds the markers it read.

# Layers of a stack, from the rail to the strap
set grid_clear_cut_layers {V2 V3 V4}
set grid_clear_metal_layers {M2 M3 M4 M5}
# A landing this close to a marker's box belongs to it (um)
set grid_clear_reach_um 0.04

# Runs the router's checker and returns its markers from its report, each
# as {type layer x1 y1 x2 y2 nets} in database units. A line of the report
# that is not read is an error.
proc grid_clear_check {stage tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name ${stage}_grid_clear_$tag
    set file $::build_dir/reports/$name.rpt
    file delete $file
    drt::check_drc -output_file $file -marker_name $name
    set stream [open $file]
    set markers {}
    set type ""
    set nets {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> net_name]} {
                    lappend nets $net_name
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> x1 y1 x2 y2 layer]} {
            if {$type eq ""} {
                close $stream
                error "$stage: a box without a violation type in $file: $line"
            }
            lappend markers [list $type $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                                 [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] $nets]
            set type ""
        } elseif {[string trim $line] ne ""} {
            close $stream
            error "$stage: unread line in $file: $line"
        }
    }
    close $stream
    return $markers
}

proc grid_clear {stage} {
    global grid_clear_cut_layers grid_clear_metal_layers grid_clear_reach_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($grid_clear_reach_um * $dbu)}]

    set markers [grid_clear_check $stage before]
    puts [format "%s: grid_clear: %d markers before" $stage [llength $markers]]

    # Markers between a supply net and a signal net on a stack's layers
    set boxes {}
    foreach marker $markers {
        lassign $marker type layer_name x1 y1 x2 y2 names
        if {$layer_name ni [concat $grid_clear_cut_layers $grid_clear_metal_layers]} {
            continue
        }
        set supplies {}
        set signals 0
        foreach net_name $names {
            set net [grid_clear_net $block $net_name]
            if {$net eq "NULL"} {
                error "$stage: the checker names a net $net_name that the database does not hold"
            }
            if {[$net getSigType] in {POWER GROUND}} {
                lappend supplies $net
            } else {
                incr signals
            }
        }
        if {$supplies eq {} || $signals == 0} {
            continue
        }
        foreach net $supplies {
            lappend boxes [list $net [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
                               [expr {$x2 + $reach}] [expr {$y2 + $reach}] "$type marker on $layer_name"]
        }
    }

    # The stacks whose vias touch those boxes, by net and centre
    set taken 0
    foreach entry $boxes {
        lassign $entry net x1 y1 x2 y2 what
        set centres {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [grid_clear_cut $sbox] ni $grid_clear_cut_layers} {
                    continue
                }
                if {[$sbox xMax] < $x1 || [$sbox xMin] > $x2 || [$sbox yMax] < $y1 || [$sbox yMin] > $y2} {
                    continue
                }
                set centre [$sbox getViaXY]
                if {$centre ni $centres} {
                    lappend centres $centre
                }
            }
        }
        foreach centre $centres {
            lassign $centre x y
            # Only a whole stack from a rail is taken out, never a macro's
            # own V4 to the strap above its pins. Its M3 and M4 landings are
            # the vias' own shapes and a patch of the grid's at the centre.
            set stack {}
            set rail 0
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        set cut [grid_clear_cut $sbox]
                        if {$cut in $grid_clear_cut_layers && [$sbox getViaXY] eq $centre} {
                            lappend stack $sbox $cut
                            if {$cut eq "V2"} {
                                set rail 1
                            }
                        }
                    } elseif {[[$sbox getTechLayer] getName] in {M3 M4}
                              && [$sbox xMin] + [$sbox xMax] == 2 * $x && [$sbox yMin] + [$sbox yMax] == 2 * $y} {
                        lappend stack $sbox [[$sbox getTechLayer] getName]
                    }
                }
            }
            if {!$rail} {
                puts [format "%s: grid_clear: %s vias at (%.3f, %.3f) um are not a rail's stack, left" \
                          $stage [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                continue
            }
            set parts {}
            foreach {sbox part} $stack {
                lappend parts $part
                odb::dbSBox_destroy $sbox
            }
            incr taken
            puts [format "%s: grid_clear: %s stack (%s) taken out at (%.3f, %.3f) um, at a %s" \
                      $stage [$net getName] [join [lsort $parts] ,] \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $what]
        }
    }

    # The router's checker keeps the design it first read, so a second run
    # in this session would not see the stacks go. The sign-off command's
    # routing check and the short-edge check judge the result.
    puts [format "%s: grid_clear: %d stacks taken out" $stage $taken]
}

# A net by the checker's name of it, whose brackets the database may hold
# escaped
proc grid_clear_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# The cut layer of a via box
proc grid_clear_cut {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    if {$via eq "NULL"} {
        return ""
    }
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            return [$layer getName]
        }
    }
    return ""
}
