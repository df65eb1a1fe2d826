# ============================================================================
# pins.tcl : partition interface pins near the south-east corner
# ============================================================================

# Every interface lies within about 60 um of the south-east corner, which
# faces the die centre in every copy. The wide buses from the other banks and
# to the top's head buffers take the east edge, on M4, and the rest the south
# edge, on M3. Groups are laid out from the corner in the order below, each
# in a span of two tracks a pin.
set pin_track_um(M4) 0.048
set pin_track_um(M3) 0.036

proc interface_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [[ord::get_db_block] getBTerms]
        set found 0
        foreach bterm $matched {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                set found 1
            }
        }
        if {!$found} {
            error "no port matches $pattern"
        }
    }
    return [lsort -dictionary $names]
}

# Each group takes the next span of its edge, counted from the corner
proc place_interface {edge layer patterns} {
    global pin_track_um die_side_um pin_offset_um
    set names [interface_ports $patterns]
    set span [expr {2 * $pin_track_um($layer) * [llength $names] + 0.5}]
    set start $pin_offset_um($edge)
    set end [expr {$start + $span}]
    if {$edge eq "right"} {
        set region "right:$start-$end"
    } else {
        set region "bottom:[expr {$die_side_um - $end}]-[expr {$die_side_um - $start}]"
    }
    set_io_pin_constraint -region $region -pin_names $names
    set pin_offset_um($edge) $end
    puts [format "Pins: %3d on %-6s %6.1f to %6.1f um from the corner" [llength $names] $edge $start $end]
}

set pin_offset_um(right)  1.0
set pin_offset_um(bottom) 1.0

# East edge
place_interface right M4 {return_valid* return_slot* return_length*}
place_interface right M4 {return_value*}
place_interface right M4 {request_*}
place_interface right M4 {head_*}

# South edge
place_interface bottom M3 {clk rst_n}
place_interface bottom M3 {response_*}
place_interface bottom M3 {queue_*}
place_interface bottom M3 {lane_*}
place_interface bottom M3 {cache_clear table_write_*}
place_interface bottom M3 {fill_pending miss_event}
place_interface bottom M3 {scan_*}

place_pins \
    -hor_layers        M4 \
    -ver_layers        M3 \
    -min_distance      2 \
    -min_distance_in_tracks \
    -corner_avoidance  1
