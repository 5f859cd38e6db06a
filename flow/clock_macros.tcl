# Macro clock pins off the tree

set_wire_rc -clock -layer M5

# Detach the clock pins of SRAMs and partitions, since the tree builder would put them on a macro tree of their own.
# The clock step hangs them back on the register tree.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(CDEP_MACRO_CLOCK_PINS)} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "detached [llength $::macro_clocks] macro clock pins"
