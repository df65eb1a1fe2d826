# ============================================================================
# route_trial.tcl : top global route and overflow by channel
# ============================================================================

source flow/common/platform.tcl

set stage $::env(TRIAL_STAGE)
set tag   [file tail $stage]
read_db $build_dir/$stage.odb
read_timing_views slow
read_constraints func
set_wire_models
set_case_analysis 0 [get_ports scan_en]

# Global route
# The 25% reduction on every layer is the one the channel capacity in the
# specification assumes.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_routing_layer-$max_routing_layer
set congestion_file $build_dir/reports/$tag.congestion.rpt

# Each extra iteration takes about a minute on the unrepaired netlist, and
# ten of them show where the overflow stays.
set congestion_iterations 10
global_route -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $congestion_file -verbose

estimate_parasitics -global_routing
report_stage_timing ${tag}_route

# Pictures
# In the GUI, under a virtual display of 24-bit depth (the image writer fails
# on the default 8-bit screen), the placement and the congestion map are
# saved as well.
if {[gui::enabled]} {
    set die_box [[ord::get_db_block] getDieArea]
    set area [list 0 0 [expr {[$die_box xMax] / 1000.0}] [expr {[$die_box yMax] / 1000.0}]]
    gui::set_display_controls "Layers/*" visible false
    save_image -resolution 0.4 -area $area [file normalize $build_dir/reports/$tag.layout.png]
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution 0.4 -area $area [file normalize $build_dir/reports/$tag.congestion.png]
}

# Channels
# Each gcell edge in the congestion report is counted in the channel that
# holds its centre. The tiles' boxes bound the channels, the arms of the
# centre cross meet in the centre square, and an edge over a tile is on M7.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
    set tile_box($name) [[$block findInst $name] getBBox]
}
set west_edge   [expr {[$tile_box(u_tile0) xMin] / double($dbu)}]
set arm_west    [expr {[$tile_box(u_tile0) xMax] / double($dbu)}]
set arm_east    [expr {[$tile_box(u_tile1) xMin] / double($dbu)}]
set east_edge   [expr {[$tile_box(u_tile1) xMax] / double($dbu)}]
set south_edge  [expr {[$tile_box(u_tile2) yMin] / double($dbu)}]
set arm_south   [expr {[$tile_box(u_tile2) yMax] / double($dbu)}]
set arm_north   [expr {[$tile_box(u_tile0) yMin] / double($dbu)}]
set north_edge  [expr {[$tile_box(u_tile0) yMax] / double($dbu)}]

proc channel_of {x y} {
    global west_edge arm_west arm_east east_edge south_edge arm_south arm_north north_edge
    set in_vertical_arm   [expr {$x > $arm_west && $x < $arm_east}]
    set in_horizontal_arm [expr {$y > $arm_south && $y < $arm_north}]
    if {$x < $west_edge} {
        return west
    } elseif {$x > $east_edge} {
        return east
    } elseif {$y > $north_edge} {
        return north
    } elseif {$y < $south_edge} {
        return south
    } elseif {$in_vertical_arm && $in_horizontal_arm} {
        return centre
    } elseif {$in_vertical_arm} {
        return centre_vertical
    } elseif {$in_horizontal_arm} {
        return centre_horizontal
    }
    return over_tiles
}

set channels {west east north south centre centre_vertical centre_horizontal over_tiles}
foreach channel $channels {
    foreach direction {Horizontal Vertical} {
        set overflow($channel,$direction) 0
        set edges($channel,$direction) 0
    }
}

# Each entry gives its direction, its figures and then its box
set channel_handle [open $congestion_file]
set text [read $channel_handle]
close $channel_handle
set pending_overflow ""
set direction ""
foreach line [split $text \n] {
    if {[regexp {^violation type: (\w+) congestion} $line -> direction]} {
        continue
    } elseif {[regexp {^\s*(?:congestion information|comment):.*overflow:\s*(-?\d+)} $line -> value]} {
        set pending_overflow $value
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
        if {$pending_overflow eq ""} {
            error "congestion report box without an overflow figure: $line"
        }
        set channel [channel_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        incr overflow($channel,$direction) $pending_overflow
        incr edges($channel,$direction)
        set pending_overflow ""
    }
}

set report [open $build_dir/reports/$tag.channels.rpt w]
foreach out [list stdout $report] {
    puts $out [format "%-18s %12s %12s %12s %12s" channel "gcells H" "overflow H" "gcells V" "overflow V"]
    foreach channel $channels {
        puts $out [format "%-18s %12d %12d %12d %12d" $channel \
                       $edges($channel,Horizontal) $overflow($channel,Horizontal) \
                       $edges($channel,Vertical) $overflow($channel,Vertical)]
    }
}
close $report
