# Timing model of one corner

# Corner views, one corner a session
set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] handoff_libraries.tcl]

# Final database and the shipped wires
# These are the sign-off run's parasitics, so that the model times the wires that the sign-off timed.
puts "Handoff: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
puts "Handoff: reading $::env(HANDOFF_SPEF)"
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
write_timing_model -library_name $::env(HANDOFF_TOP)_$corner -cell_name $::env(HANDOFF_TOP) $::env(HANDOFF_LIB)
