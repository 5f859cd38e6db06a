# Partition outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization $::env(CDEP_UTILIZATION)
set growth $::env(CDEP_GROWTH)
set margin $::env(CDEP_MARGIN)
set row 0.270
set site 0.054
set track 0.048

# Sum cell area at the scan flops' size
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set area [expr {$width * [$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width [expr {$macro_width + $width}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Size the core for the target utilization after tree and repair growth
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set height [expr {(6.0 * $margin + sqrt(36.0 * $margin * $margin - 8.0 * (4.0 * $margin * $margin - $core_area))) / 4.0}]
set height [expr {2.0 * $margin + ceil(($height - 2.0 * $margin) / (2 * $row)) * 2 * $row}]
set lcm [expr {$site * 8}]
set width [expr {ceil(2.0 * $height / $lcm) * $lcm}]

# Keep the bank row and its six channels inside the core
set row_width [expr {$macro_width + 6 * 8.0 + 2.0 * $margin}]
if {$width < $row_width} {
    utl::warn FLW 901 "outline widened from $width to hold the bank row"
    set width [expr {ceil($row_width / $lcm) * $lcm}]
}

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 900 [format "outline: %d flops, cells %.0f um2 as scan, macros %.0f um2, growth %.2f, die %.3f x %.3f um" \
    $flops $cell_area $macro_area $growth $width $height]
