# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

# openroad -no_init -no_splash -exit scripts/check_floorplan.tcl, with LEVEL
# and CHECK_DB in the environment. Any error on the way is a failure too.

set level    $::env(LEVEL)
set database $::env(CHECK_DB)

source flow/common/views.tcl
source flow/$level/settings.tcl

# The partition keeps its routing layers with its routing settings
if {[file exists flow/$level/settings_route.tcl]} {
    source flow/$level/settings_route.tcl
}

set violations {}

proc violation {check message} {
    global violations
    lappend violations "$check: $message"
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

# The utilization target holds at the end of the flow. A placed database has
# no clock tree or timing repair yet, so 5 points either side are accepted.
set utilization_target(dmu_tile)    53.0
set utilization_tolerance           5.0

set routing_limit(dmu_tile)         M6
set routing_limit(dmu)              M7

set channel_limit_um                12.0
set interface_reach_um              90.0
set clock_reach_um                  20.0
set chain_limit                     1000

# Pin sides of the top, by port pattern
set top_pin_sides {
    s_codes_*    left
    s_load_*     left
    m_rows_*     right
    s_axil_*     top
    ctl_rst_n    top
    rst_n        top
    clk          top
    ctl_clk      top
    scan_*       bottom
}

set tile_orientations {
    u_tile0  R0
    u_tile1  MY
    u_tile2  MX
    u_tile3  R180
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file exists $database]} {
    error "database $database not found"
}
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match CORE* [$master getType]]} {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells, taps included, and macros over the core. Filler cells are
# left out, since they fill the rows of the final database.
set occupied 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set occupied [expr {$occupied + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $occupied / $core_area}]
puts [format "check_floorplan: utilization %.1f%% of %.0f um2" $utilization [expr {$core_area / $dbu / $dbu}]]
if {[info exists utilization_target($level)]} {
    set target $utilization_target($level)
    if {abs($utilization - $target) > $utilization_tolerance} {
        violation utilization [format "%.1f%% is more than %.1f points from the target of %.1f%%" \
                                   $utilization $utilization_tolerance $target]
    }
}

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------

# No standard cell may overlap a macro grown by the flow's halo, nor a hard
# placement blockage.
set halo [expr {round($macro_halo_um * $dbu)}]
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list "halo of [$inst getName]" \
                           [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend keep_outs [list "placement blockage at [format {%.2f %.2f} [microns [$box xMin]] [microns [$box yMin]]]" \
                           [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set intruders 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr intruders
            if {$intruders <= 20} {
                violation keep-out "[$inst getName] lies in the $name"
            }
        }
    }
}
if {$intruders > 20} {
    violation keep-out "[expr {$intruders - 20}] more cells lie in keep-outs"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        return left
    } elseif {[$box xMax] == [$die xMax]} {
        return right
    } elseif {[$box yMax] == [$die yMax]} {
        return top
    } elseif {[$box yMin] == [$die yMin]} {
        return bottom
    }
    return inside
}

proc signal_bterms {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend found $bterm
        }
    }
    return $found
}

if {$level eq "dmu_tile"} {
    # Table writes and the head on the north edge, every other signal pin on
    # the east or south edge near the south-east corner
    set north_ports {table_write_* cache_clear head_*}
    foreach bterm [signal_bterms] {
        set name [$bterm getName]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            violation pins "$name is not placed"
            continue
        }
        set side [pin_side $bterm]
        set box [$bterm getBBox]
        set wanted_north 0
        foreach pattern $north_ports {
            if {[string match $pattern $name]} {
                set wanted_north 1
            }
        }
        if {$wanted_north} {
            if {$side ne "top"} {
                violation pins "$name is on the $side edge, not the north edge"
            }
            continue
        }
        if {$side eq "right"} {
            set reach [microns [expr {[$box yMin] - [$die yMin]}]]
        } elseif {$side eq "bottom"} {
            set reach [microns [expr {[$die xMax] - [$box xMax]}]]
        } else {
            violation pins "$name is on the $side edge, not the east or south edge"
            continue
        }
        if {$reach > $interface_reach_um} {
            violation pins [format "%s lies %.1f um from the south-east corner" $name $reach]
        }
    }
} else {
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach bterm [signal_bterms] {
        set name [$bterm getName]
        set wanted ""
        foreach {pattern side} $top_pin_sides {
            if {[string match $pattern $name]} {
                set wanted $side
                break
            }
        }
        if {$wanted eq ""} {
            violation pins "$name has no side in the floorplan"
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            violation pins "$name is not placed"
            continue
        }
        set side [pin_side $bterm]
        if {$side ne $wanted} {
            violation pins "$name is on the $side edge, not the $wanted edge"
        }
        if {$name in {clk ctl_clk}} {
            set box [$bterm getBBox]
            set offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x)}]]
            if {$offset > $clock_reach_um} {
                violation pins [format "%s lies %.1f um from the middle of the north edge" $name $offset]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# A memory's signal pins lie along one edge. The middle of that edge must face
# the centre of the core: the tile's centre in a tile, the die centre at the
# top.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $macros {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {$master_name in $hard_blocks} {
        continue
    }
    set pin_x 0.0
    set pin_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        violation orientation "$name has no signal pins"
        continue
    }
    set box [$inst getBBox]
    set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set macro_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set facing_x [expr {$pin_x / $count - $macro_x}]
    set facing_y [expr {$pin_y / $count - $macro_y}]
    set toward [expr {$facing_x * ($centre_x - $macro_x) + $facing_y * ($centre_y - $macro_y)}]
    if {$toward <= 0} {
        violation orientation "$name ([$inst getOrient]) turns its pins away from the centre"
    }
}

