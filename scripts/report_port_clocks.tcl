# Port register clock report

source [file join [file dirname [info script]] report_common.tcl]

# Read the layout and timing
set corner [report_setting REPORT_CORNER]
set def [report_setting REPORT_DEF]
report_read_timing [list $corner] $def
puts "Parasitics $::report_parasitics"

# Registers and their clock pins
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
  dict set registers [get_full_name $cell] $pin
}
puts "[dict size $registers] registers"

# Find the port registers
set groups {
  x_in input {x_in_*}
  obs_in input {obs_in_*}
  y_out output {y_out_*}
  ring_in input {ring_in_*}
  ring_out output {ring_out_*}
}
set sinks [dict create]
foreach {group direction pattern} $groups {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    report_stop "no port matches $pattern"
  }
  if {$direction eq "input"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name] && $name ni $found} {
      lappend found $name
    }
  }
  if {![llength $found]} {
    report_stop "no register found on the $group ports"
  }
  dict set sinks $group $found
  puts "$group: [llength $ports] ports, [llength $found] registers"
}

# Collect the port arrivals
set arrivals [dict create]
set lines [list "Layout: $def" "Corner: $corner" "Parasitics: $::report_parasitics" \
  "Arrival: clock arrival at the register's clock pin, midway between early and late, in ps" "" \
  [format "%-9s %-9s %9s %9s %9s %9s" group clock registers earliest mean latest]]
foreach {group direction pattern} $groups {
  set values {}
  foreach name [dict get $sinks $group] {
    set pin [dict get $registers $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      report_fail "$name has [llength $clocks] clocks at its clock pin"
      continue
    }
    set clock [get_name [lindex $clocks 0]]

    set arrival [report_arrival $pin]
    if {$arrival eq ""} {
      report_fail "$name has no clock arrival"
      continue
    }
    dict lappend arrivals $clock $arrival
    lappend values $arrival
  }
  if {[llength $values]} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-9s %-9s %9d %9.1f %9.1f %9.1f" $group $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}

# Check the port register skew
set skew_limit 30.0
lappend lines "" [format "%-9s %9s %9s %9s %9s %9s %12s" clock registers earliest mean latest skew "off mean"]
foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    report_fail "no port register of $clock has an arrival"
    continue
  }
  set values [dict get $arrivals $clock]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$latest - $earliest}]
  set off_mean [expr {max($latest - $mean, $mean - $earliest)}]
  set line [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f %12.1f" $clock [llength $values] $earliest $mean $latest $skew $off_mean]
  lappend lines $line
  puts "Port registers: $line"
  if {$skew > $skew_limit} {
    report_fail [format "%s skew at the port registers is %.1f ps at %s, above %.0f ps" $clock $skew $corner $skew_limit]
  } else {
    puts [format "PASS: %s skew at the port registers %.1f ps at %s" $clock $skew $corner]
  }
}

# Check the SRAM clock lead
set lead_limit 45.0
lappend lines "" "SRAM lead: earliest driving register less the SRAM clock pin, in ps" \
  [format "%-36s %9s %9s %9s %9s" SRAM clock drivers earliest lead]
set srams [get_cells -filter "is_memory" *]
if {![llength $srams]} {
  report_fail "no SRAM found"
}
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_pin [get_pins -of_objects $sram -filter "is_register_clock"]
  set inputs [get_pins -of_objects $sram -filter "direction == input && !is_register_clock"]
  if {[llength $clock_pin] != 1 || ![llength $inputs]} {
    report_fail "$name has [llength $clock_pin] clock pins and [llength $inputs] inputs"
    continue
  }
  set sram_arrival [report_arrival $clock_pin]
  if {$sram_arrival eq ""} {
    report_fail "$name has no clock arrival"
    continue
  }
  set driver_arrivals {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set driver [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $registers $driver]} continue
    set arrival [report_arrival [dict get $registers $driver]]
    if {$arrival eq ""} {
      report_fail "$driver, which drives $name, has no clock arrival"
      continue
    }
    lappend driver_arrivals $arrival
  }
  if {![llength $driver_arrivals]} {
    report_fail "no register drives $name"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$driver_arrivals]
  set lead [expr {$earliest - $sram_arrival}]
  set line [format "%-36s %9.1f %9d %9.1f %9.1f" $name $sram_arrival [llength $driver_arrivals] $earliest $lead]
  lappend lines $line
  puts "SRAM: $line"
  if {$corner eq "FF" && $lead < $lead_limit} {
    report_fail [format "%s is clocked %.1f ps ahead of its earliest driving register at FF, less than %.0f ps" $name $lead $lead_limit]
  }
}
if {$corner ne "FF"} {
  lappend lines "The SRAM lead is held to $lead_limit ps at FF only, and shown here for reference."
}
report_finish "Port register clocks at $corner" $lines
