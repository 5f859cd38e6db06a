# Clock-to-output arrivals of the partition at one corner, as its timing view was written
#
# Reads the database, the corner's Liberty and SPEF and the partition's constraints as
# flow/cdep_tile/abstract.tcl does, and writes for each output port its earliest arrival
# (early derate) and its latest (late derate): port min max

set corner $::env(CHECK_CORNER)
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(CHECK_DATABASE)
read_spef $::env(CHECK_SPEF)

# As the views: constraints without driving cells, tree built, no source latency
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_clock_latency -source 0 [all_clocks]

set out [open $::env(CHECK_ARRIVALS) w]
set count 0
foreach port [get_ports *] {
    if {[get_property $port direction] ne "output"} continue
    set arrivals {}
    foreach side {min max} {
        set ends [find_timing_paths -to $port -path_delay $side]
        if {[llength $ends] == 0} {
            lappend arrivals NA
            continue
        }
        set points [get_property [lindex $ends 0] points]
        lappend arrivals [format %.3f [get_property [lindex $points end] arrival]]
    }
    puts $out "[get_full_name $port] [join $arrivals]"
    incr count
}
close $out
puts "view_arcs: $corner: $count outputs"
