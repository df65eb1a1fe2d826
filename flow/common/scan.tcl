# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# OpenROAD's scan_replace crashes on ASAP7, so the swap and the stitch are
# done on the database. SDFH has only QN, so every chain inverts at each flop.

proc connected_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc connect_pin {inst pin net} {
    if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
    }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    return [$bterm getNet]
}

# Net driver, or NULL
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

# Synchronizer flops
# Flattening can give a synchronizer's last stage the name of the net it
# drives, so a flop fed by a synchronizer stage, directly or through one
# inverter or buffer, is taken as a stage as well.
proc synchronizer_flops {block} {
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[string match DFFHQN* [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] $inst
        }
    }
    set stages [dict create]
    dict for {name inst} $flops {
        if {[string match *sync* $name]} {
            dict set stages $name 1
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        dict for {name inst} $flops {
            if {[dict exists $stages $name]} {
                continue
            }
            set driver [net_driver [connected_net $inst D]]
            if {$driver ne "NULL" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
                set driver [net_driver [connected_net $driver A]]
            }
            if {$driver ne "NULL" && [dict exists $stages [$driver getName]]} {
                dict set stages $name 1
                set grown 1
            }
        }
    }
    return $stages
}

# Scan flops
# Every DFFHQN outside the reset synchronizers becomes the SDFH of the same
# drive, with its scan enable on the scan_en port.
proc swap_scan_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $block scan_en]
    set stages [synchronizer_flops $block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $stages $name]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set data  [connected_net $inst D]
        set clock [connected_net $inst CLK]
        set out   [connected_net $inst QN]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        connect_pin $scan D   $data
        connect_pin $scan CLK $clock
        connect_pin $scan QN  $out
        connect_pin $scan SE  $enable
        incr swapped
    }
    puts "Scan: $swapped flops swapped to SDFH, [dict size $stages] synchronizer flops kept"
    foreach name [lsort [dict keys $stages]] {
        puts "  kept $name"
    }
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains
# Flops of one clock are split into bands of equal count across the core,
# and each band is walked in columns, up one and down the next. Each chain
# starts at scan_in[i] and ends at scan_out[i], which the port buffers
# inserted later drive.
proc stitch_scan_chains {chains column_width_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set column_width [expr {round($column_width_um * $dbu)}]
    set enable [port_net $block scan_en]

    # Flops by clock net
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [connected_net $inst CLK]
        if {$clock eq "NULL"} {
            error "scan flop [$inst getName] has no clock"
        }
        dict lappend flops [$clock getName] $inst
    }

    set report [open $::build_dir/reports/scan_chains.rpt w]
    dict for {clock ports} $chains {
        if {![dict exists $flops $clock]} {
            error "no scan flop is clocked by $clock"
        }
        set members [dict get $flops $clock]
        set count [llength $ports]
        set per_chain [expr {([llength $members] + $count - 1) / $count}]

        # Bands of equal count, by height
        set placed {}
        foreach inst $members {
            lassign [inst_centre $inst] x y
            lappend placed [list $inst $x $y]
        }
        set placed [lsort -integer -index 2 $placed]

        for {set chain 0} {$chain < $count} {incr chain} {
            set band [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

            # Walk by columns
            set keyed {}
            foreach entry $band {
                lassign $entry inst x y
                set column [expr {$x / $column_width}]
                set order [expr {$column % 2 ? -$y : $y}]
                lappend keyed [list $inst $column $order]
            }
            set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

            set index [lindex $ports $chain]
            set previous [port_net $block "scan_in\[$index\]"]
            foreach entry $ordered {
                set inst [lindex $entry 0]
                connect_pin $inst SI $previous
                connect_pin $inst SE $enable
                set previous [connected_net $inst QN]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block [$inst getName]_scan_out]
                    connect_pin $inst QN $previous
                }
            }

            # The port leaves whatever drove it and joins the last flop's output
            set bterm [$block findBTerm "scan_out\[$index\]"]
            set output [$bterm getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    $iterm disconnect
                    remove_if_unloaded $driver
                }
            }
            $bterm connect $previous
            if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }

            puts $report "chain $index clock $clock flops [llength $ordered]"
            foreach entry $ordered {
                puts $report "  [[lindex $entry 0] getName]"
            }
            puts "Scan: chain $index on $clock, [llength $ordered] flops"
        }
    }
    close $report
}

# A cell left driving nothing is removed, and so is its own driver in turn
proc remove_if_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_if_unloaded [$iterm getInst]
            }
        }
    }
}
