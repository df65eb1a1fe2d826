# ============================================================================
# cts.tcl : top clock trees by channel, balanced to the tiles
# ============================================================================

source flow/common/platform.tcl
source flow/$level/settings_cts.tcl
source flow/$level/padding.tcl

read_db $build_dir/4_place.odb
read_timing_views {slow fast}
read_constraints func
set_wire_models
set_flow_dont_use

# Shift paths get hold repair only while the scan enable is free
unset_case_analysis [get_ports scan_en]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Units and places
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc box_centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Point outside the instance edge nearest a pin
proc beside {pin_box inst_box distance_um} {
    lassign [box_centre $pin_box] x y
    set edges [list \
        [expr {$x - [microns [$inst_box xMin]]}] -1  0 \
        [expr {[microns [$inst_box xMax]] - $x}]  1  0 \
        [expr {$y - [microns [$inst_box yMin]]}]  0 -1 \
        [expr {[microns [$inst_box yMax]] - $y}]  0  1]
    lassign [lrange [lsort -real -stride 3 -index 0 $edges] 0 2] gap dx dy
    return [list [expr {$x + $dx * $distance_um}] [expr {$y + $dy * $distance_um}]]
}

# ----------------------------------------------------------------------------
# Block clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the tiles and the FIFO macros on a macro tree of its
# own and only shifts the register tree's mean to it. Their clock pins leave
# the net and get buffers of their own below, each group balanced to the
# registers by measurement.
set tiles {}
set fifos {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $hard_blocks} {
        lappend tiles $inst
        [$inst findITerm $tile_clock_pin] disconnect
    } elseif {$master in $macro_masters} {
        lappend fifos $inst
        foreach pin $fifo_clock_pins {
            [$inst findITerm $pin] disconnect
        }
    }
}
if {[llength $tiles] != 4 || [llength $fifos] != 8} {
    error "expected four tiles and eight FIFO macros, found [llength $tiles] and [llength $fifos]"
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Middle lines of the outer channels and the centre arms
set die [$block getDieArea]
set tile_boxes [lmap inst $tiles { $inst getBBox }]
foreach axis {x y} {
    set lows  [lmap box $tile_boxes { microns [$box ${axis}Min] }]
    set highs [lmap box $tile_boxes { microns [$box ${axis}Max] }]
    set outer_low($axis)  [tcl::mathfunc::min {*}$lows]
    set outer_high($axis) [tcl::mathfunc::max {*}$highs]
    set arm_low($axis)    [tcl::mathfunc::min {*}$highs]
    set arm_high($axis)   [tcl::mathfunc::max {*}$lows]
    set line_low($axis)   [expr {([microns [$die ${axis}Min]] + $outer_low($axis)) / 2}]
    set line_mid($axis)   [expr {($arm_low($axis) + $arm_high($axis)) / 2}]
    set line_high($axis)  [expr {($outer_high($axis) + [microns [$die ${axis}Max]]) / 2}]
}

# Register regions
# Each arm of the centre cross and each half of an outer channel gets a tree
# of its own. One tree over all registers put branch points over the tiles
# and spread its arrivals over 110 ps.
proc region_of {x y} {
    global outer_low outer_high line_mid
    if {$x < $outer_low(x)} {
        return [expr {$y > $line_mid(y) ? "west_north" : "west_south"}]
    } elseif {$x > $outer_high(x)} {
        return [expr {$y > $line_mid(y) ? "east_north" : "east_south"}]
    } elseif {$y > $outer_high(y)} {
        return [expr {$x > $line_mid(x) ? "north_east" : "north_west"}]
    } elseif {$y < $outer_low(y)} {
        return [expr {$x > $line_mid(x) ? "south_east" : "south_west"}]
    } elseif {abs($y - $line_mid(y)) >= abs($x - $line_mid(x))} {
        return [expr {$y > $line_mid(y) ? "arm_north" : "arm_south"}]
    }
    return [expr {$x > $line_mid(x) ? "arm_east" : "arm_west"}]
}

# ----------------------------------------------------------------------------
# Distribution from the clk pin
# ----------------------------------------------------------------------------

# New clock buffer and its output net
proc add_clock_buffer {name master input_net location} {
    global db block dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

# Port buffer and trunk repeaters
set clk_net   [$block findNet clk]
set port_box  [[$block findBTerm clk] getBBox]
lassign [box_centre $port_box] port_x port_y
set port_y    [expr {$port_y > $line_mid(y) ? $port_y - 2.0 : $port_y + 2.0}]
set trunk_net [add_clock_buffer clkbuf_port $clock_trunk_buffer $clk_net [list $port_x $port_y]]
set trunk_um  [expr {abs($port_x - $line_mid(x)) + abs($port_y - $line_mid(y))}]
set segments  [expr {int(ceil($trunk_um / $clock_segment_um))}]
for {set segment 1} {$segment < $segments} {incr segment} {
    set share [expr {double($segment) / $segments}]
    set location [list [expr {$port_x + $share * ($line_mid(x) - $port_x)}] \
                       [expr {$port_y + $share * ($line_mid(y) - $port_y)}]]
    set trunk_net [add_clock_buffer clkbuf_trunk_$segment $clock_trunk_buffer $trunk_net $location]
}

# Centre, arm drivers, arm hubs and taps
# Each arm's hub gets a driver of its own at the centre. One centre buffer
# driving all four hubs took a 300 um net, whose route detoured over the
# tiles and reached the north hub with a 618 ps slew (runs record R12).
set centre_location [list $line_mid(x) $line_mid(y)]
set centre_net [add_clock_buffer clkbuf_centre $clock_trunk_buffer $trunk_net $centre_location]
set arm_offset_um 3.0
set arms {
    north  mid  high  north_west  north_east
    south  mid  low   south_west  south_east
    west   low  mid   west_south  west_north
    east   high mid   east_south  east_north
}
set taps {}
foreach {arm x_line y_line first_half second_half} $arms {
    set junction [list [set line_${x_line}(x)] [set line_${y_line}(y)]]
    set hub [list [expr {([lindex $junction 0] + $line_mid(x)) / 2}] \
                  [expr {([lindex $junction 1] + $line_mid(y)) / 2}]]
    lassign [dict get {north {0 1} south {0 -1} west {-1 0} east {1 0}} $arm] dx dy
    set driver [list [expr {$line_mid(x) + $dx * $arm_offset_um}] [expr {$line_mid(y) + $dy * $arm_offset_um}]]
    set arm_net [add_clock_buffer clkbuf_arm_$arm $clock_trunk_buffer $centre_net $driver]
    set hub_net [add_clock_buffer clkbuf_hub_$arm $clock_trunk_buffer $arm_net $hub]
    dict set taps arm_$arm      [list $hub_net $hub]
    dict set taps $first_half   [list $hub_net $junction]
    dict set taps $second_half  [list $hub_net $junction]
    set hub_nets($arm) $hub_net
    set junctions($arm) $junction
}

# Register clock pins by region
proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [$master getName]]}]
}

foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clkbuf_port"} {
        continue
    }
    if {![is_register_clock $iterm]} {
        error "[pin_name $iterm] on the clk net is neither a register nor a block"
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend region_iterms [region_of [microns $x] [microns $y]] $iterm
}

# Region taps
set region_nets {}
dict for {region entry} $taps {
    if {![dict exists $region_iterms $region]} {
        continue
    }
    lassign $entry hub_net location
    set tap_net [add_clock_buffer clkbuf_tap_$region $clock_root_buffer $hub_net $location]
    foreach iterm [dict get $region_iterms $region] {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend region_nets [$tap_net getName]
    set region_taps($region) clkbuf_tap_$region/A
    set group_pins($region) [lmap iterm [dict get $region_iterms $region] { get_pins [pin_name $iterm] }]
    puts [format "CTS: region %-11s %5d registers, tap at %.1f %.1f um" $region \
              [llength [dict get $region_iterms $region]] {*}$location]
}

# FIFO macros
# The macros get a buffer beside their clock pins, fed from one buffer for
# each four on a side of the centre arm. A tree of the builder's own over
# the 16 pins took long wires and spread their arrivals over 250 ps.
set fifo_tap_net [add_clock_buffer clkbuf_tap_fifos $clock_root_buffer $hub_nets(east) $junctions(east)]
set offset_um 3.0
foreach inst $fifos {
    set pin_box [[$inst findITerm [lindex $fifo_clock_pins 0]] getBBox]
    set location [beside $pin_box [$inst getBBox] $offset_um]
    dict lappend fifo_groups [expr {[lindex $location 1] > $line_mid(y) ? "north" : "south"}] [list $inst $location]
}

# Group and pin buffers
dict for {side members} $fifo_groups {
    set group_x 0.0
    set group_y 0.0
    foreach member $members {
        lassign [lindex $member 1] x y
        set group_x [expr {$group_x + $x / [llength $members]}]
        set group_y [expr {$group_y + $y / [llength $members]}]
    }
    set group_net [add_clock_buffer clkbuf_fifos_$side $clock_root_buffer $fifo_tap_net [list $group_x $group_y]]
    foreach member $members {
        lassign $member inst location
        set name clkbuf_macro_[string map {. _ \\ {} [ _ ] _} [$inst getName]]
        set pin_net [add_clock_buffer $name [lindex $clock_buffers 0] $group_net $location]
        foreach pin $fifo_clock_pins {
            [$inst findITerm $pin] connect $pin_net
            lappend group_pins(fifos) [get_pins [$inst getName]/$pin]
        }
    }
}
set region_taps(fifos) clkbuf_tap_fifos/A

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Only the taps and the control clock get trees, so the distribution above
# stays as it is. The builder moves each tap buffer to its tree's root, and a
# hub then drives the wire into the region. The trees are built without
# non-default rules, since repair_timing on a tree that has them stopped with
# ODB-0445. Dummy loads are left out because the builder finds no master for
# its SLVT inverter (CTS-0118).
clock_tree_synthesis \
    -clk_nets                     [concat $region_nets ctl_clk] \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter_um \
    -apply_ndr                    none \
    -dont_use_dummy_load \
    -repair_clock_nets

# Control clock port buffer
set port_box [[$block findBTerm ctl_clk] getBBox]
lassign [box_centre $port_box] x y
set y [expr {$y > $line_mid(y) ? $y - 2.0 : $y + 2.0}]
insert_buffer \
    -buffer_cell $clock_root_buffer \
    -net         ctl_clk \
    -location    [list $x $y] \
    -buffer_name clkbuf_port_ctl_clk \
    -net_name    clknet_port_ctl_clk
foreach iterm [[[$block findBTerm ctl_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set control_port_buffer [$iterm getInst]
    }
}
foreach iterm [[[$control_port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set control_root [pin_name $iterm]
    }
}

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------

# Centre buffer
set tile_x 0.0
set tile_y 0.0
foreach inst $tiles {
    lassign [box_centre [[$inst findITerm $tile_clock_pin] getBBox]] x y
    set tile_x [expr {$tile_x + $x / [llength $tiles]}]
    set tile_y [expr {$tile_y + $y / [llength $tiles]}]
}
set tiles_net [add_clock_buffer clkbuf_tiles $clock_root_buffer $trunk_net [list $tile_x $tile_y]]

# Pin buffers
set tile_loads {}
foreach inst $tiles {
    set iterm [$inst findITerm $tile_clock_pin]
    set location [beside [$iterm getBBox] [$inst getBBox] $offset_um]
    $iterm connect [add_clock_buffer clkbuf_tile_[$inst getName] [lindex $clock_buffers 0] $tiles_net $location]
    lappend tile_loads [get_pins [$inst getName]/$tile_clock_pin]
}

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------

# Tile insertion
# A tile's registers see its pin arrival plus the tile's own insertion,
# which its Liberty view gives as the clock tree path of its clock pin.
proc tile_insertion {role side} {
    global tile_clock_pin
    set file [lindex [hard_block_liberty_files $role] 0]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$tile_clock_pin\")" $text]
    if {$start < 0} {
        set start [string first "pin($tile_clock_pin)" $text]
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set group [string range $text $start $end]
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $side]
    if {$start < 0 || ![regexp $pattern $group -> value]} {
        error "$file gives no $side clock tree path on pin $tile_clock_pin"
    }
    return $value
}

# The mean over the tile's registers, which the views' session writes beside
# them. The midpoint of the earliest and latest register lay 10.5 ps after
# it at both corners (runs record R33), so the top balanced its registers
# that much late against the tiles'.
proc tile_mean_insertion {role} {
    set file [file rootname [lindex [hard_block_liberty_files $role] 0]].insertion
    if {![file exists $file]} {
        error "the tile's $role mean insertion $file is missing"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^mean_insertion_ps ([0-9.]+)$} $text -> value]} {
        error "$file gives no mean insertion"
    }
    return $value
}

