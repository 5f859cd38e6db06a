# Kit cell models for netlist simulation

# Read the options, the output file and the netlists
set kit_flops [expr {[lindex $argv 0] eq "--kit-flops"}]
if {$kit_flops} { set argv [lrange $argv 1 end] }
lassign $argv output
set netlists [lrange $argv 1 end]
set kit [file join [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7 verilog stdcell]

# Collect the cells that the netlists use
set used {}
foreach netlist $netlists {
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s} $line -> cell vt]} {
            dict set used $cell $vt 1
        }
    }
    close $channel
}
puts "kit cells: [dict size $used] cell types in [llength $netlists] files"

# Split the kit files into primitives and RVT modules
set primitives {}
set modules {}
foreach file [lsort [glob -directory $kit asap7sc7p5t_*_RVT_*.v]] {
    set channel [open $file]
    set kind ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^primitive\s+(\w+)} $line -> name]} {
            set kind primitive
            set text {}
        } elseif {[regexp {^module\s+(\w+)_ASAP7_75t_R\s} $line -> name]} {
            set kind module
            set text {}
        }
        if {$kind eq ""} continue
        lappend text $line
        if {$kind eq "primitive" && [string match endprimitive* $line]} {
            if {![dict exists $primitives $name]} { dict set primitives $name [join $text "\n"] }
            set kind ""
        } elseif {$kind eq "module" && [string match endmodule* $line]} {
            dict set modules $name [join $text "\n"]
            set kind ""
        }
    }
    close $channel
}

# Read the functions of the sequential cells from the kit's Liberty
set liberty [lindex [glob -directory [file join [file dirname [file dirname $kit]] lib NLDM] asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib] 0]
set storage {}
set cell ""
set channel [open $liberty]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\((\w+)_ASAP7_75t_R\)} $line -> cell]} {
        set pin ""
    } elseif {$cell eq ""} {
        continue
    } elseif {[regexp {^\s*pin\s*\((\w+)\)} $line -> pin]} {
    } elseif {[regexp {^\s*(ff|latch)\s*\((\w+),\s*(\w+)\)} $line -> kind state inverse]} {
        dict set storage $cell kind $kind
        dict set storage $cell state $state
        dict set storage $cell inverse $inverse
    } elseif {[regexp {^\s*(clocked_on|next_state|enable|data_in|clear|preset)\s*:\s*"([^"]*)"} $line -> key value]} {
        dict set storage $cell $key $value
    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:\s*"?(\w+)} $line -> value]} {
        dict set storage $cell kind $value
    } elseif {[regexp {^\s*clock_gate_(enable|test|clock)_pin\s*:\s*true} $line -> role]} {
        dict set storage $cell $role $pin
    } elseif {$pin ne "" && [regexp {^\s*(?:state_)?function\s*:\s*"([^"]*)"} $line -> value]} {
        dict set storage $cell function $pin $value
    }
}
close $channel

proc expression {text} {
    set text [string map {! ~ * & + |} $text]
    if {![regexp {^[A-Za-z0-9_ ()~&|^]+$} $text]} { error "unsupported Liberty function '$text'" }
    return $text
}

# Model a sequential cell from its Liberty function, under the kit's port declarations.
# The kit's UDP flops race with the buffers of a clock tree under Verilator, but Icarus
# simulates them correctly, with their X states, when asked for with --kit-flops.
proc sequential {cell vt kit_text} {
    set function [dict get $::storage $cell]
    set lines [list "module ${cell}_ASAP7_75t_$vt [lindex [regexp -inline {\([^)]*\);} $kit_text] 0]"]
    foreach line [split $kit_text "\n"] {
        if {[regexp {^\s*(input|output)\s} $line]} { lappend lines $line }
    }
    switch [dict get $function kind] {
        ff {
            if {[dict exists $function clear] || [dict exists $function preset]} { error "$cell has a clear or preset" }
            set clock [dict get $function clocked_on]
            if {[regexp {^\s*(\w+)\s*$} $clock -> pin]} {
                set edge "posedge $pin"
            } elseif {[regexp {^\s*!\s*(\w+)\s*$} $clock -> pin]} {
                set edge "negedge $pin"
            } else {
                error "$cell is clocked on '$clock'"
            }
            lappend lines "  reg [dict get $function state];" \
                "  wire [dict get $function inverse] = ~[dict get $function state];" \
                "  always @($edge) [dict get $function state] <= [expression [dict get $function next_state]];"
        }
        latch {
            lappend lines "  reg [dict get $function state];" \
                "  wire [dict get $function inverse] = ~[dict get $function state];" \
                "  always @* if ([expression [dict get $function enable]]) [dict get $function state] = [expression [dict get $function data_in]];"
        }
        latch_posedge_precontrol {
            lappend lines "  reg IQ;" \
                "  always @* if (~[dict get $function clock]) IQ = [dict get $function enable] | [dict get $function test];"
        }
        default {
            error "$cell is a [dict get $function kind]"
        }
    }
    dict for {pin value} [dict get $function function] {
        lappend lines "  assign $pin = [expression $value];"
    }
    lappend lines endmodule
    return [join $lines "\n"]
}

# Write each used cell under every threshold voltage that it appears with.
# The kit ships Verilog for its RVT cells alone, and the LVT and SLVT cells have the same functions.
set channel [open $output w]
puts $channel "`timescale 1ns/10ps"
dict for {name text} $primitives {
    puts $channel "$text\n"
}
set missing {}
dict for {cell vts} $used {
    foreach vt [dict keys $vts] {
        if {!$kit_flops && [dict exists $modules $cell] && [string first altos_ [dict get $modules $cell]] >= 0} {
            if {![dict exists $storage $cell] || [catch {sequential $cell $vt [dict get $modules $cell]} text]} {
                lappend missing ${cell}_ASAP7_75t_$vt
                continue
            }
            puts $channel "$text\n"
        } elseif {[dict exists $modules $cell]} {
            regsub {_ASAP7_75t_R\s} [dict get $modules $cell] "_ASAP7_75t_$vt " text
            puts $channel "`celldefine\n$text\n`endcelldefine\n"
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            puts $channel "module ${cell}_ASAP7_75t_$vt;\nendmodule\n"
        } else {
            lappend missing ${cell}_ASAP7_75t_$vt
        }
    }
}
close $channel

if {[llength $missing]} {
    puts "kit cells: no model for [join $missing {, }]"
    exit 1
}
puts "kit cells: wrote $output"
