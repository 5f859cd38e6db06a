# Before the top's final report

source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] rails.tcl]
