# ============================================================================
# scan_shift.tcl : netlist of a placed database for chain flushing
# ============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
