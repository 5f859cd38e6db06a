# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(CDEP_CHAINS)
set base $::env(CDEP_CHAIN_BASE)
set longest 1000

# Group the scan flops by clock domain
set domains {}
set ::scan_clock {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $::scan_clock [$inst getName]]} continue
        dict set ::scan_clock [$inst getName] [get_name $clock]
        dict lappend domains [get_name $clock] $inst
    }
}
set total [dict size $::scan_clock]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $::scan_clock [$inst getName]]} {
        utl::error FLW 940 "scan flop [$inst getName] is reached by no clock"
    }
}

# Share the chains between the domains by size, one at least each
set shares {}
set left $chains
set domain_names [lsort [dict keys $domains]]
foreach name $domain_names {
    dict set shares $name 1
    incr left -1
}
while {$left > 0} {
    set best ""
    foreach name $domain_names {
        set load [expr {double([llength [dict get $domains $name]]) / [dict get $shares $name]}]
        if {$best eq "" || $load > $best_load} {
            set best $name
            set best_load $load
        }
    }
    dict incr shares $best
    incr left -1
}

# A flop whose data comes from another domain or an asynchronous input is a synchronizer's first stage
proc sources {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 24} { return $found }
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            lappend found [list register [$inst getName]]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend found {*}[sources [$input getNet] [expr {$depth + 1}]] }
        }
    }
    return $found
}
proc first_stage {inst clock} {
    foreach source [sources [[$inst findITerm D] getNet] 0] {
        lassign $source kind name
        if {$kind eq "port" && $name in $::env(CDEP_ASYNC_INPUTS)} { return 1 }
        if {$kind eq "register" && [dict exists $::scan_clock $name] && [dict get $::scan_clock $name] ne $clock} { return 1 }
    }
    return 0
}

# Cut each domain into stripes by x, up the west half and down the east half
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Flops by distance from a port, nearest first
proc by_distance {insts bterm} {
    set box [$bterm getBBox]
    set ranked {}
    foreach inst $insts {
        lassign [location $inst] x y
        lappend ranked [list [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}
proc nearest {insts bterm} {
    lindex [by_distance $insts $bterm] 0
}

set ordered {}
foreach name $domain_names {
    set count [dict get $shares $name]
    set flops {}
    foreach inst [dict get $domains $name] {
        lassign [location $inst] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set size [llength $flops]
    for {set i 0} {$i < $count} {incr i} {
        set stripe [lrange $flops [expr {$i * $size / $count}] [expr {($i + 1) * $size / $count - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]

        # Keep each clock gate's flops together, in the order the stripe first meets them, so that
        # a link between two flops leaves its branch of the tree only where one group ends
        set groups {}
        foreach flop [concat $up $down] {
            set inst [lindex $flop 2]
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        lappend ordered [list $name [concat {*}[dict values $groups]]]
    }
}

# The constraints name each chain's clock: hold the stitch to them
if {[info exists ::env(CDEP_CHAIN_CLOCKS)]} {
    set clocks [lmap entry $ordered {lindex $entry 0}]
    if {$clocks ne $::env(CDEP_CHAIN_CLOCKS)} {
        utl::error FLW 944 "chains come out on clocks {$clocks}, the constraints expect {$::env(CDEP_CHAIN_CLOCKS)}"
    }
}

# Stitch, ending no chain on a synchronizer's first stage
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index $base
foreach entry $ordered {
    lassign $entry clock chain
    set length [llength $chain]
    if {$length > $longest} {
        utl::error FLW 941 "chain $index would hold $length flops"
    }

    # Start at the flop nearest the chain's input port and end at the one nearest its output port.
    # The ports' budgets then cover short wires, and the long link into the stripe is a
    # register-to-register path: from a stripe's far end, the partition's chain input took up to
    # 67 ps more than its budget at the top.
    set first [nearest $chain [$block findBTerm "scan_in\[$index\]"]]
    set chain [concat [list $first] [lsearch -all -inline -not -exact $chain $first]]
    set last ""
    foreach candidate [by_distance [lrange $chain 1 end] [$block findBTerm "scan_out\[$index\]"]] {
        if {![first_stage $candidate $clock]} {
            set last $candidate
            break
        }
    }
    if {$last eq ""} {
        utl::error FLW 946 "chain $index has no flop to end on outside a synchronizer's first stage"
    }
    set chain [concat [lsearch -all -inline -not -exact $chain $last] [list $last]]

    # Take the chain's input through a buffer beside its port, as the flow buffers the other inputs.
    # The buffer is a strong one because the chain's first flop can stand far from the port: in
    # flat timing a BUFx2 took 309 ps into 24.5 fF and missed func setup by 32 ps at SS (run signoff-2).
    set port [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] "scan_in_buffer_$index"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $previous
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Drive the port through an inverter on odd chains, since every SDFH stage inverts
    set out [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    set inverted [expr {$length % 2}]
    set master [$db findMaster [expr {$inverted ? "INVx1_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
    set driver [odb::dbInst_create $block $master "scan_out_driver_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out
    lassign [location [lindex $chain end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    puts $report "chain $index clock $clock length $length inverted $inverted"
    puts $report "  [join [lmap inst $chain {$inst getName}] "\n  "]"
    utl::info FLW 942 "chain $index: $length flops on $clock, ends [[lindex $chain end] getName]"
    incr index
}
close $report
utl::info FLW 943 "stitched $total flops into [llength $ordered] chains"

# Buffer the scan enable and the test mode at their ports, which the flow's port buffering skips
# under case analysis. The resize step then lets them go (free_scan_enable.tcl), so that repair
# builds their trees. Free during global placement, the enable's net of several thousand pins
# stopped the placer's timing-driven buffering (RSZ-2008).
foreach name $::env(CDEP_BUFFERED_PORTS) {
    set port [$block findBTerm $name]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_buffered]
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $net
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 945 "$name buffered at its port for [llength $loads] loads"
}
