# Via resistance for extraction

# Give each cut layer the platform's via resistance
# The technology LEF gives the cuts no resistance, and OpenROAD's extraction then leaves every via at 0 ohm. The
# platform's RC settings give each via layer's resistance in kilohm, as the timing libraries count it.
proc set_cut_resistance {platform} {
  set path [file join $platform setRC.tcl]
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set count 0
  foreach line $lines {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} continue
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      error "$path gives a resistance to $name, which is no cut layer of the technology"
    }
    set ohms [expr {$kilohms * 1000.0}]
    $layer setResistance $ohms
    puts "Cut resistance: $name [format %.1f $ohms] ohm"
    incr count
  }
  if {$count < 8} {
    error "$path gives $count via resistances, not one for each of V1 to V8 at least"
  }
}
