# ============================================================================
# ci_check.tcl : constraints, macros and supplies of a placed level
# ============================================================================

source flow/common/platform.tcl

set mode     $::env(CHECK_MODE)
set failures {}

read_db $::env(CHECK_DB)
read_timing_views slow

# Constraints
# read_constraints fails on any object that the SDC names and the design
# lacks. check_setup then lists unconstrained endpoints, unclocked
# registers, loops and missing port delays.
if {[catch {read_constraints $mode} message]} {
    lappend failures $message
}

set capture $build_dir/logs/ci_setup_$mode.txt
sta::redirect_file_begin $capture
check_setup -verbose
report_checks -unconstrained -path_delay max -format end -group_path_count 20
sta::redirect_file_end
set channel [open $capture]
set setup_text [read $channel]
close $channel
puts $setup_text
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
        lappend failures "check_setup: $text"
    }
}
if {[regexp {\(unconstrained\)} $setup_text]} {
    lappend failures "report_checks lists unconstrained paths"
}

# Macros
# Each macro must be fixed, inside the core, on the manufacturing grid and clear
# of every other macro.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
            continue
        }
        set bo [$other getBBox]
        if {[$box xMin] < [$bo xMax] && [$bo xMin] < [$box xMax] &&
            [$box yMin] < [$bo yMax] && [$bo yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies
# Every supply pin of every instance needs a net, and each supply net must
# reach all of its pins through the grid. Global placement leaves cells off
# their rows, so they are legalized in this session first, which is not saved.
detailed_placement
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 20} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build_dir/reports/ci_grid_$net.rpt} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "CI FAIL: $failure"
    }
    puts "ci_check $mode: FAIL ([llength $failures] findings)"
    exit 1
}
puts "ci_check $mode: PASS"
