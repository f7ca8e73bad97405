# Port path report

source [file join [file dirname [info script]] report_common.tcl]

# Read the layout and timing at the slow corner
report_read_timing [list SS] [report_setting REPORT_DEF]
puts "Parasitics $::report_parasitics"
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Place of a pin or port, in um
proc pin_place {pin} {
  set name [get_full_name $pin]
  set term [sta::sta_to_db_pin $pin]
  if {$term ne "NULL"} {
    lassign [$term getAvgXY] found x y
  } else {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

# Describe the worst path of a search: slack, cells, buffers and the Manhattan distance that its nets span
proc describe_path {label path_ends} {
  if {![llength $path_ends]} {
    report_stop "no path found for $label"
  }
  set path_end [lindex $path_ends 0]
  set path [$path_end path]

  # Take the data part alone, from the launching register's output or the input port to the end
  set pins [lreverse [$path pins]]
  set first 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[regexp {/CLK$} [get_full_name [lindex $pins $index]]]} { set first [expr {$index + 1}] }
  }
  set pins [lrange $pins $first end]
  set start [get_full_name [lindex $pins 0]]
  set end [get_full_name [lindex $pins end]]
  set cells {}
  set buffers 0
  set wire 0.0
  set previous {}
  foreach pin $pins {
    lassign [pin_place $pin] x y
    if {[get_property $pin direction] ne "output" && [llength $previous]} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    lappend cells $master
    if {[regexp {^(BUF|HB|INV)} $master]} { incr buffers }
  }
  set slack [expr {[$path_end slack] * 1e12}]
  lappend ::lines [format "%-34s slack %8.1f ps, %2d cells (%d buffers and inverters), %6.1f um from pin to pin, from %s to %s" \
    $label $slack [llength $cells] $buffers $wire $start $end]
  lappend ::lines "  cells: [join $cells { }]"
}

# Worst path through each port group
set lines {}
foreach {label direction pattern} {
  "west inputs (x_in)" input x_in_*
  "south inputs (obs_in)" input obs_in_*
  "north inputs (ring_in)" input ring_in_*
  "east outputs (y_out)" output y_out_*
  "north outputs (ring_out)" output ring_out_*
} {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} { report_stop "no port matches $pattern" }
  if {$direction eq "input"} {
    set path_ends [find_timing_paths -from $ports -path_delay max -group_path_count 1 -sort_by_slack]
  } else {
    set path_ends [find_timing_paths -to $ports -path_delay max -group_path_count 1 -sort_by_slack]
  }
  if {[catch {describe_path $label $path_ends} message]} { puts $::errorInfo; exit 1 }
}

# Worst path into the output register
set registers [get_cells -quiet -of_objects [get_fanin -to [get_ports y_out_*] -startpoints_only -flat]]
if {![llength $registers]} { report_stop "no register drives y_out" }
set data_pins [get_pins -quiet -of_objects $registers -filter "name == D"]
describe_path "into the output register" [find_timing_paths -to $data_pins -path_delay max -group_path_count 1 -sort_by_slack]

report_finish "Port paths at SS, $::report_parasitics" $lines "the worst path of every port group and into the output register"
