# Procedures shared by the tree step and the ECO step

# Core-clock arrivals at registers and the registers at the ports (balance_gates.tcl,
# port_skew.tcl, vt_eco.tcl), the driver of a clock net (clock_sinks.tcl, vt_eco.tcl), and the
# shift mode with its hold clock (shift_hold.tcl, vt_eco.tcl), and the names of the clock buffers
# that the tree step adds for one register (clock_sinks.tcl, port_skew.tcl, vt_eco.tcl).
# Procedures only: sourcing it again changes nothing.

# The instance that drives a net, or "" if none does
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The clock buffers that the tree step adds for one register are named for it, one kind each:
# clock_repeater (clock_sinks.tcl: a far register's own buffer) and port_skew (port_skew.tcl: a
# port register's delay stage). Later steps find them by these names.
proc own_buffer_name {kind register} {
    return "${kind}_[regsub -all {[^A-Za-z0-9_]} $register _]"
}
proc is_own_buffer {kind inst} {
    string match ${kind}_* [$inst getName]
}

# Shift mode (1) or functional mode (0), as the shift mode's constraints set it by case analysis
proc shift_mode {on} {
    set_case_analysis $on [get_ports test_mode]
    set_case_analysis $on [get_ports scan_en]
}

# In shift mode scan_clk clocks both domains as one clock: a clock of its own on the port times
# the paths between them for hold, kept apart from the functional clocks
proc shift_hold_clock {} {
    create_clock -name shift_hold -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks shift_hold]
    set_clock_uncertainty -hold 8 [get_clocks shift_hold]
    set_clock_groups -name shift_hold_alone -asynchronous -group [get_clocks shift_hold] -group [get_clocks {clk ring_clk}]
}
proc register_arrival {pin} {
    dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [register_arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}

# Find the core clock's registers at the ports from the timed paths through them, leaving out
# the clocks and the test controls
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode}} { lappend inputs $port }
    }
    set pins {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [$end pin]
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $end startpoint]
    }
    set found {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set sta_pin [sta::find_pin [$clock_pin getName]]
        if {![dict exists [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] clk]} continue
        dict set found [$inst getName] $sta_pin
    }
    return $found
}

proc port_mean {registers} {
    mean_arrival [dict values $registers]
}