# A view taken before the tile's own tree gives zero, and balancing to it
# would delay the tiles by their whole insertion.
foreach scene {slow fast} {
    set tile_offsets($scene) [list [tile_insertion $scene min] [tile_insertion $scene max]]
    if {[lindex $tile_offsets($scene) 1] <= 0.0} {
        error "the $scene view of the tile has no clock tree, so its insertion is unknown"
    }
    set tile_mean_offset($scene) [tile_mean_insertion $scene]
    lassign $tile_offsets($scene) early_offset late_offset
    if {$tile_mean_offset($scene) < $early_offset || $tile_mean_offset($scene) > $late_offset} {
        error "the tile's $scene mean insertion lies outside its view's clock tree paths"
    }
}

# Early and late arrival of a rising edge
proc clock_arrival {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set arrival {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\d+ (\S+) } [$path tag] -> path_scene] && $path_scene eq $scene} {
                dict set arrival $side [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {[dict size $arrival] != 2} {
        error "no clock arrival at [get_full_name $pin] in scene $scene"
    }
    return [list [dict get $arrival min] [dict get $arrival max]]
}

# Top registers of a clock
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Sink groups
set group_pins(clk)     [register_clock_pins clk]
set group_pins(ctl_clk) [register_clock_pins ctl_clk]
set group_pins(tiles)   $tile_loads

# Earliest, latest and mean arrival of a group
proc group_arrivals {group scene} {
    global group_pins tile_offsets tile_mean_offset
    lassign [expr {$group eq "tiles" ? $tile_offsets($scene) : {0.0 0.0}}] early_offset late_offset
    set mean_offset [expr {$group eq "tiles" ? $tile_mean_offset($scene) : 0.0}]
    set earliest ""
    set latest ""
    set sum 0.0
    foreach pin $group_pins($group) {
        lassign [clock_arrival $pin $scene] early late
        set sum [expr {$sum + ($early + $late) / 2.0 + $mean_offset}]
        set early [expr {$early + $early_offset}]
        set late  [expr {$late + $late_offset}]
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    return [list $earliest $latest [expr {$sum / [llength $group_pins($group)]}]]
}

# Delay buffers go in front of each group's root pin until its mean arrival
# at the slow corner is within half a buffer of the latest undelayed group's.
# A group without a root pin is only a reference.
proc balance {roots} {
    global block clock_delay_buffer delay_step_ps balance_rounds
    set delays {}
    set steps  {}
    set added  {}
    for {set round 1} {1} {incr round} {

        # Means and measured steps
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set means {}
        set references {}
        dict for {group root} $roots {
            set mean [lindex [group_arrivals $group slow] 2]
            dict set means $group $mean
            if {[dict exists $added $group]} {
                lassign [dict get $added $group] count before
                dict set steps $group [expr {max(($mean - $before) / $count, 1.0)}]
            }
            if {![dict exists $delays $group]} {
                lappend references $mean
            }
        }
        set target [tcl::mathfunc::max {*}$references]

        # Delay buffers
        set added {}
        dict for {group root} $roots {
            set mean  [dict get $means $group]
            set gap   [expr {$target - $mean}]
            set step  [expr {[dict exists $steps $group] ? [dict get $steps $group] : $delay_step_ps}]
            set count [expr {int($gap / $step + 0.5)}]
            if {$root eq "" || $count < 1} {
                continue
            }
            if {$round > $balance_rounds} {
                error [format "the %s mean arrival is still %.1f ps early after %d rounds" $group $gap $balance_rounds]
            }
            set location [lmap value [[$block findInst [file dirname $root]] getLocation] { microns $value }]
            for {set buffer 0} {$buffer < $count} {incr buffer} {
                insert_buffer \
                    -buffer_cell $clock_delay_buffer \
                    -load_pins   [get_pins $root] \
                    -location    $location \
                    -buffer_name clkbuf_delay_$group \
                    -net_name    clknet_delay_$group
            }
            dict set added $group [list $count $mean]
            dict incr delays $group $count
        }
        if {![dict size $added]} {
            break
        }
    }
    dict for {group mean} $means {
        set count [expr {[dict exists $delays $group] ? [dict get $delays $group] : 0}]
        puts [format "CTS: %-11s mean arrival %.1f ps, %+.1f ps from the target, %d delay buffers" \
                  $group $mean [expr {$mean - $target}] $count]
    }
}

# Regions, tiles, control clock
set region_roots {}
foreach region [array names region_taps] {
    dict set region_roots $region $region_taps($region)
}
balance $region_roots
balance [dict create clk clkbuf_centre/A tiles clkbuf_tiles/A]
balance [dict create clk "" ctl_clk $control_root]

# ----------------------------------------------------------------------------
# Arrivals by clock
# ----------------------------------------------------------------------------

# Arrivals by group and corner
proc report_arrivals {stage} {
    global tile_loads tile_offsets group_pins
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach scene {slow fast} {
        set flat {}
        foreach {group label} {clk "clk top registers" fifos "clk FIFO macro pins"
                               tiles "clk tile registers" ctl_clk "ctl_clk top registers"} {
            set arrivals [group_arrivals $group $scene]
            puts [format "%s: %s %s %.1f to %.1f ps, mean %.1f ps" $stage $label $scene {*}$arrivals]
            if {$group ne "ctl_clk"} {
                lappend flat {*}[lrange $arrivals 0 1]
            }
        }

        # All sinks of clk
        puts [format "%s: clk %s all sinks %.1f to %.1f ps" $stage $scene \
                  [tcl::mathfunc::min {*}$flat] [tcl::mathfunc::max {*}$flat]]

        # Each tile
        lassign $tile_offsets($scene) early_offset late_offset
        foreach pin $tile_loads {
            lassign [clock_arrival $pin $scene] early late
            puts [format "%s: clk %s %s pin %.1f to %.1f ps, registers %.1f to %.1f ps" \
                      $stage $scene [get_full_name $pin] $early $late \
                      [expr {$early + $early_offset}] [expr {$late + $late_offset}]]
        }
    }
}

# Clock reports by corner
# With both corners loaded the clock reports mix them, so each is written
# for one corner. OpenSTA adds the tiles' slow insertion at the fast corner
# too, so that corner gets only the latency at the pins, and the arrival
# lines above give its flat figures.
proc report_clocks {stage} {
    global build_dir
    report_clock_skew -scenes slow -digits 1 -include_internal_latency > $build_dir/reports/$stage.skew_slow.rpt
    report_clock_latency -scenes slow -digits 1 -include_internal_latency > $build_dir/reports/$stage.latency_slow.rpt
    report_clock_latency -scenes fast -digits 1 > $build_dir/reports/$stage.latency_fast.rpt
}

# Figures before repair
report_arrivals 5_cts_tree
report_clocks 5_cts_tree

# ----------------------------------------------------------------------------
# Port budgets and timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design -verbose

# Setup is repaired in functional mode, because with the scan enable free
# its net is timed at the functional period. Hold is repaired with it free,
# so that shift paths are covered too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup \
    -setup_margin   $setup_margin_ps \
    -repair_tns     100 \
    -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold \
    -setup_margin   $setup_margin_ps \
    -hold_margin    $hold_margin_ps \
    -verbose

# Legal placement
# A buffer beside a port or a FIFO macro can find its nearest free site
# farther off than the default of 27 um (500 sites, 100 rows).
apply_region_padding
detailed_placement -max_displacement {100 50}
check_placement -verbose
estimate_parasitics -placement

# Repair after legalization
# Legalizing the repair's cells in the narrow channels took setup from 10 ps
# to -34 ps on one placement, so both checks are repaired once more.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup \
    -setup_margin   $setup_margin_ps \
    -repair_tns     100 \
    -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold \
    -setup_margin   $setup_margin_ps \
    -hold_margin    $hold_margin_ps \
    -verbose
apply_region_padding
detailed_placement -max_displacement {100 50}
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports in functional mode
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
report_stage_timing 5_cts
foreach corner {slow fast} {
    puts [format "5_cts: %s corner setup WNS %.1f ps, hold WNS %.1f ps" $corner \
              [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}

# Clock figures
report_arrivals 5_cts
report_clocks 5_cts

# Area and cells
report_design_area
report_cell_counts 5_cts
write_stage_db 5_cts
