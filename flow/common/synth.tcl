# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 at the slow corner
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads   $::env(THREADS)

source flow/common/views.tcl
source flow/$level/settings.tcl

file mkdir $build_dir/reports $build_dir/objects

# Cell views
# Flops come from the sequential view of the first flavour only, all
# flavours are open to ABC.
set liberty_args {}
foreach file [concat [kit_liberty_files slow] [macro_liberty_files $macro_masters]] {
    lappend liberty_args -liberty $file
}
set flop_liberty [lindex [kit_liberty_files slow [lindex $vt_flavours 0]] 3]

set dont_use_args {}
foreach pattern [concat $dont_use_cells SDF*] {
    lappend dont_use_args -dont_use $pattern
}

foreach file [concat [kit_liberty_files slow] [macro_liberty_files $macro_masters] \
                  [macro_liberty_files $block_macro_masters]] {
    read_liberty -lib $file
}

# Sources
# Memory macros are black boxes from their Liberty, hardened blocks from
# their RTL ports.
set slang_args [list -D SYNTHESIS --threads $threads --top $top_module --ignore-assertions]
foreach block $hard_blocks {
    lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Register initial values have no meaning on silicon
setattr -unset init

hierarchy -check -top $top_module

# Registers keep their identity
# Equal registers in different lanes or banks would otherwise merge into one
# flop serving the whole die, so every flop is kept until mapping ends.
yosys proc
flatten
opt_clean
setattr -set keep 1 t:\$*dff*

# Coarse synthesis
# FSM recoding is off so that every register keeps its RTL name.
synth -top $top_module -flatten -nofsm -noabc -run coarse:fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
setattr -set keep 1 t:\$_*DFF*
opt -fast -purge

# Flop names
# Each flop takes the name of the register bit it drives, ahead of the
# inverter that the QN-only flop needs.
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# Flops
# The only positive-edge flop left is DFFHQN, which has the scan twin SDFH.
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt -fast

# Logic
# No adder map, so ABC sees arithmetic as plain logic and maps it for delay.
set abc_constraints $build_dir/objects/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell [primary_cell BUFx2]"
puts $channel "set_load 3.898"
close $channel

setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $abc_constraints -D $clock_period_ps

# Clean up
setattr -unset keep t:*
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[primary_cell TIEHIx1] H -locell {*}[primary_cell TIELOx1] L
insbuf -buf {*}[primary_cell BUFx2] A Y

# Reports
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args

# Cell counts, logic without buffers and ties
proc count_cells {args} {
    set listed [string trim [tee -q -s result.string select -list {*}$args]]
    if {$listed eq ""} {
        return 0
    }
    return [llength [split $listed \n]]
}
set total_cells   [count_cells t:*_ASAP7_75t_*]
set support_cells [count_cells t:BUF*_ASAP7_75t_* t:TIE*_ASAP7_75t_*]
set flop_cells    [count_cells t:DFF*_ASAP7_75t_*]
set slvt_cells    [count_cells t:*_ASAP7_75t_SL]
set channel [open $build_dir/reports/synth_cells.txt w]
puts $channel [format "%-24s %7d" "cells"             $total_cells]
puts $channel [format "%-24s %7d" "logic cells"       [expr {$total_cells - $support_cells}]]
puts $channel [format "%-24s %7d" "buffers and ties"  $support_cells]
puts $channel [format "%-24s %7d" "flops"             $flop_cells]
puts $channel [format "%-24s %7.1f" "SLVT share (%)"  [expr {100.0 * $slvt_cells / $total_cells}]]
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
