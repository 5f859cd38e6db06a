# Partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(CDEP_VIEW_CORNER)
set views $::env(CDEP_VIEWS)

# Read one corner only, or the fast view takes the slow clock-to-output
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
set stage $::env(CDEP_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Extract the routed wires, or estimate them on a placed partition for early checks
if {$stage eq "3_place"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/cdep_tile_$corner.spef
    read_spef $views/cdep_tile_$corner.spef
}

# Read the constraints without their driving cells, since write_timing_model would add the clock driver to every arc
proc set_driving_cell {args} {}

set ::clock_tree_built 1
source $::env(CDEP_SDC)

# Record the insertion delay that the top must feed the clock pin ahead by
set latency [mean_clock_arrival clk]
puts "clk mean insertion delay at $corner: [format %.1f $latency] ps"
set file [open $views/cdep_tile.latency [expr {$corner eq "slow" ? "w" : "a"}]]
puts $file "$corner [format %.1f $latency]"
close $file

# Write the timing view of this corner, and the LEF once
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/cdep_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cdep_tile.lef
}
