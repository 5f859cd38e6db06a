# Far clock sinks

# The tree builder can leave a register on a leaf net whose buffer stands far away: five of the
# drain's port registers at x = 6 um hung on a leaf buffer at x = 101 um, and their clock slew
# reached 105 ps at TT against 60. A register more than 30 um from its leaf buffer moves to the
# nearest leaf buffer at the same depth below the same gate, if that one is less than half as far.

set reach 30.0
set dbu [$block getDbUnitsPerMicron]

# The leaf buffers below each gate or root, by depth
source [file join [file dirname [info script]] tree_shared.tcl]
proc branch_of {buffer} {
    set depth 0
    set inst $buffer
    while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]] && $depth < 64} {
        set inst [clock_driver [[$inst findITerm A] getNet]]
        incr depth
    }
    return [list [expr {$inst eq "" ? "port" : [$inst getName]}] $depth]
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$registers} { dict lappend leaves [branch_of $driver] $driver }
}

# Each register or clock gate more than a distance from its leaf buffer, walking the leaves as
# they stand, so that a sink moved to a later leaf is met there again. The body runs in the
# caller with buffers (the leaves of the branch), buffer, net (its output), iterm (the sink's
# clock pin), x, y, buffer_x, buffer_y and distance (um) set.
proc foreach_far_sink {leaves limit body} {
    upvar 1 buffers buffers buffer buffer net net iterm iterm x x y y buffer_x buffer_x \
        buffer_y buffer_y distance distance
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {branch buffers} $leaves {
        foreach buffer $buffers {
            set net [[$buffer findITerm Y] getNet]
            lassign [box_center [$buffer getBBox]] buffer_x buffer_y
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
                lassign [box_center [$iterm getBBox]] x y
                set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
                if {$distance <= $limit} continue
                uplevel 1 $body
            }
        }
    }
}

# Move each far register to a nearer leaf of its branch
set moved 0
foreach_far_sink $leaves $reach {
    set best ""
    set best_distance $distance
    foreach other $buffers {
        if {$other eq $buffer} continue
        lassign [box_center [$other getBBox]] other_x other_y
        set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
        if {$other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
        }
    }
    if {$best eq "" || $best_distance > $distance / 2} continue
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "%s: from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] [$buffer getName] \
        $distance [$best getName] $best_distance]
    incr moved
}
utl::info FLW 999 "$moved clock sinks moved to nearer leaf buffers"

# A register or clock gate still more than 60 um from its leaf buffer, with no leaf of its
# branch nearer, gets a buffer of its own. The core reset synchronizer's first stage stands at
# the west edge beside rst_n, 100 um from the nearest leaf of its branch, and its clock slew
# reached 91.3 ps at TT against 60 (run signoff-7); the gates that the split above moved to their
# registers' middle stand up to 135 um from theirs.
# - A register gets a BUFx12 beside it, fed from its leaf buffer's input, so that it keeps the
#   tree's depth: at the placement estimate of the tree in trial top-fix-3 this took the first
#   stage from 85.9 ps of slew to 18.6 ps and moved it 5.5 ps later. A BUFx4 halfway moved it
#   32 ps later, and the port-skew step then took it back to its leaf.
# - A gate gets a BUFx4 halfway along its clock wire, which halves each wire; the gates are
#   balanced after this step.
set far 60.0
set repeated 0
foreach_far_sink $leaves $far {
    set inst [$iterm getInst]
    set name [own_buffer_name clock_repeater [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        add_stage $net [list $iterm] BUFx4_ASAP7_75t_L \
            [list [expr {($x + $buffer_x) / 2}] [expr {($y + $buffer_y) / 2}]] $name
        set how "repeated halfway"
    } else {
        add_stage [[$buffer findITerm A] getNet] [list $iterm] [[$buffer getMaster] getName] [list $x $y] $name
        set how "given a buffer of its own"
    }
    puts [format "%s: %.1f um from %s, %s" [$inst getName] $distance [$buffer getName] $how]
    incr repeated
}
utl::info FLW 993 "$repeated far clock sinks given a buffer"
