# Hand-off parasitics

set database $::env(RESULTS_DIR)/6_final.odb
set folder $::env(CDEP_HANDOFF)
set name $::env(DESIGN_NAME)

puts "parasitics: reading $database"
read_db $database

# Extract once, since the kit's rules hold a single model that every corner shares
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Write the wires under each corner's name
foreach corner $::env(CDEP_CORNERS) {
    write_spef $folder/${name}_$corner.spef
    puts "parasitics: wrote $folder/${name}_$corner.spef"
}