if {$level eq "dmu"} {
    foreach {name orientation} $tile_orientations {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            violation orientation "tile $name not found"
        } elseif {[$inst getOrient] ne $orientation} {
            violation orientation "$name is [$inst getOrient], not $orientation"
        }
    }
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The tiles form a 2x2 array, and every gap between two tiles or between a
# tile and the die edge is a channel of at most the limit.
if {$level eq "dmu"} {
    set found 1
    foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set found 0
            continue
        }
        set tile($name) [$inst getBBox]
    }
    if {$found} {
        set gaps [list \
            "west of u_tile0"          [expr {[$tile(u_tile0) xMin] - [$die xMin]}] \
            "west of u_tile2"          [expr {[$tile(u_tile2) xMin] - [$die xMin]}] \
            "east of u_tile1"          [expr {[$die xMax] - [$tile(u_tile1) xMax]}] \
            "east of u_tile3"          [expr {[$die xMax] - [$tile(u_tile3) xMax]}] \
            "north of u_tile0"         [expr {[$die yMax] - [$tile(u_tile0) yMax]}] \
            "north of u_tile1"         [expr {[$die yMax] - [$tile(u_tile1) yMax]}] \
            "south of u_tile2"         [expr {[$tile(u_tile2) yMin] - [$die yMin]}] \
            "south of u_tile3"         [expr {[$tile(u_tile3) yMin] - [$die yMin]}] \
            "between u_tile0 and u_tile1" [expr {[$tile(u_tile1) xMin] - [$tile(u_tile0) xMax]}] \
            "between u_tile2 and u_tile3" [expr {[$tile(u_tile3) xMin] - [$tile(u_tile2) xMax]}] \
            "between u_tile0 and u_tile2" [expr {[$tile(u_tile0) yMin] - [$tile(u_tile2) yMax]}] \
            "between u_tile1 and u_tile3" [expr {[$tile(u_tile1) yMin] - [$tile(u_tile3) yMax]}]]
        foreach {where gap} $gaps {
            set width [microns $gap]
            if {$width <= 0} {
                violation channels [format "the channel %s is %.3f um, the tiles are out of order" $where $width]
            } elseif {$width > $channel_limit_um} {
                violation channels [format "the channel %s is %.3f um, over %.1f um" $where $width $channel_limit_um]
            }
        }
        set widths [lmap {where gap} $gaps { format %.2f [microns $gap] }]
        puts "check_floorplan: channels [lsort -real -unique $widths] um"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_flop {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Buffers and inverters that repair or the port buffers put in a path
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [regexp {^(BUF|INV|HB)} $name]
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port that feeds a clock pin, back through the tree's repeaters
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} {
            return ""
        }
        set net [[input_iterm $driver] getNet]
    }
    return ""
}

# Scan inputs reached from a net, through repeaters
proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend loads $iterm
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend loads $iterm
            } elseif {[is_repeater $inst]} {
                lappend pending [[output_iterm $inst] getNet]
            }
        }
    }
    return $loads
}

proc reaches_port {net port} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                lappend pending [[output_iterm [$iterm getInst]] getNet]
            }
        }
    }
    return 0
}

set flops {}
set stitched 0
foreach inst $cells {
    if {![is_flop $inst]} {
        continue
    }
    lappend flops $inst
    if {[is_scan_flop $inst]} {
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
            set stitched 1
        }
    }
}

# Every flop outside the reset synchronizers is a scan flop
# A synchronizer's stages carry its instance name, except the last, which
# flattening may name after its output net. That one is known by its D input,
# fed by a named stage directly or through buffers and inverters: the stage's
# own inverter and, after repair, buffers ahead of it (up to eight in all).
proc synchronizer_stage {inst} {
    if {[string match *sync* [$inst getName]]} {
        return 1
    }
    set driver [net_driver [[$inst findITerm D] getNet]]
    for {set step 0} {$step < 8 && $driver ne "NULL" && [is_repeater $driver]} {incr step} {
        set driver [net_driver [[input_iterm $driver] getNet]]
    }
    return [expr {$driver ne "NULL" && [is_flop $driver] && [string match *sync* [$driver getName]]}]
}

