# Flat timing across the partitions

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set partitions {u_tile0 u_tile1 u_tile2 u_tile3}
puts "flat: mode $mode, corner $corner"

# Load one corner's Liberty and both netlists
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design cdep_top
puts "flat: [llength [get_cells -hierarchical *]] instances linked"

# Annotate the top's wires, then each partition's under its instance
puts "flat: top parasitics $::env(CHECK_TOP_SPEF)"
read_spef $::env(CHECK_TOP_SPEF)
foreach instance $partitions {
    puts "flat: $instance parasitics $::env(CHECK_TILE_SPEF)"
    read_spef -path $instance $::env(CHECK_TILE_SPEF)
}

# Constrain the mode. Once the trees are built, clocks are propagated and the port budgets count from them.
if {$::env(CHECK_TREE)} {
    set ::clock_tree_built 1
}
source $::env(CHECK_SDC)
report_parasitic_annotation -report_unannotated

# Report the slack of the whole design
set scale [expr {1e-9 / [sta::unit_scale time]}]
proc ns {value} {
    return [format %.3f [expr {$value / $::scale}]]
}
set setup_wns [ns [worst_slack -max]]
set setup_tns [ns [total_negative_slack -max]]
set hold_wns [ns [worst_slack -min]]
set hold_tns [ns [total_negative_slack -min]]
puts "flat: RESULT $mode $corner setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns"

# Report the worst paths into and out of the partitions
set inputs [get_pins -of_objects [get_cells $partitions] -filter "direction == input"]
set outputs [get_pins -of_objects [get_cells $partitions] -filter "direction == output"]
foreach {direction pins} [list into $inputs out_of $outputs] {
    foreach delay {max min} {
        puts "flat: worst $delay paths [string map {_ " "} $direction] the partitions"
        report_checks -path_delay $delay -through $pins -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
        report_checks -path_delay $delay -through $pins -fields {fanout slew cap} -digits 3
        foreach end [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack] {
            puts "flat: BOUNDARY $delay $direction [format %.3f [expr {[$end slack] * 1e9}]] [get_full_name [[$end path] pin]]"
            break
        }
    }
}
