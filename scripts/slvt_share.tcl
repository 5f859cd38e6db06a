# SLVT share

set limit 28.0
set partitions 4

# Count the standard cells of a database, physical-only cells aside
proc count_cells {database} {
    puts "slvt_share: reading $database"
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set cells 0
    set slvt 0
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set name [$master getName]
        if {![string match *_ASAP7_75t_* $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {[string match *_SL $name]} { incr slvt }
    }
    odb::dbDatabase_destroy $db
    return [list $cells $slvt]
}

proc share {slvt cells} {
    return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

# Count both levels
set failures {}
foreach level {cdep_tile cdep_top} variable {CHECK_TILE_DB CHECK_TOP_DB} {
    set database $::env($variable)
    if {![file exists $database]} {
        puts "slvt-share FAIL: no database $database"
        exit 1
    }
    lassign [count_cells $database] cells slvt
    if {$cells == 0} {
        puts "slvt-share FAIL: no standard cells in $database"
        exit 1
    }
    dict set counts $level [list $cells $slvt]
    puts [format "slvt_share: %-9s %6d cells, %6d SLVT, %5.1f%%" $level $cells $slvt [share $slvt $cells]]
    if {[share $slvt $cells] > $limit} { lappend failures [format "%s %.1f%%" $level [share $slvt $cells]] }
}

# Add up the block, the top's own cells and four partitions
lassign [dict get $counts cdep_tile] tile_cells tile_slvt
lassign [dict get $counts cdep_top] top_cells top_slvt
set cells [expr {$top_cells + $partitions * $tile_cells}]
set slvt [expr {$top_slvt + $partitions * $tile_slvt}]
puts [format "slvt_share: %-9s %6d cells, %6d SLVT, %5.1f%% (top and %d partitions)" block $cells $slvt [share $slvt $cells] $partitions]
if {[share $slvt $cells] > $limit} { lappend failures [format "block %.1f%%" [share $slvt $cells]] }

if {[llength $failures]} {
    puts "slvt-share FAIL: [join $failures {, }] SLVT, above $limit%"
    exit 1
}
puts "slvt-share PASS"
