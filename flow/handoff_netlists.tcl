# Hand-off netlists

source $::env(SCRIPTS_DIR)/util.tcl
set database $::env(RESULTS_DIR)/6_final.odb
set folder $::env(CDEP_HANDOFF)
set name $::env(DESIGN_NAME)

puts "netlists: reading $database"
read_db $database

# Find the cells without signal pins: fill, taps and decaps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[is_physical_only_master $master] || ![has_signal_pins $master]} {
            lappend physical_only [$master getName]
        }
    }
}

# Write the logical netlist without them, as the flow's own
write_verilog -remove_cells $physical_only $folder/$name.v
puts "netlists: wrote $folder/$name.v without [llength $physical_only] physical-only masters"

# Write every cell with its supply pins
write_verilog -include_pwr_gnd $folder/${name}_supply.v
puts "netlists: wrote $folder/${name}_supply.v"
