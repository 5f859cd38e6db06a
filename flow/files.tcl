# Synthesis source list

package require json

set hardened [lassign $argv design root]

set channel [open $design]
set description [json::json2dict [read $channel]]
close $channel

# Leave out the macro models and the files that define hardened blocks, which come from Liberty
foreach path [dict get $description files] {
    if {[string match *rtl/models/* $path]} continue
    set file [file join $root $path]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set defines 0
    foreach module $hardened {
        if {[regexp "(^|\\n)\\s*module\\s+$module\\M" $text]} { set defines 1 }
    }
    if {!$defines} { puts $file }
}
