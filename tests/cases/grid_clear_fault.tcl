# ============================================================================
# grid_clear_fault.tcl : a signal wire put beside a grid via stack
# ============================================================================
#
# On a copy of a routed database in memory, a new signal net gets an M3 wire
# 10 nm from the M3 landing of the first VSS stack from a rail to a strap.
# grid_clear must take out that stack, and only it.

source flow/common/platform.tcl
source flow/common/grid_clear.tcl
read_db $::env(GRID_CLEAR_DB)
set block [ord::get_db_block]
set vss [$block findNet VSS]

# The first V3 of a VSS stack from a rail
set centre ""
foreach swire [$vss getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [grid_clear_cut $sbox] eq "V2"} {
            set centre [$sbox getViaXY]
            break
        }
    }
    if {$centre ne ""} {
        break
    }
}
if {$centre eq ""} {
    error "grid_clear_fault: no VSS stack in $::env(GRID_CLEAR_DB)"
}
lassign $centre x y

# The landing reaches 50 nm either side of the centre; the wire is 18 nm wide
set net [odb::dbNet_create $block grid_clear_fault_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint [expr {$x + 69}] [expr {$y - 160}]
$encoder addPoint [expr {$x + 69}] [expr {$y + 160}]
$encoder end

grid_clear grid_clear_fault

set left 0
foreach swire [$vss getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getViaXY] eq $centre} {
            incr left
        }
    }
}
if {$left != 0} {
    error "grid_clear_fault: $left vias of the stack at $centre stand"
}
puts "grid_clear_fault: the stack at $centre was taken out"
