# ============================================================================
# floorplan.tcl : top die, tile array and FIFO macros
# ============================================================================

# Channels
# Every gap between two tiles and between a tile and the die edge is one
# channel of 44 rows (11.88 um), under the 12 um limit with room for the
# track snap of the mirrored tiles. The tile side comes from its abstract.
set block          [ord::get_db_block]
set dbu            [$block getDbUnitsPerMicron]
set tile_master    [[ord::get_db] findMaster dmu_tile]
set tile_side_um   [expr {double([$tile_master getWidth]) / $dbu}]
set channel_um     11.88
set die_side_um    [expr {3 * $channel_um + 2 * $tile_side_um}]

# The core stands one row inside the die, so the outer rails keep full vias
set core_margin_um 0.27
set core_low       $core_margin_um
set core_high      [expr {$die_side_um - $core_margin_um}]

initialize_floorplan \
    -die_area  [list 0 0 $die_side_um $die_side_um] \
    -core_area [list $core_low $core_low $core_high $core_high] \
    -site      asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Tile array
# Tile 0 is the north-west copy as drawn. Its mirrors put every interface
# corner (south-east in the drawing) at the die centre.
set near_um        $channel_um
set far_um         [expr {2 * $channel_um + $tile_side_um}]
set tile_plan {
    u_tile0  near far   R0
    u_tile1  far  far   MY
    u_tile2  near near  MX
    u_tile3  far  near  R180
}

set tiles [instances_of dmu_tile]
if {[llength $tiles] != 4} {
    error "expected four dmu_tile instances, found [llength $tiles]"
}
foreach {name column row orientation} $tile_plan {
    if {$name ni $tiles} {
        error "tile instance $name not found"
    }
    set x [set ${column}_um]
    set y [set ${row}_um]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# FIFO macros
# Macro k holds bits 64k to 64k+63 of the row. Two arrangements were
# compared by global route, and the settings choose one.
#   east_column    upright along the east channel against the core edge,
#                  pins facing west, four on each side of the centre arm
#   channel_ends   lying along the north and south channels at their east
#                  ends, pins facing the tiles, slices 0 to 3 south and 4 to 7
#                  north, west to east
# Either way equal pockets of standard cells lie between the macros for each
# macro's write and output slices.
set fifo_width_um  8.36
set fifo_height_um 28.00

set fifos [instances_of fakeregfile_64x64]
if {[llength $fifos] != 8} {
    error "expected eight fakeregfile_64x64 instances, found [llength $fifos]"
}
foreach name $fifos {
    if {![regexp {gen_macro\\?\[(\d+)\\?\]} $name -> index]} {
        error "FIFO macro $name has no slice index"
    }
    set fifo_slice($index) $name
}

# place_macro moves a macro until its M4 pins sit on tracks, which needs a
# multiple of 0.048 um
proc track_floor {value} {
    return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

# place_macro cannot snap a turned macro, so its first signal pin is put on
# an M5 track across and an M4 track along the edge by hand.
proc place_turned {name x y orientation} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set shift_x [expr {(12 - $pin_x) % 48}]
    set shift_y [expr {(12 - $pin_y) % 48}]
    set core [$block getCoreArea]
    set box  [$inst getBBox]
    if {[$box yMax] + $shift_y > [$core yMax]} {
        incr shift_y -48
    }
    if {[$box xMax] + $shift_x > [$core xMax]} {
        incr shift_x -48
    }
    $inst setLocation [expr {[$box xMin] + $shift_x}] [expr {[$box yMin] + $shift_y}]
    $inst setPlacementStatus FIRM
}

# Slice spans along the east edge, for the row pins
set fifo_spans {}
if {$fifo_arrangement eq "east_column"} {
    set fifo_x_um  [expr {$core_high - $fifo_width_um}]
    set south_span [list $core_low [expr {$channel_um + $tile_side_um}]]
    set north_span [list [expr {2 * $channel_um + $tile_side_um}] $core_high]
    foreach span [list $south_span $north_span] half {0 1} {
        lassign $span low high
        set pocket_um [expr {($high - $low - 4 * $fifo_height_um) / 5}]
        for {set slot 0} {$slot < 4} {incr slot} {
            set index [expr {4 * $half + $slot}]
            set y [track_floor [expr {$low + $pocket_um + $slot * ($fifo_height_um + $pocket_um)}]]
            place_macro -macro_name $fifo_slice($index) -location [list $fifo_x_um $y] -orientation R0
            lappend fifo_spans $y [expr {$y + $fifo_height_um}]
        }
    }
} elseif {$fifo_arrangement eq "channel_ends"} {
    # The north-east and south-east corners stay free for the output stage
    set pocket_um 8.0
    set pin_span  [expr {($tile_side_um - 4 * $pocket_um) / 4}]
    for {set slot 0} {$slot < 4} {incr slot} {
        set x [expr {$core_high - (4 - $slot) * ($fifo_height_um + $pocket_um)}]
        set south_y $core_low
        set north_y [track_floor [expr {$core_high - $fifo_width_um}]]
        place_turned $fifo_slice($slot) $x $south_y R270
        place_turned $fifo_slice([expr {4 + $slot}]) $x $north_y R90
    }
    for {set slot 0} {$slot < 4} {incr slot} {
        set low [expr {$channel_um + (3 - $slot) * ($pin_span + $pocket_um)}]
        lappend fifo_spans $low [expr {$low + $pin_span}]
    }
    for {set slot 0} {$slot < 4} {incr slot} {
        set low [expr {$core_high - $channel_um - (4 - $slot) * ($pin_span + $pocket_um) + $pocket_um}]
        lappend fifo_spans $low [expr {$low + $pin_span}]
    }
} else {
    error "unknown FIFO arrangement $fifo_arrangement"
}

# Pin escape of the FIFO macros
# The strip between a macro's pin edge and the tile it faces is kept for the
# macro's wires. It is a hard placement blockage, and the row pieces left in
# it between the two halos, about 1 um long, are removed before the taps go in.
foreach name $fifos {
    set box [[$block findInst $name] getBBox]
    set strip {}
    set nearest {}
    foreach tile $tiles {
        set tile_box [[$block findInst $tile] getBBox]
        if {$fifo_arrangement eq "east_column"} {
            set low  [expr {max([$box yMin], [$tile_box yMin])}]
            set high [expr {min([$box yMax], [$tile_box yMax])}]
            set gap  [expr {[$box xMin] - [$tile_box xMax]}]
            set candidate [list [$tile_box xMax] $low [$box xMin] $high]
        } else {
            set low  [expr {max([$box xMin], [$tile_box xMin])}]
            set high [expr {min([$box xMax], [$tile_box xMax])}]
            if {[$tile_box yMax] < [$box yMin]} {
                set gap [expr {[$box yMin] - [$tile_box yMax]}]
                set candidate [list $low [$tile_box yMax] $high [$box yMin]]
            } else {
                set gap [expr {[$tile_box yMin] - [$box yMax]}]
                set candidate [list $low [$box yMax] $high [$tile_box yMin]]
            }
        }
        if {$low < $high && $gap > 0 && ($nearest eq "" || $gap < $nearest)} {
            set nearest $gap
            set strip $candidate
        }
    }
    if {[llength $strip]} {
        odb::dbBlockage_create $block {*}$strip
    }
}
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um -row_min_width 2.0

# Report
foreach name [concat $tiles $fifos] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts [format "Floorplan: %-40s %-5s at %8.3f %8.3f" $name [$inst getOrient] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts [format "Floorplan: die %.2f um square, tile %.2f um, channels %.2f um" \
          $die_side_um $tile_side_um $channel_um]
