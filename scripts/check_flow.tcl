# Placed partition check

set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

set database [expr {[info exists ::env(CDEP_DATABASE)] ? $::env(CDEP_DATABASE) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc [expr {[info exists ::env(CDEP_CHECK_SDC)] ? $::env(CDEP_CHECK_SDC) : $::env(CDEP_SDC)}]
puts "checking $database against $sdc"

# Load the slow corner
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $database
set block [ord::get_db_block]

# Count every query in the constraints that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [sdc_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
puts "constraints"
source $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename sdc_$command $command
}
check [expr {[llength $unmatched] == 0}] "[llength $unmatched] queries in the constraints match nothing"
foreach query $unmatched {
    puts "        $query"
}

# Every timing endpoint constrained, every register clocked
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set problems [regexp -all -line {^Warning|^Error|unconstrained|no clock|combinational loop} $report]
check [expr {$problems == 0}] "check_setup finds $problems problems"
if {$problems} {
    puts [join [lrange [split [string trim $report] "\n"] 0 20] "\n"]
}

# Legal placement, macros fixed inside the core and apart
puts "placement"
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!$inside || !$fixed} {
        incr illegal
        puts "        [$inst getName] at ($x, $y) [$inst getPlacementStatus]"
    }
}
check [expr {$illegal == 0}] "$illegal macros outside the core or not fixed"
set result [catch {check_placement -verbose} message]
check [expr {$result == 0}] "check_placement[expr {$result ? ": $message" : " is clean"}]"

# Every supply pin on its net, and each net a connected grid
puts "supplies"
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 5} { puts "        [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
        }
    }
}
check [expr {$loose == 0}] "$loose supply pins off their nets"
foreach net {VDD VSS} {
    set result [catch {check_power_grid -net $net} message]
    check [expr {$result == 0}] "check_power_grid on $net[expr {$result ? ": $message" : ""}]"
}

puts [expr {$failures ? "FLOW CHECK FAILED: $failures" : "FLOW CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
