# Top views for the chip

set corner $::env(CDEP_VIEW_CORNER)
set views $::env(CDEP_TOP_VIEWS)
puts "abstract: cdep_top at the $corner corner"

# Load this corner's Liberty alone, since with several corners loaded the fast view gets the slow delays.
# The flow's typical list names the partition's slow view, so swap in the partition's view of this corner.
define_corners $corner
set libs [lsearch -all -inline -not -glob $::env([string toupper $corner]_LIB_FILES) */cdep_tile_*.lib]
lappend libs $::env(CDEP_VIEWS)/cdep_tile_$corner.lib
foreach lib $libs {
    read_liberty -corner $corner $lib
}
puts "abstract: partition timing from [lindex $libs end]"
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract the top's routed nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/cdep_top_$corner.spef
read_spef $views/cdep_top_$corner.spef

# Skip the SDC's input drivers, which write_timing_model would count into every arc
proc set_driving_cell {args} {}

set ::clock_tree_built 1
source $::env(CDEP_SDC)

# Report each clock's insertion delay
foreach clock {clk ring_clk} {
    puts "abstract: $clock mean insertion delay at $corner: [format %.1f [mean_clock_arrival $clock]] ps"
}

# Write this corner's Liberty under a library name of its own, and the LEF in the slow session
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name cdep_top_$corner $views/cdep_top_$corner.lib
puts "abstract: wrote $views/cdep_top_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cdep_top.lef
    puts "abstract: wrote $views/cdep_top.lef"
}
