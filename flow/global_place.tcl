# Scan stitch and spare cells

source [file join [file dirname [info script]] scan_stitch.tcl]

# Insert the spare cells after the stitch, so that no chain takes one
if {[info exists ::env(DPD_SPARES)] && $::env(DPD_SPARES) eq "1"} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}
