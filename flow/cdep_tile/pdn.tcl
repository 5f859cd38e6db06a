# Partition power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps at the platform's own pitches, M7 straps as the supply pins.
# Straps twice as far apart left the partition at 1.7% of static drop, most of it along
# the rails and along the banks' M4 rails between two M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513

# M7 carries no signal here, so it is filled with straps of the widest width in its width table
# (0.544 um) at 0.096 um spacing, 42.5% of the layer for each net. These straps are the supply
# pins, and the top's current runs along them to the banks. With one strap of each net every
# 10.8 um the top dropped 2.5%. The pattern is centred on the core.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m7_pitch 1.28
set m7_span [expr {2 * 0.544 + 0.096}]
set m7_offset [expr {round(500 * fmod($core_width - $m7_span, $m7_pitch)) / 1000.0}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts for the deck's 45 nm rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Banks: their M4 rails meet the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
