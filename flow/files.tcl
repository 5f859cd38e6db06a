# Synthesis source list

package require json

lassign $argv design root

set channel [open $design]
set description [json::json2dict [read $channel]]
close $channel

foreach path [dict get $description files] {
    if {[string match *rtl/models/* $path]} continue
    puts [file join $root $path]
}
