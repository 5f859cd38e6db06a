# Macro clock pins off the tree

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