foreach inst $flops {
    if {![is_scan_flop $inst] && ![synchronizer_stage $inst]} {
        violation scan "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    }
}

# Chains are stitched at global placement, so a database from that stage on
# must have them.
if {!$stitched} {
    if {[regexp {^[4-6]_} [file tail $database]]} {
        violation scan "no scan chain is stitched in a placed database"
    } else {
        puts "check_floorplan: scan chains not stitched yet, chains not traced"
    }
} else {
    set in_chain {}
    set chain_ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend chain_ports $index
        }
    }
    set traced 0
    foreach index [lsort -integer $chain_ports] {
        set input_port "scan_in\[$index\]"
        set output_port "scan_out\[$index\]"
        set net [[$block findBTerm $input_port] getNet]
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            continue
        }
        if {[llength $loads] > 1} {
            violation scan "$input_port feeds [llength $loads] scan inputs"
            continue
        }

        # A chain through a hardened block is checked at its boundary only
        set first [lindex $loads 0]
        if {[[[$first getInst] getMaster] isBlock]} {
            set block_inst [$first getInst]
            set pin [[$first getMTerm] getName]
            regsub {^scan_in} $pin scan_out out_pin
            set out_iterm [$block_inst findITerm $out_pin]
            if {$out_iterm eq "NULL" || ![reaches_port [$out_iterm getNet] $output_port]} {
                violation scan "$input_port enters [$block_inst getName]/$pin, but $output_port is not its $out_pin"
            }
            incr traced
            continue
        }

        set count 0
        set clocks {}
        set iterm $first
        while {1} {
            set inst [$iterm getInst]
            if {[dict exists $in_chain [$inst getName]]} {
                violation scan "[$inst getName] is reached twice, by $input_port"
                break
            }
            dict set in_chain [$inst getName] $index
            incr count
            set clock [clock_root [[$inst findITerm CLK] getNet]]
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
            set out_net [[$inst findITerm QN] getNet]
            set next [scan_loads $out_net]
            if {[llength $next] == 0} {
                if {![reaches_port $out_net $output_port]} {
                    violation scan "chain $index ends at [$inst getName], which does not drive $output_port"
                }
                break
            }
            if {[llength $next] > 1} {
                violation scan "[$inst getName] feeds [llength $next] scan inputs"
                break
            }
            set iterm [lindex $next 0]
        }
        if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
            violation scan "chain $index mixes clocks or has an unknown one: $clocks"
        }
        if {$count > $chain_limit} {
            violation scan "chain $index holds $count flops, over $chain_limit"
        }
        puts "check_floorplan: chain $index, $count flops on [join $clocks {, }]"
        incr traced
    }
    foreach inst $flops {
        if {[is_scan_flop $inst] && ![dict exists $in_chain [$inst getName]]} {
            violation scan "scan flop [$inst getName] is on no chain"
        }
    }
    puts "check_floorplan: $traced scan chains traced"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's top layer must be within the level's limit, and no pin, supply
# wire or hardened block's pin may lie above it. Signal wires are left to the
# router, which takes its layers from the same setting.
if {![info exists max_routing_layer]} {
    violation layers "the settings of $level set no max_routing_layer"
} else {
    set limit_layer [$tech findLayer $routing_limit($level)]
    set flow_layer  [$tech findLayer $max_routing_layer]
    if {$flow_layer eq "NULL"} {
        violation layers "the flow's max_routing_layer $max_routing_layer is no layer"
    } elseif {[$flow_layer getRoutingLevel] > [$limit_layer getRoutingLevel]} {
        violation layers "the flow routes up to $max_routing_layer, above $routing_limit($level)"
    }
    set limit_level [$limit_layer getRoutingLevel]

    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
                    violation layers "pin [$bterm getName] is on [$layer getName]"
                }
            }
        }
    }

    set high_wires 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
                    incr high_wires
                }
            }
        }
    }
    if {$high_wires} {
        violation layers "$high_wires supply wire shapes lie above $routing_limit($level)"
    }

    foreach inst $macros {
        set master [$inst getMaster]
        if {[$master getName] ni $hard_blocks} {
            continue
        }
        set block_level [[$tech findLayer $routing_limit([$master getName])] getRoutingLevel]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] > $block_level} {
                        violation layers "[$master getName] pin [$mterm getName] is on [$layer getName]"
                    }
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach line $violations {
    puts "check_floorplan: FAIL $line"
}
if {[llength $violations]} {
    puts "check_floorplan $level [file tail $database]: FAIL, [llength $violations] violations"
    exit 1
}
puts "check_floorplan $level [file tail $database]: PASS"
