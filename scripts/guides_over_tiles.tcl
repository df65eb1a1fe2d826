# ============================================================================
# guides_over_tiles.tcl : top nets whose global route runs east-west over a tile
# ============================================================================

# GUIDE_DB=build/dmu/6_1_grt.odb openroad -exit scripts/guides_over_tiles.tcl
#
# The tiles block M1 to M6, so a guide on M2, M4 or M6 inside a tile's box
# (2 um in from its edges) is a wire that the global router could only put
# there as overflow. Each such net is counted by the unit of the first named
# instance on it, the tile pins last.

set database $::env(GUIDE_DB)
if {![file exists $database]} {
    error "guides_over_tiles: no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set inset [expr {2 * $dbu}]

set tiles {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "guides_over_tiles: tile $name not found"
    }
    lappend tiles [$inst getBBox]
}

set unit_pattern {^(gen_lane\[\d\]\.u_head_buffer|u_[a-z_]+|row_data|return_|queue_|request_|response_|table_write|lane_|spare_)}

proc net_unit {net} {
    global unit_pattern
    set unit unnamed
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[regexp {^u_tile\d$} $name]} {
            set unit tile_pin
        } elseif {[regexp $unit_pattern $name match]} {
            return $match
        }
    }
    return $unit
}

set routed 0
set crossing 0
set crossing_guides 0
array set by_unit {}
foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        continue
    }
    incr routed
    set over 0
    foreach guide $guides {
        if {[[$guide getLayer] getName] ni {M2 M4 M6}} {
            continue
        }
        set box [$guide getBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach tile $tiles {
            if {$x > [$tile xMin] + $inset && $x < [$tile xMax] - $inset
                && $y > [$tile yMin] + $inset && $y < [$tile yMax] - $inset} {
                incr over
                break
            }
        }
    }
    if {$over > 0} {
        incr crossing
        incr crossing_guides $over
        set unit [net_unit $net]
        if {![info exists by_unit($unit)]} {
            set by_unit($unit) {0 0}
        }
        lassign $by_unit($unit) nets count
        set by_unit($unit) [list [expr {$nets + 1}] [expr {$count + $over}]]
    }
}
if {$routed == 0} {
    error "guides_over_tiles: $database holds no global route guides"
}

puts [format "guides_over_tiles: %d routed nets, %d with east-west guides over a tile, %d such guides" \
          $routed $crossing $crossing_guides]
foreach unit [lsort [array names by_unit]] {
    lassign $by_unit($unit) nets count
    puts [format "guides_over_tiles: %-32s %5d nets %6d guides" $unit $nets $count]
}
