# Placement parasitics of a database

# Estimate the wires from placement with the platform's layer RC
set database $::env(CHECK_DATABASE)
puts "parasitics: estimating $database from placement"
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
puts "parasitics: wrote $::env(CHECK_SPEF)"
