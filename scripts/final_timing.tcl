# Timing at both corners

set database [expr {[info exists ::env(CDEP_DATABASE)] ? $::env(CDEP_DATABASE) : "$::env(RESULTS_DIR)/6_final.odb"}]
set spef [expr {[info exists ::env(CDEP_SPEF)] ? $::env(CDEP_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
set window [expr {[info exists ::env(CDEP_PORT_WINDOW)] ? $::env(CDEP_PORT_WINDOW) : 30.0}]
puts "timing $database with $spef"

# Load both corners with the extracted parasitics
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $database
if {[file exists $spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    puts "no $spef, estimating parasitics from placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
}
set ::clock_tree_built 1
source $::env(CDEP_SDC)
if {![file exists $spef]} {
    estimate_parasitics -placement
}

# Summary figures per corner
foreach corner {slow fast} {
    foreach side {max min} {
        set worst Inf
        foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 20] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        puts [format "%s %s worst slack %.1f" $corner [dict get {max setup min hold} $side] $worst]
    }
}
puts [format "tns setup %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "tns hold %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area

# Check the clock arrival of every register on a port path against the mean
lassign [::clock_arrival::measure clk] name pins means
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set block [ord::get_db_block]
set registers {}

# Walk from a port through combinational cells to the registers that it meets
proc port_registers {bterm} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set seen {}
    set nets [list [$bterm getNet]]
    while {[llength $nets] && [dict size $seen] < 2000} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set clock [$inst findITerm CLK]
            if {$iterm eq $clock} continue
            if {$clock ne "NULL"} {
                lappend found [$clock getName]
                continue
            }
            if {[[$inst getMaster] isBlock]} continue
            foreach other [$inst getITerms] {
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
            }
        }
    }
    return $found
}

# Leave out the test ports, which case analysis holds in this mode
set static_ports {scan_en test_mode}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in [concat $clock_ports $static_ports]} continue
    foreach label [port_registers $bterm] {
        dict set registers $label [$bterm getName]
    }
}
set worst 0.0
set worst_pin ""
dict for {label port} $registers {
    set pin [sta::find_pin $label]
    if {![dict exists $pins $pin]} continue
    dict for {corner time} [dict get $pins $pin] {
        set off [expr {abs($time - [dict get $means $corner]) * 1e12}]
        if {$off > $worst} {
            set worst $off
            set worst_pin "$label ($port, $corner)"
        }
    }
}
dict for {corner mean} $means {
    puts [format "clk mean arrival at %s: %.1f ps" $corner [expr {$mean * 1e12}]]
}
puts [format "port registers: %d, farthest from the mean %.1f ps at %s" [dict size $registers] $worst $worst_pin]
puts [expr {$worst <= $window ? "ok    port registers within $window ps" : "FAIL  port registers beyond $window ps"}]

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -digits 1 -fields {fanout cap slew}
