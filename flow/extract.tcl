# Parasitics of a routed layout

# Read the layout
# The router's own extraction read the test mode's hold between the two clock trees up to 6 ps better than
# OpenROAD's extraction, which the sign-off uses, so the ECO times the wires that OpenROAD extracts from the DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DPD_DEF)

# Extract with the vias' resistance
source [file join [file dirname [info script]] cut_resistance.tcl]
set_cut_resistance $platform
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(DPD_SPEF)
