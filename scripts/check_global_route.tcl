# Global route gate

# Stop before detailed routing on any overflow, or on timing that global routing left far from met.
set setup_floor [expr {[info exists ::env(CDEP_GRT_SETUP_FLOOR)] ? $::env(CDEP_GRT_SETUP_FLOOR) : -25.0}]
set hold_floor [expr {[info exists ::env(CDEP_GRT_HOLD_FLOOR)] ? $::env(CDEP_GRT_HOLD_FLOOR) : -5.0}]

set path [lindex $argv 0]
puts "judging global route from $path"
if {![file exists $path]} {
    puts "FAIL  no global route figures in $path"
    exit 1
}
set file [open $path]
set figures [dict create {*}[read $file]]
close $file

set failed 0
foreach {key floor} [list overflow 0 setup_ps $setup_floor hold_ps $hold_floor] {
    if {![dict exists $figures $key]} {
        puts "FAIL  $key is missing"
        set failed 1
        continue
    }
    set value [dict get $figures $key]
    if {$key eq "overflow"} {
        set bad [expr {$value > 0}]
    } else {
        set bad [expr {$value < $floor}]
    }
    puts [format "%-5s %-9s %8s  (limit %s)" [expr {$bad ? "FAIL" : "ok"}] $key $value $floor]
    if {$bad} { set failed 1 }
}
exit $failed
