# Partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(CDEP_VIEW_CORNER)
set views $::env(CDEP_VIEWS)

# Read one corner only, or the fast view takes the slow clock-to-output
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Leave the clock port's driver out, since write_timing_model would add it to every arc
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_name $port] ni [lmap clock [all_clocks] {get_name [get_property $clock sources]}]} {
            lappend ports $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
source $::env(CDEP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view of this corner, and the LEF once
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/cdep_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cdep_tile.lef
}
