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

# Give each SRAM a clock buffer of its own beside its pins, fed from the input of the nearest
# leaf buffer of its net's tree: the SRAM then sees the registers' arrival less one leaf load,
# and the leaf nets keep the slew that the tree builder gave them
set ::partition_clocks {}
set feeds {}
set direct 0
foreach item $::macro_clocks {
    lassign $item iterm name
    if {[[[$iterm getInst] getMaster] getName] in $::env(CDEP_FED_MASTERS)} {
        lappend ::partition_clocks $item
        continue
    }
    set root [$block findNet $name]
    lassign [box_center [$iterm getBBox]] x y
    set best ""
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
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        # A net without a tree, such as a gated net with few sinks: the pin goes back on it
        $iterm connect $root
        incr direct
        continue
    }
    dict lappend feeds [[$iterm getInst] getName] [list $iterm $best]
}
set fed 0
dict for {name pins} $feeds {
    lassign [lindex $pins 0] first leaf
    set stem [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_macro_$stem"]
    set net [odb::dbNet_create $block "clk_macro_$stem"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pair $pins {
        [lindex $pair 0] connect $net
        incr fed
    }
    lassign [box_center [$first getBBox]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
puts "fed $fed macro clock pins through [dict size $feeds] buffers of their own, $direct directly"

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
source $::env(CDEP_FLOW_DIR)/free_scan_enable.tcl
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
