# ============================================================================
# design_targets.tcl : threshold mix, spare cells and utilization
# ============================================================================

# openroad -no_init -no_splash -exit scripts/design_targets.tcl, with LEVEL and
# TARGETS_DB in the environment. Any error on the way is a failure too.

set level    $::env(LEVEL)
set database $::env(TARGETS_DB)

# Limits of the specification
set slvt_limit_pct          32.0
set spare_area_min_pct       3.0
set spare_reach_um          30.0

# The partition is sized for 53% and may end within 2 points of it. The top
# has no utilization target and its figure is only reported.
set utilization_target(dmu_tile)  53.0
set utilization_tolerance          2.0

set failures {}

proc judge {item passed text} {
    global failures
    if {$passed} {
        puts "design_targets: PASS $item: $text"
    } else {
        lappend failures $item
        puts "design_targets: FAIL $item: $text"
    }
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

set failed [catch {

    # ------------------------------------------------------------------------
    # Database
    # ------------------------------------------------------------------------

    if {![file exists $database]} {
        error "database $database not found"
    }
    puts "design_targets: reads $database for $level"
    read_db $database
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    if {[$block getName] ne $level} {
        error "$database holds [$block getName], not $level"
    }

    # Standard cells leave out taps, fill and decap, which are physical only
    set cells        {}
    set cell_area    0.0
    set occupied     0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {double([$master getWidth]) * [$master getHeight]}]
        set type   [$master getType]
        if {[$master isBlock]} {
            set occupied [expr {$occupied + $area}]
        } elseif {$type eq "CORE_WELLTAP"} {
            set occupied [expr {$occupied + $area}]
        } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
            lappend cells $inst
            set cell_area [expr {$cell_area + $area}]
            set occupied  [expr {$occupied + $area}]
        }
    }
    if {![llength $cells]} {
        error "no standard cell found"
    }
    puts [format "design_targets: %d standard cells, %.1f um2" \
              [llength $cells] [expr {$cell_area / $dbu / $dbu}]]

    # ------------------------------------------------------------------------
    # Threshold mix
    # ------------------------------------------------------------------------

    # The specification gives the share of cells, which is judged by count and
    # by area alike
    set slvt_count 0
    set slvt_area  0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[string match *_SL [$master getName]]} {
            incr slvt_count
            set slvt_area [expr {$slvt_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set count_pct [expr {100.0 * $slvt_count / [llength $cells]}]
    set area_pct  [expr {100.0 * $slvt_area / $cell_area}]
    judge slvt_cells [expr {$count_pct <= $slvt_limit_pct}] \
        [format "%.1f%% of cells are SLVT (%d), at most %.0f%%" $count_pct $slvt_count $slvt_limit_pct]
    judge slvt_area [expr {$area_pct <= $slvt_limit_pct}] \
        [format "%.1f%% of cell area is SLVT, at most %.0f%%" $area_pct $slvt_limit_pct]

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------

    # The flow names each spare spare_CLUSTER_CELL_SERIAL and the tie cell of
    # each copy spare_CLUSTER_tieCOPY. The ties are no spares and are left out.
    set spare_area 0.0
    set spare_count 0
    set clusters [dict create]
    foreach inst $cells {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^spare_(\d+)_(\S+)$} $name -> cluster cell] || [string match tie* $cell]} {
            continue
        }
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        incr spare_count
        set box [$inst getBBox]
        dict lappend clusters $cluster \
            [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set spare_pct [expr {100.0 * $spare_area / $cell_area}]
    judge spare_area [expr {$spare_pct >= $spare_area_min_pct}] \
        [format "%d spare cells in %d clusters, %.1f um2, %.2f%% of cell area, at least %.0f%%" \
             $spare_count [dict size $clusters] [expr {$spare_area / $dbu / $dbu}] $spare_pct \
             $spare_area_min_pct]

    # A cluster stands at the centre of its cells, and every flop that is no
    # spare needs one within reach, measured straight between centres.
    set centres {}
    dict for {cluster points} $clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set flop_count 0
    set farthest   0.0
    set farthest_flop ""
    set beyond     0
    foreach inst $cells {
        if {![is_flop [$inst getMaster]] || [string match spare_* [$inst getName]]} {
            continue
        }
        incr flop_count
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest Inf
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy) / $dbu}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $spare_reach_um} {
            incr beyond
        }
        if {$nearest > $farthest || $farthest_flop eq ""} {
            set farthest $nearest
            set farthest_flop [$inst getName]
        }
    }
    if {$flop_count == 0} {
        error "no flop found"
    }
    if {![llength $centres]} {
        judge spare_reach 0 "no spare cluster for $flop_count flops"
    } else {
        judge spare_reach [expr {$beyond == 0}] \
            [format "%d of %d flops lie beyond %.0f um of a cluster, the farthest %s at %.1f um" \
                 $beyond $flop_count $spare_reach_um $farthest_flop $farthest]
    }

    # ------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------

    # Standard cells, taps and macros over the core, without fill
    set core_area   [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $occupied / $core_area}]
    if {[info exists utilization_target($level)]} {
        set target $utilization_target($level)
        judge utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
            [format "%.1f%% of %.0f um2 of core, %.0f%% within %.0f points" $utilization \
                 [expr {$core_area / $dbu / $dbu}] $target $utilization_tolerance]
    } else {
        puts [format "design_targets: utilization %.1f%% of %.0f um2 of core, no target at this level" \
                  $utilization [expr {$core_area / $dbu / $dbu}]]
    }

} message]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
    puts "design_targets: FAIL cannot run: $message"
    puts "design_targets: $level FAIL"
    exit 1
}
if {[llength $failures]} {
    puts "design_targets: $level FAIL"
    exit 1
}
puts "design_targets: $level PASS"
