# Ballarat-DPD layout constraints

# Time the functional mode with scan enable free, so that repair also sees the shift paths.
set ::scan_en_free 1
source [file join $::env(DPD_CONSTRAINTS) func.sdc]
