# ============================================================================
# guides.tcl : route guides of detoured nets
# ============================================================================

# The global router sends some nets round a congested area, several times
# their span. These procedures measure a net's guides against its pins and
# replace them with the pins' box, which the detailed router then follows.

# Length of a net's guides in database units, vias left out
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq [[$guide getViaLayer] getName]} {
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
    }
    return $length
}

# Boxes of a net's pins
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    return $boxes
}

# Bounding box of boxes, as {x_min y_min x_max y_max}
proc boxes_extent {boxes} {
    set x_min [[lindex $boxes 0] xMin]
    set y_min [[lindex $boxes 0] yMin]
    set x_max [[lindex $boxes 0] xMax]
    set y_max [[lindex $boxes 0] yMax]
    foreach box $boxes {
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    return [list $x_min $y_min $x_max $y_max]
}

# Span of a net's pins (half perimeter of their box) in database units
proc pin_span {net} {
    set boxes [pin_boxes $net]
    if {[llength $boxes] < 2} {
        return 0
    }
    lassign [boxes_extent $boxes] x_min y_min x_max y_max
    return [expr {$x_max - $x_min + $y_max - $y_min}]
}

# Routing layers from M1 and from the lowest to the highest routing layer
proc guide_layers {min_layer max_layer} {
    set tech [ord::get_db_tech]
    set layers [list [$tech findLayer M1]]
    set inside 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        if {[$layer getName] eq $min_layer} {
            set inside 1
        }
        if {$inside && [$layer getName] ne "M1"} {
            lappend layers $layer
        }
        if {[$layer getName] eq $max_layer} {
            break
        }
    }
    return $layers
}

# Replace a net's guides with its pins' box, two cells of the routing grid
# wider. Layers in span_layers get the whole box (every layer when the list
# is empty); the other layers get a window round each pin alone, so that
# the net crosses the area on the span layers.
proc replace_with_box_guides {net layers span_layers} {
    set block  [ord::get_db_block]
    set grid_x [[$block getGCellGrid] getGridX]
    set widen  [expr {2 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
    set die    [$block getDieArea]
    set boxes  [pin_boxes $net]
    lassign [boxes_extent $boxes] x_min y_min x_max y_max
    set area [odb::new_Rect [expr {max([$die xMin], $x_min - $widen)}] [expr {max([$die yMin], $y_min - $widen)}] \
                  [expr {min([$die xMax], $x_max + $widen)}] [expr {min([$die yMax], $y_max + $widen)}]]
    set windows {}
    foreach box $boxes {
        lappend windows [odb::new_Rect [expr {[$box xMin] - $widen}] [expr {[$box yMin] - $widen}] \
                             [expr {[$box xMax] + $widen}] [expr {[$box yMax] + $widen}]]
    }
    $net clearGuides
    foreach layer $layers next [lrange $layers 1 end] {
        if {$span_layers eq {} || [$layer getName] in $span_layers} {
            set shapes [list $area]
        } else {
            set shapes $windows
        }
        foreach shape $shapes {
            set guide [odb::dbGuide_create $net $layer $layer $shape 0]
            if {$layer eq [lindex $layers 0]} {
                $guide setIsConnectedToTerm 1
            }
            if {$next ne ""} {
                odb::dbGuide_create $net $layer $next $shape 0
            }
        }
    }
}
