# ============================================================================
# port_buffers.tcl : buffers at the tiles' scan outputs
# ============================================================================

# The last flop of a tile's chain drives its scan_out pin unbuffered: the
# view's arc is 368 ps at 1.4 fF and was 514 ps into the 33 fF of wire to
# the nearest placed buffer (runs record R13). A buffer just outside the
# tile's edge at each pin takes that wire.
set scan_out_buffer_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_out_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dmu_tile"} {
        continue
    }
    set tile [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match "scan_out*" [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }

        # The pin's nearest edge, and a point 1.5 um beyond it
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set offset [expr {round(1.5 * $dbu)}]
        set edges [list \
            [list [expr {$y - [$tile yMin]}] $x [expr {[$tile yMin] - $offset}]] \
            [list [expr {[$tile yMax] - $y}] $x [expr {[$tile yMax] + $offset}]] \
            [list [expr {$x - [$tile xMin]}] [expr {[$tile xMin] - $offset}] $y] \
            [list [expr {[$tile xMax] - $x}] [expr {[$tile xMax] + $offset}] $y]]
        lassign [lindex [lsort -real -index 0 $edges] 0] distance buffer_x buffer_y

        set name [string map {[ _ ] {} . _} "[$inst getName]_[[$iterm getMTerm] getName]"]
        insert_buffer \
            -buffer_cell $scan_out_buffer_cell \
            -net         [$net getName] \
            -location    [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
            -buffer_name ${name}_buffer
        incr scan_out_buffers
    }
}
puts "Port buffers: $scan_out_buffers at the tiles' scan outputs"
