# Constraints of one mode as the timer reads them

# Slow corner views, the final database and its wires
set corner SS
source [file join [file dirname [info script]] handoff_libraries.tcl]
puts "Handoff: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints against the built tree
# The port budgets refer to a register near the mean clock arrival, which the wires decide. The constraints set the
# output loads, so the wires are read once more after them.
set ::clock_tree_built 1
puts "Handoff: reading the $::env(HANDOFF_MODE) constraints $::env(HANDOFF_MODE_SDC)"
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Write them out as the timer holds them
puts "Handoff: writing $::env(HANDOFF_OUT_SDC)"
write_sdc -no_timestamp $::env(HANDOFF_OUT_SDC)
