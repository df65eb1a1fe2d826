# ============================================================================
# dmu.tcl : B1 change 2, sticky STATUS bit 8
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers and nets
# ----------------------------------------------------------------------------

# Each register net carries its complement (QN)
set level_net {}
set read_word_net {}
set write_word_net {}
for {set k 0} {$k < 7} {incr k} {
    lappend level_net [register_output "fifo_level\[$k\]"]
}
for {set k 0} {$k < 6} {incr k} {
    lappend read_word_net  [register_output "u_control.read_word\[$k\]"]
    lappend write_word_net [register_output "u_control.write_word\[$k\]"]
}
set write_ready_net  [register_output u_control.write_ready]
set write_data_net   [register_output "u_control.write_data\[8\]"]
set write_strobe_net [register_output "u_control.write_strobe\[1\]"]
set read_ready_net   [register_output u_control.read_ready]
set reset_net        [register_output ctl_reset_n]

# Read accept by function: s_axil_arvalid & read_ready & ctl_reset_n
set arvalid_net [[[$block findBTerm s_axil_arvalid] getNet] getName]
set all    [truth_all 3]
set values {}
foreach net [list $arvalid_net $read_ready_net $reset_net] table [truth_variables 3] {
    dict set values $net $table
}
set values [cone_values $values $all]
lassign [truth_variables 3] arvalid_table ready_table reset_table
set accept_table [expr {$arvalid_table & ~$ready_table & ~$reset_table & $all}]
set accept_net [lindex [nets_with_value $values $accept_table $all] 0]
if {$accept_net eq ""} {
    error "no net carries the read accept"
}
puts "eco: read accept $accept_net"

set data_inst [$block findInst [string map {[ \\[ ] \\]} {s_axil_rdata_reg[8]}]]
if {$data_inst eq "NULL"} {
    error "register s_axil_rdata_reg\[8\] not found"
}
set data_net [[[$data_inst findITerm D] getNet] getName]

# ----------------------------------------------------------------------------
# FIFO level of 56 or more
# ----------------------------------------------------------------------------

# ~high = ~level[6] & (~level[5] | ~level[4] | ~level[3])
spare_gate OA21x2 b1_level_low_54 [list A1 [lindex $level_net 5] A2 [lindex $level_net 4] B [lindex $level_net 6]]
spare_gate AO21x1 b1_level_low    [list A1 [lindex $level_net 3] A2 [lindex $level_net 6] B b1_level_low_54]

# ----------------------------------------------------------------------------
# Clear request
# ----------------------------------------------------------------------------

# write_ready & write_word == STATUS & write_data[8] & write_strobe[1]
spare_gate NOR2x1  b1_clear_ready  [list A $write_ready_net B $write_data_net]
spare_gate NOR2x1  b1_clear_word0  [list A $write_strobe_net B [lindex $write_word_net 0]]
spare_gate NAND2x1 b1_clear_not_a  [list A b1_clear_ready B b1_clear_word0]
spare_gate NAND2x1 b1_clear_not_12 [list A [lindex $write_word_net 1] B [lindex $write_word_net 2]]
spare_gate NAND2x1 b1_clear_not_34 [list A [lindex $write_word_net 3] B [lindex $write_word_net 4]]
spare_gate NOR2x1  b1_clear_word14 [list A b1_clear_not_12 B b1_clear_not_34]
spare_gate NAND2x1 b1_clear_not_b  [list A b1_clear_word14 B [lindex $write_word_net 5]]
spare_gate NOR2x1  b1_clear        [list A b1_clear_not_a B b1_clear_not_b]

# ----------------------------------------------------------------------------
# Flag and delayed clear
# ----------------------------------------------------------------------------

# Both are spare flops on the core clock. A clear acts only where the
# delayed copy is still low, which is the first clk cycle of its strobe.
# The delayed copy takes the clear through a spare inverter pair, since the
# clear leaves ctl_clk registers and its flop's clk leaf can lag their
# leaves by more than the decode's delay: without the pair the B1 top missed
# hold there by 0.55 ps at the fast corner (runs record R26).
spare_gate INVx1 b1_clear_late_n [list A b1_clear]
spare_gate INVx1 b1_clear_late   [list A b1_clear_late_n]
set seen_inst [spare_flop b1_clear_late b1_clear]
set seen_net  [[[$seen_inst findITerm QN] getNet] getName]
set high_inst [spare_flop b1_high_next [concat $level_net b1_clear]]
set high_net  [[[$high_inst findITerm QN] getNet] getName]

# next = ctl_reset_n & (high | (flag & ~(clear & ~seen)))
spare_gate AO21x1 b1_high_drop [list A1 b1_clear A2 $seen_net B $high_net]
spare_gate AO21x1 b1_high_low  [list A1 b1_level_low A2 b1_high_drop B $reset_net]
spare_gate INVx1  b1_high_next [list A b1_high_low]

# ----------------------------------------------------------------------------
# Read path
# ----------------------------------------------------------------------------

# A read of STATUS loads the flag into s_axil_rdata bit 8, which A0 leaves
# low for that word. The flag of the previous clk cycle is ORed in, so that a
# read accepted with a clear returns the flag from before the clear:
# D' = D | (accept & read_word == STATUS & (flag | flag_before))
set before_inst [spare_flop $high_net [list $high_net $data_net]]
set before_net  [[[$before_inst findITerm QN] getNet] getName]

spare_gate NAND2x1 b1_read_not_12 [list A [lindex $read_word_net 1] B [lindex $read_word_net 2]]
spare_gate NAND2x1 b1_read_not_34 [list A [lindex $read_word_net 3] B [lindex $read_word_net 4]]
spare_gate NOR2x1  b1_read_word14 [list A b1_read_not_12 B b1_read_not_34]
spare_gate NAND2x1 b1_read_not_15 [list A b1_read_word14 B [lindex $read_word_net 5]]
spare_gate NOR2x1  b1_read_status [list A b1_read_not_15 B [lindex $read_word_net 0]]
spare_gate INVx1   b1_high        [list A $high_net]
spare_gate OA21x2  b1_read_flag   [list A1 b1_high A2 $before_net B b1_read_status]
spare_gate AO21x1  b1_read_data   [list A1 b1_read_flag A2 $accept_net B $data_net]
move_pin $data_inst D [$block findNet b1_read_data]
