# Supply check after the grid

source [file join [file dirname [info script]] checks.tcl]
check_supplies -floorplanning
