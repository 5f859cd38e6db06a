# Routed timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extract_parasitics drops the router's patches from the database it runs on. So the routed
# wires are extracted in a session of their own, and this one writes the routed database
# before any extraction: as read (with the level's own changes) when nothing needs repair,
# else the repaired database right after its detailed route.
exec openroad -no_init -no_splash -exit $::env(CDEP_FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

# Apply a level's own changes that need no rerouting, such as Vt swaps
if {[info exists ::env(CDEP_ECO_TCL)] && $::env(CDEP_ECO_TCL) ne ""} {
    source $::env(CDEP_ECO_TCL)
}

# Extract the repaired wires, once the database is written
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}

proc report_slack {when} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "%s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps, %d slew and %d capacitance violations" \
        $when $setup $hold [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $slews $caps]
    return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}]
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    }
    return $places
}

# Repair only what routing left, and reroute only the nets of touched cells. A level can turn
# the repair off (CDEP_ECO_REPAIR = 0) where its rerouting does not end.
set repair [expr {![info exists ::env(CDEP_ECO_REPAIR)] || $::env(CDEP_ECO_REPAIR)}]
set failing [report_slack routed]
if {$failing && !$repair} {
    puts "repair is off for this level: the routed database is written as read"
}
if {$repair && $failing} {
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -group_path_count 5 -format end -digits 1
    set before [cell_places]
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin 5 -cap_margin 5 -verbose
    repair_timing -setup_margin 0 -hold_margin 5 -verbose
    detailed_placement

    # Destroy the wires of every net on a new, resized or moved cell, and on the cells beside
    # one in its row and the rows above and below: a new neighbour can take a pin's only access point, and the router then
    # stops on that pin (DRT-1231) although its net was not touched
    set touched {}
    set changed {}
    dict for {name place} [cell_places] {
        if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
        lappend changed [$block findInst $name]
    }
    set bins {}
    set bin_width 5000
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
            dict lappend bins [list [$box yMin] $bin] $inst
        }
    }
    set reach 600
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set neighbours {}
    foreach inst $changed {
        set box [$inst getBBox]
        set low [expr {[$box xMin] - $reach}]
        set high [expr {[$box xMax] + $reach}]
        foreach key [lmap row {-1 0 1} {expr {[$box yMin] + $row * $row_height}}] {
            for {set bin [expr {$low / $bin_width}]} {$bin <= $high / $bin_width} {incr bin} {
                if {![dict exists $bins [list $key $bin]]} continue
                foreach other [dict get $bins [list $key $bin]] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $low || [$other_box xMin] > $high} continue
                    dict set neighbours [$other getName] $other
                }
            }
        }
        dict set neighbours [$inst getName] $inst
    }
    dict for {name inst} $neighbours {
        if {[[$inst getMaster] isFiller]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    puts "[llength $changed] new or changed cells, [dict size $neighbours] with their neighbours"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "rerouting [dict size $touched] nets"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb

    extract
    report_slack repaired
} else {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
