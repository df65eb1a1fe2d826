# ============================================================================
# route_trial.tcl : top global route and overflow by channel
# ============================================================================

source flow/common/platform.tcl
source flow/$level/settings_route.tcl

set stage $::env(TRIAL_STAGE)
set tag   [file tail $stage]
read_db $build_dir/$stage.odb
read_timing_views slow
read_constraints func
set_wire_models
set_case_analysis 0 [get_ports scan_en]

# Global route
# With TRIAL_CONGESTION the channels and pictures come from the congestion
# report of an earlier global route, such as the flow's own stage.
if {[info exists ::env(TRIAL_CONGESTION)] && $::env(TRIAL_CONGESTION) ne ""} {
    set congestion_file $::env(TRIAL_CONGESTION)
    if {![file exists $congestion_file]} {
        error "no congestion report $congestion_file"
    }
} else {
    dict for {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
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

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Two PNG images of about 800 pixels a side are written without the GUI: the
# placement with every cell coloured by the unit it serves, and the overflow
# of the global route. A gate takes the unit of the first named register or
# port that its output reaches, since synthesis leaves gates without names.
set picture_pixels 800
set scale          [expr {double($picture_pixels) * $dbu / [$die xMax]}]

# Colour table by index, then name patterns of each unit
set palette {
    {16 16 16} {45 45 70} {30 60 120} {200 200 200} {110 110 110}
    {200 80 255} {255 170 0} {255 60 60} {80 160 255} {60 220 90}
    {0 220 220} {230 230 60} {255 140 200} {255 255 255}
}
set unit_patterns {
    5  {u_head_buffer}
    7  {^row_data}
    6  {^u_packer}
    8  {^(u_output_stage|u_row_fifo|m_rows)}
    9  {^(return_|queue_|request_credit|response_)}
    10 {^(table_write|cache_clear|s_load)}
    11 {^(lane_|u_input|s_codes)}
    12 {^(u_control|u_status|control_|s_axil|fifo_level|row_count|miss_count|u_ctl)}
    13 {^spare_}
}

proc named_unit {name} {
    global unit_patterns
    if {[regexp {^_\d+_$} $name]} {
        return ""
    }
    foreach {colour pattern} $unit_patterns {
        if {[regexp $pattern $name]} {
            return $colour
        }
    }
    return 4
}

proc gate_unit {inst} {
    global gate_units
    set name [$inst getName]
    if {[info exists gate_units($name)]} {
        return $gate_units($name)
    }
    set gate_units($name) 4
    set unit [named_unit $name]
    if {$unit eq ""} {
        set unit 4
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                set unit [named_unit [$bterm getName]]
            }
            foreach load [$net getITerms] {
                if {$unit != 4} {
                    break
                }
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    set unit [gate_unit [$load getInst]]
                }
            }
        }
    }
    set gate_units($name) $unit
    return $unit
}

proc blank_canvas {} {
    global picture_pixels
    return [lrepeat $picture_pixels [lrepeat $picture_pixels 0]]
}

proc paint {canvas_name x1 y1 x2 y2 colour {outline 0}} {
    upvar $canvas_name canvas
    global scale picture_pixels
    set last [expr {$picture_pixels - 1}]
    set left   [expr {max(0, min($last, int($x1 * $scale)))}]
    set right  [expr {max($left, min($last, int($x2 * $scale) - 1))}]
    set top    [expr {max(0, min($last, $picture_pixels - 1 - int($y2 * $scale)))}]
    set bottom [expr {max($top, min($last, $picture_pixels - 1 - int($y1 * $scale)))}]
    for {set row $top} {$row <= $bottom} {incr row} {
        if {$outline && $row != $top && $row != $bottom} {
            lset canvas $row $left $colour
            lset canvas $row $right $colour
            continue
        }
        for {set column $left} {$column <= $right} {incr column} {
            lset canvas $row $column $colour
        }
    }
}

proc png_chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

proc write_png {file canvas} {
    global palette picture_pixels
    set pixels {}
    foreach row $canvas {
        set bytes {0}
        foreach index $row {
            lappend bytes {*}[lindex $palette $index]
        }
        append pixels [binary format c* $bytes]
    }
    set header [binary format IIccccc $picture_pixels $picture_pixels 8 2 0 0 0]
    set channel [open $file wb]
    puts -nonewline $channel [binary format c8 {137 80 78 71 13 10 26 10}]
    puts -nonewline $channel [png_chunk IHDR $header]
    puts -nonewline $channel [png_chunk IDAT [zlib compress $pixels 9]]
    puts -nonewline $channel [png_chunk IEND ""]
    close $channel
}

proc paint_macros {canvas_name} {
    upvar $canvas_name canvas
    global dbu
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
        set fill [expr {[[$inst getMaster] getName] eq "dmu_tile" ? 1 : 2}]
        paint canvas {*}$corners $fill
        paint canvas {*}$corners 3 1
    }
}

# Placement
set canvas [blank_canvas]
paint_macros canvas
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    paint canvas [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [gate_unit $inst]
}
write_png $build_dir/reports/$tag.placed.png $canvas

# Congestion, each gcell shaded by its overflow summed over both directions
set heat [blank_canvas]
set pending_overflow ""
foreach line [split $text \n] {
    if {[regexp {^\s*(?:congestion information|comment):.*overflow:\s*(-?\d+)} $line -> value]} {
        set pending_overflow $value
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
        set key [list $x1 $y1 $x2 $y2]
        if {![info exists gcell_overflow($key)]} {
            set gcell_overflow($key) 0
        }
        incr gcell_overflow($key) $pending_overflow
    }
}
set shades {}
for {set step 0} {$step < 8} {incr step} {
    lappend shades [list [expr {150 + 15 * $step}] [expr {36 * $step}] 0]
}
set heat_base [llength $palette]
set palette [concat $palette $shades]
paint_macros heat
foreach key [array names gcell_overflow] {
    set step [expr {max(0, min(7, $gcell_overflow($key) - 1))}]
    paint heat {*}$key [expr {$heat_base + $step}]
}
write_png $build_dir/reports/$tag.congestion.png $heat
