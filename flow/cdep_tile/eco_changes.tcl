# The partition's own changes to its routed database, which need no routing

source [file join [file dirname [info script]] pdn_eco.tcl]
source [file join [file dirname [info script]] slew_eco.tcl]
