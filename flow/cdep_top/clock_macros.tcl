# Macro clock pins off the tree

# Hold the clock muxes on their functional clocks while the tree is built, since the
# placement's resize step freed test_mode for its port buffer's repair
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. clock_macros.tcl]

# Find the gated nets that the detached pins left without a load
set block [ord::get_db_block]
set empty {}
foreach item $::macro_clocks {
    set net [$block findNet [lindex $item 1]]
    set sinks 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} { incr sinks }
    }
    if {$sinks == 0} { lappend empty [$net getName] }
}

# Put the seam buffers back on such a net, since it reaches no register to hang them on.
# The tree builder then buffers that net and balances it with the other gated branches.
set kept {}
foreach item $::macro_clocks {
    lassign $item iterm name
    if {$name in $empty && [[[$iterm getInst] getMaster] getName] ni $::env(CDEP_FED_MASTERS)} {
        $iterm connect [$block findNet $name]
    } else {
        lappend kept $item
    }
}
puts "restored [expr {[llength $::macro_clocks] - [llength $kept]}] macro clock pins alone on their net"
set ::macro_clocks $kept

# Split each clock gate with more than 128 registers into gates of about 96, by location, all on
# the one enable. A gate's clock runs ahead of its registers by its subtree, and the drain's port
# gate, whose 256 registers needed the deepest subtree, missed its enable check by 14 to 28 ps
# in the first trees of this top (its enable comes from cur_ready).
set split 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    set other 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        } else {
            incr other
        }
    }
    if {[llength $sinks] <= 128 || $other} continue
    set parts [expr {int(ceil([llength $sinks] / 96.0))}]
    set sinks [lsort -integer -index 0 $sinks]
    set size [llength $sinks]
    for {set part 1} {$part < $parts} {incr part} {
        set chunk [lrange $sinks [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]]
        set stem "[$gate getName]_split_$part"
        set clone [odb::dbInst_create $block [$gate getMaster] $stem]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_split_$part"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $chunk {
            lassign $sink x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
        $clone setPlacementStatus PLACED
        incr split
    }
    # The first part stays on the gate itself, moved to its registers' middle
    set chunk [lrange $sinks 0 [expr {$size / $parts - 1}]]
    set sum_x 0
    set sum_y 0
    foreach sink $chunk {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
    }
    $gate setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    utl::info FLW 970 "[$gate getName]: $size registers on $parts gates"
}
utl::info FLW 971 "$split clock gates added by splitting"

# Make every clock gate of the top an SLVT one. A gate's enable must settle before the gate's own
# clock, which runs ahead of its registers by their subtree, and the drain's port gate, whose enable
# comes from cur_ready, missed that check by 33 ps after global routing with 73 ps of it in the
# RVT gate's setup time; the SLVT gate's is about 24 ps less at SS.
set swapped 0
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
    if {![$gate swapMaster $fast_gate]} {
        utl::error FLW 972 "[$gate getName] could not take [$fast_gate getName]"
    }
    incr swapped
}
utl::info FLW 973 "$swapped clock gates made SLVT"
