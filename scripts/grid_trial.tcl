# Top grid trial on the placed database

# The flow's own drop analysis (PSM) on the placed top, fed at the bump points, with each
# partition drawing its power at its instance and every other cell idle except the seam buffers.
# It judges a grid change before routing; it is an estimate, not the sign-off figure.
set database [expr {[info exists ::env(CDEP_DATABASE)] ? $::env(CDEP_DATABASE) : "$::env(RESULTS_DIR)/3_place.odb"}]
set partition_watts [expr {$::env(CDEP_PARTITION_MW) / 1000.0}]
set seam_watts [expr {$::env(CDEP_SEAM_MW) / 1000.0}]
set out $::env(CDEP_TRIAL_DIR)
file mkdir $out
puts "grid trial: $database, partitions at $::env(CDEP_PARTITION_MW) mW, seam buffers at $::env(CDEP_SEAM_MW) mW"

# Load the placed top with the platform's resistances
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CDEP_FLOW_DIR)/cdep_top/layer_rc.tcl
source $::env(CDEP_FLOW_DIR)/cdep_top/rails.tcl

# Set each instance's power
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "cdep_tile"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
        lappend partitions [$inst getName]
    } elseif {$master eq "fakeram_256x64"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $seam_watts
    } else {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}

# Write the bump feed points as voltage sources, VDD at the kit's nominal 0.7 V
set supply 0.7
set file [open $::env(CDEP_POWER_SOURCES)]
set text [read $file]
close $file
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    if {![regexp -line "^sources\\.$net = (.*)\$" $text -> points]} {
        utl::error FLW 994 "no feed points of $net in $::env(CDEP_POWER_SOURCES)"
    }
    set file [open $out/$net.vsrc w]
    foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $file "$x,$y,0.4,$volts"
    }
    close $file
}

# Solve each net and report the drop at each partition
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
    set file [open $out/$net.voltage.csv]
    while {[gets $file line] >= 0} {
        set field [split $line ,]
        if {[lindex $field 0] ni $partitions} continue
        set volts [lindex $field 5]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        puts [format "grid trial: %s %s %.2f mV (%.3f%%) at (%s, %s)" $net [lindex $field 0] \
            [expr {1000 * $drop}] [expr {100 * $drop / $supply}] [lindex $field 3] [lindex $field 4]]
    }
    close $file
}
