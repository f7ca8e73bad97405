# Clock arrival queries

# Clock arrival at a pin
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock edge reaches [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

# Corner names
proc corner_names {} {
  lmap scene [sta::scenes] { $scene name }
}

# Registers and their clock ports
proc register_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    lappend found [$inst getName] [get_pins "[$inst getName]/CLK"] [clock_port [$inst findITerm CLK]]
  }
  return $found
}

# Find the port registers
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set name [$bterm getName]
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*|scan_out.*)$} $name]} continue
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[$bterm getIoType] eq "INPUT"} {
        foreach load [net_loads $net] {
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^SDF} $master] && [[$load getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      } else {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
          dict set found [$inst getName] 1
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  dict keys $found
}
