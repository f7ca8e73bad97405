# Timing model and parasitics of one corner

# Corner views, one corner a session
set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] handoff_libraries.tcl]

# Final database
puts "Handoff: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)

# Extract the routed wires
# The kit's rules hold a single model, so this corner's wires take model 0 like every other corner's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# Constraints without the input drivers
# The model would count the clock port's driver into every arc, so its constraints leave set_driving_cell out.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Read the wires again, since the constraints set the output loads
read_spef $::env(HANDOFF_SPEF)

# Timing model
puts "Handoff: writing the $corner model"
write_timing_model -library_name ballarat_dpd_$corner -cell_name ballarat_dpd $::env(HANDOFF_LIB)
