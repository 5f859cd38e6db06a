# Placed timing at the slow corner

set database [expr {[info exists ::env(CDEP_DATABASE)] ? $::env(CDEP_DATABASE) : "$::env(RESULTS_DIR)/3_place.odb"}]
puts "timing $database at the slow corner"

# Load the slow corner with the flow's constraints
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $database
source $::env(CDEP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary figures
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area

# Worst paths, one per endpoint group
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout cap slew} -digits 1 -format end
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {fanout slew}
