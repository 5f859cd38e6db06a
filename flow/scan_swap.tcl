# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin, keeping name, nets and drive
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
}
foreach flop $flops {
    lassign $flop inst scan_name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
}
utl::info FLW 930 "swapped [llength $flops] flops for scan flops"

# Open the clock gates on scan_en
set gates 0
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $enable} {
        $pin disconnect
        $pin connect $enable
        incr rewired
    }
}
utl::info FLW 931 "$gates clock gates on scan_en, $rewired rewired"

# Leave no plain flop behind
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF|^DHL|^DLL} $master]} {
        utl::error FLW 932 "[$inst getName] ($master) has no scan twin"
    }
}
