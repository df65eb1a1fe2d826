# ============================================================================
# abstract.tcl : a level's LEF, Liberty and SDC views
# ============================================================================

source flow/common/platform.tcl

# One corner a session, since with several loaded every view takes the slow
# clock-to-output and hides hold misses at the top
set role       $::env(ABSTRACT_ROLE)
set database   $::env(ABSTRACT_DB)
set output_dir $::env(ABSTRACT_DIR)
file mkdir $output_dir

read_db $database
read_timing_views $role

# Routed databases come with their extracted parasitics
set_wire_models
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    read_spef -corner $role $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}

# The clock port's driver would enter every arc, so the views leave it out
set sdc_ideal_drivers 1
if {[regexp {^[56]_} [file tail $database]]} {
    set ::clock_tree_built 1
}
read_constraints func

write_timing_model -library_name ${top_module}_$role $output_dir/${top_module}_$role.lib

# Earliest clock-to-output at the hold corner
# The model gives each output one arc, from the latest arrival at each edge,
# so at the fast corner, which decides hold, the parent would read the
# outputs late: head_value[50] by 7.5 ps at the tile's own load. The fast
# view's clock-to-output tables are lowered at each output and edge by the
# latest arrival less the earliest, both nominal as in the model. The setup
# check at that corner reads these outputs as early too.
proc lower_to_earliest_arrivals {lib_file} {
    unset_timing_derate
    set spread [dict create]
    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set arrivals {}
            foreach delay {max min} {
                set path [find_timing_paths -path_delay $delay -${edge}_to $port]
                if {[llength $path] != 1} {
                    continue
                }
                lappend arrivals [sta::time_sta_ui [$path data_arrival_time]]
            }
            if {[llength $arrivals] == 2} {
                dict set spread $name $edge [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
            }
        }
    }

    set channel [open $lib_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set pin ""
    set direction ""
    set type ""
    set table ""
    set lowered 0
    set largest 0.0
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set direction ""
        } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set type ""
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            if {$direction eq "output" && $type ni {rising_edge falling_edge}} {
                error "abstract: output $pin has a $type arc, which the earliest arrivals do not cover"
            }
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
        } elseif {$direction eq "output" && $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head body tail]} {
            if {![dict exists $spread $pin $table]} {
                error "abstract: no timed $table path reaches output $pin"
            }
            set shift [dict get $spread $pin $table]
            if {$shift < 0} {
                error "abstract: output $pin reads its earliest $table arrival after its latest"
            }
            set values [lmap value [split $body ,] { format %.5f [expr {[string trim $value] - $shift}] }]
            if {[lindex [lsort -real $values] 0] < 0} {
                error "abstract: output $pin gets a negative $table delay"
            }
            set line "$head[join $values {,}]$tail"
            set table ""
            incr lowered
            set largest [expr {max($largest, $shift)}]
        }
        lappend kept $line
    }
    if {$lowered == 0} {
        error "abstract: no clock-to-output table found in $lib_file"
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts [format "Abstract: %d clock-to-output tables lowered to the earliest arrival, by up to %.1f ps" \
              $lowered $largest]
}

if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output_dir/$top_module.lef
    write_sdc -no_timestamp $output_dir/$top_module.sdc
}

# Layers left to the parent
# The writer blocks every layer that holds a shape, the supply straps' layer
# too. Its obstruction on an open layer is deleted, so that the parent routes
# between the straps, which stay as supply pins. The routing layers below are
# blocked over the whole outline, the writer's sliver along the west edge
# included.
if {$role eq "slow" && [info exists abstract_open_layers]} {
    set lef_file $output_dir/$top_module.lef
    set channel [open $lef_file]
    set lines [split [read $channel] "\n"]
    close $channel

    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                     [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set kept {}
    set in_obs 0
    set layer ""
    set removed 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            if {$layer in $abstract_open_layers} {
                incr removed
                continue
            }
        } elseif {$in_obs && $layer in $abstract_open_layers} {
            continue
        } elseif {$in_obs && $layer in $abstract_blocked_layers} {
            regsub {RECT.*} $line $outline line
        }
        lappend kept $line
    }
    if {$removed != [llength $abstract_open_layers]} {
        error "abstract: found $removed of the obstructions on [join $abstract_open_layers {, }] in $lef_file"
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "Abstract: [join $abstract_open_layers {, }] left open, [join $abstract_blocked_layers {, }] blocked over the outline"
}

# Mean insertion of the level's registers
# The parent balances its own registers against this level's by their mean
# clock arrival, as the port budgets count from the mean. The view's clock
# tree arcs give only the earliest and latest register, and their midpoint
# lay 10.5 ps after the tile's mean at both corners (runs record R33). The
# mean is nominal, as the model is, and the derates are therefore set aside
# last in the session.
proc write_mean_insertion {file role} {
    unset_timing_derate
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        set vertex [lindex [$pin vertices] 0]
        set arrival {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                dict set arrival $side [sta::time_sta_ui [[$paths next] arrival]]
            }
            $paths finish
        }
        if {[dict size $arrival] != 2} {
            error "abstract: no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ([dict get $arrival min] + [dict get $arrival max]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "abstract: no register of clk for the mean insertion"
    }
    set channel [open $file w]
    puts $channel "# Mean insertion of clk at the $role corner, ps, over $count registers; written by flow/common/abstract.tcl"
    puts $channel [format "mean_insertion_ps %.2f" [expr {$sum / $count}]]
    close $channel
    puts [format "Abstract: %s mean insertion %.1f ps over %d registers" $role [expr {$sum / $count}] $count]
}

if {$role eq "fast"} {
    lower_to_earliest_arrivals $output_dir/${top_module}_$role.lib
}
write_mean_insertion $output_dir/${top_module}_$role.insertion $role
puts "Abstract: $role views of $top_module from $database"
