# ============================================================================
# pins.tcl : top pins by interface and edge
# ============================================================================

# Pins on the east and west edges are on M4, those on the north and south
# edges on M5, two tracks apart. Each group is held to a span of its edge.
set centre_um      [expr {$die_side_um / 2}]
set arm_low_um     [expr {$channel_um + $tile_side_um}]
set arm_high_um    [expr {2 * $channel_um + $tile_side_um}]

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set found 0
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $pattern || [string match $pattern $name]} {
                lappend names $name
                set found 1
            }
        }
        if {!$found} {
            error "no port matches $pattern"
        }
    }
    return [lsort -dictionary -unique $names]
}

proc pin_group {edge low high patterns} {
    set names [ports_matching $patterns]
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $low $high] -pin_names $names
    puts [format "Pins: %3d on %-6s %7.2f to %7.2f um" [llength $names] $edge $low $high]
}

# West edge
# The input stage lies in the west channel on both sides of the centre arm,
# which carries codes and load words to the tiles' lane and table pins.
pin_group left  [expr {$arm_high_um + 1}] [expr {$arm_high_um + 41}] {s_codes_*}
pin_group left  [expr {$arm_low_um - 61}] [expr {$arm_low_um - 1}]  {s_load_*}

# North edge
# The clocks enter at the middle, above the centre arm, so that each tree
# starts equally far from the four tiles. The core reset synchronizer sits
# beside the clock root, the control reset with the AXI4-Lite block to the
# west of it.
pin_group top   [expr {$centre_um - 3}]  [expr {$centre_um + 3}]  {clk ctl_clk rst_n}
pin_group top   [expr {$centre_um - 63}] [expr {$centre_um - 5}]  {s_axil_* ctl_rst_n}

# South edge
# Scan runs at 100 MHz only, so its pins take the free south edge below the
# centre arm, which leads to the tiles' chain ends at the die centre.
pin_group bottom [expr {$centre_um - 15}] [expr {$centre_um + 15}] {scan_*}

# East edge
# Each macro's 64 data bits and 8 keeps take their own span, and the
# handshake the mouth of the centre arm. In the east column the spans flank
# each macro, which covers the edge on M4, so the macros' own spans are
# excluded.
set excluded {}
set margin_um 0.0
if {$fifo_arrangement eq "east_column"} {
    set margin_um 8.0
    foreach {low high} $fifo_spans {
        lappend excluded -exclude [format "right:%.3f-%.3f" $low $high]
    }
}

set index 0
foreach {low high} $fifo_spans {
    set data_low  [expr {64 * $index}]
    set keep_low  [expr {8 * $index}]
    set patterns {}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend patterns "m_rows_tdata\[[expr {$data_low + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend patterns "m_rows_tkeep\[[expr {$keep_low + $bit}]\]"
    }
    pin_group right [expr {$low - $margin_um}] [expr {$high + $margin_um}] $patterns
    incr index
}
pin_group right $arm_low_um $arm_high_um {m_rows_tvalid m_rows_tlast m_rows_tready}

place_pins \
    -hor_layers        M4 \
    -ver_layers        M5 \
    -min_distance      2 \
    -min_distance_in_tracks \
    -corner_avoidance  1 \
    {*}$excluded
