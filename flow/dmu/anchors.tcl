# ============================================================================
# anchors.tcl : top registers held in their channels for global placement
# ============================================================================

# A trial of the head and packer placement (runs record R08). The tiles'
# heads leave at the north and south edges, while the placer kept the head
# buffers and the packer at the centre cross (Platypus-DMU design review,
# P2). With the set "heads", each lane's head buffer is held in front of its
# tile's head pins and each lane pair's first packer stages between its two
# lanes, in the same channel. The set "heads_rows" also holds the row
# registers' upper half at the north-east and their lower variable half at
# the south-east. Anchors hold only for global placement, which places the
# logic between them; later stages treat them as any other cell. Both sets
# raised the global route's overflow, and the settings choose "none".

if {$anchor_set eq "none"} {
    return
}
if {$anchor_set ni {heads heads_rows}} {
    error "anchors: unknown set $anchor_set"
}

# Groups: name, lane whose head pins set the zone (a pair of lanes, whose
# zone lies between theirs, or a lane and "east", whose zone runs from that
# lane's zone to the east channel), and the patterns of register names
set anchor_groups {
    lane0  {0}    {^gen_lane\[0\]\.u_head_buffer\.}
    lane1  {1}    {^gen_lane\[1\]\.u_head_buffer\.}
    lane2  {2}    {^gen_lane\[2\]\.u_head_buffer\.}
    lane3  {3}    {^gen_lane\[3\]\.u_head_buffer\.}
    pair0  {0 1}  {^u_packer\.(s1_value\[[01]\]|gen_pair\[0\]\.|s2_low\[|s1_pair_shift\[([0-9]|1[01])\]$)}
    pair1  {2 3}  {^u_packer\.(s1_value\[[23]\]|gen_pair\[1\]\.|gen_area_stage\[0\]\.shifted\[|s1_pair_shift\[(1[2-9]|2[0-3])\]$)}
}
if {$anchor_set eq "heads_rows"} {
    lappend anchor_groups \
        rowhi  {1 east} {^row_data\[(25[6-9]|2[6-9][0-9]|[34][0-9][0-9]|50[0-9]|51[01])\]$} \
        rowlo  {3 east} {^row_data\[(12[89]|1[3-9][0-9]|2[0-4][0-9]|25[0-5])\]$}
}

# Half width of a lane's zone around the centre of its head pins
set anchor_lane_half_um 22.0

# ----------------------------------------------------------------------------
# Zones
# ----------------------------------------------------------------------------

proc anchor_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Centre of a tile's head pins, and the channel in front of them as y limits
proc head_zone {lane} {
    set block [ord::get_db_block]
    set tile  [$block findInst u_tile$lane]
    if {$tile eq "NULL"} {
        error "anchors: tile u_tile$lane not found"
    }
    set xs {}
    set ys {}
    foreach iterm [$tile getITerms] {
        if {[string match "head_value*" [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        error "anchors: u_tile$lane has no head_value pins"
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [lindex $ys 0]
    set tile_box [$tile getBBox]
    set core [$block getCoreArea]
    set halo [anchor_dbu $::macro_halo_um]
    if {$y >= [$tile_box yMax] - [anchor_dbu 1.0]} {
        return [list $x [expr {[$tile_box yMax] + $halo}] [$core yMax]]
    } elseif {$y <= [$tile_box yMin] + [anchor_dbu 1.0]} {
        return [list $x [$core yMin] [expr {[$tile_box yMin] - $halo}]]
    }
    error "anchors: head pins of u_tile$lane are on neither the north nor the south edge"
}

# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------

# Registers spread evenly over the zone's rows, in name order by columns,
# each moved along its row to the next free sites
proc anchor_group {name instances x_low x_high y_low y_high} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y_low && [$box yMax] <= $y_high
            && [$box xMin] < $x_high && [$box xMax] > $x_low} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set row_count [llength $rows]
    if {$row_count == 0} {
        error "anchors: group $name has no rows in its zone"
    }

    # Cells already in the zone's rows: taps and earlier anchors
    global anchor_taken
    foreach entry $rows {
        set y [lindex $entry 0]
        if {![info exists anchor_taken($y)]} {
            set anchor_taken($y) {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
                    continue
                }
                set box [$inst getBBox]
                if {[$box yMin] < $y + 1 && [$box yMax] > $y + 1} {
                    lappend anchor_taken($y) [list [$box xMin] [$box xMax]]
                }
            }
        }
    }

    set count   [llength $instances]
    set columns [expr {int(ceil(double($count) / $row_count))}]
    set pitch   [expr {double($x_high - $x_low) / $columns}]
    set index   0
    foreach inst $instances {
        set row_entry [lindex $rows [expr {$index % $row_count}]]
        set column    [expr {$index / $row_count}]
        lassign $row_entry y row
        set row_box [$row getBBox]
        set site    [[$row getSite] getWidth]
        set width   [[$inst getMaster] getWidth]
        set x [expr {round($x_low + ($column + 0.5) * $pitch - $width / 2.0)}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
        set x [expr {max($x, [$row_box xMin])}]
        set placed 0
        while {$x + $width <= [$row_box xMax]} {
            set clash 0
            foreach span $anchor_taken($y) {
                lassign $span low high
                if {$x < $high && $x + $width > $low} {
                    set clash 1
                    set x [expr {[$row_box xMin] + int(ceil(double($high - [$row_box xMin]) / $site)) * $site}]
                    break
                }
            }
            if {!$clash} {
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "anchors: no free sites for [$inst getName] in group $name"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend anchor_taken($y) [list $x [expr {$x + $width}]]
        lappend ::anchored_insts $inst
        incr index
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "Anchors: %-6s %4d registers in x %.1f to %.1f um, y %.1f to %.1f um, %d rows" \
              $name $count [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] \
              [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}] $row_count]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc is_register_master {master} {
    return [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]
}

set anchor_block [ord::get_db_block]
set anchor_half  [anchor_dbu $anchor_lane_half_um]
foreach {group lanes pattern} $anchor_groups {
    set members {}
    foreach inst [$anchor_block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[regexp $pattern $plain] && [is_register_master [$inst getMaster]]} {
            lappend members [list $plain $inst]
        }
    }
    if {[llength $members] == 0} {
        error "anchors: group $group matches no register"
    }
    set members [lmap entry [lsort -dictionary -index 0 $members] { lindex $entry 1 }]

    if {[lindex $lanes 1] eq "east"} {
        lassign [head_zone [lindex $lanes 0]] x y_low y_high
        set x_low  [expr {$x + $anchor_half}]
        set x_high [expr {[[$anchor_block getCoreArea] xMax] - [anchor_dbu 12.0]}]
        anchor_group $group $members $x_low $x_high $y_low $y_high
        continue
    }
    set zones [lmap lane $lanes { head_zone $lane }]
    if {[llength $zones] == 1} {
        lassign [lindex $zones 0] x y_low y_high
        set x_low  [expr {$x - $anchor_half}]
        set x_high [expr {$x + $anchor_half}]
    } else {
        lassign [lindex $zones 0] first y_low y_high
        lassign [lindex $zones 1] second
        set x_low  [expr {min($first, $second) + $anchor_half}]
        set x_high [expr {max($first, $second) - $anchor_half}]
    }
    anchor_group $group $members $x_low $x_high $y_low $y_high
}
