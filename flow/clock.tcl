# Timing repair after the clock tree

set block [ord::get_db_block]

# Collect the buffers below a clock net, each with its output net
proc tree_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend found [list $inst $output]
            lappend nets $output
        }
    }
    return $found
}

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Hang each SRAM clock pin on the nearest leaf buffer of its own net's tree
set ::partition_clocks {}
set hung 0
foreach item $::macro_clocks {
    lassign $item iterm name
    if {[[[$iterm getInst] getMaster] getName] in $::env(CDEP_FED_MASTERS)} {
        lappend ::partition_clocks $item
        continue
    }
    set root [$block findNet $name]
    lassign [box_center [$iterm getBBox]] x y
    set best $root
    set best_distance Inf
    foreach pair [tree_buffers $root] {
        lassign $pair buffer net
        set leaf 0
        foreach sink [$net getITerms] {
            if {![string match BUF* [[[$sink getInst] getMaster] getName]]} { set leaf 1 }
        }
        if {!$leaf} continue
        lassign [box_center [$buffer getBBox]] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    incr hung
}
puts "hung $hung macro clock pins on the register tree"

# Time the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Feed the partitions ahead of the top's registers
if {[llength $::partition_clocks]} {
    source $::env(CDEP_FEED_TCL)
}

# Read the constraints again so that port budgets count from the built tree
source $::env(CDEP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Record the insertion delay at each corner
estimate_parasitics -placement
set latency [open $::env(RESULTS_DIR)/4_cts_latency.txt w]
foreach corner {slow fast} {
    set value [mean_clock_arrival clk $corner]
    puts $latency "$corner [format %.1f $value]"
    puts "clk mean insertion delay at $corner: [format %.1f $value] ps"
}
close $latency
