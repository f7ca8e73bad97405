# Netlist, parasitics and constraints read back

source [file join [file dirname [info script]] handoff_check.tcl]
set corner [handoff_setting HANDOFF_CORNER]
set mode [handoff_setting HANDOFF_MODE]
set work [handoff_setting HANDOFF_WORK]
set top [handoff_setting HANDOFF_TOP]

# Cell views of the corner and the netlist
source [file join [file dirname [info script]] handoff_libraries.tcl]
set netlist [handoff_input HANDOFF_NETLIST]
puts "Handoff check: reading $netlist"
read_verilog $netlist
if {[catch {link_design $top} message] || ![llength [get_ports -quiet *]]} {
  handoff_stop "the netlist does not link: $message"
}
puts "Handoff check: [llength [get_cells *]] instances, [llength [get_nets *]] nets"

# Every instance has a Liberty view
# Taps, fill and decaps have none, and the timer links them as black boxes, so this finds any left in the netlist.
set masters [dict create]
foreach inst [get_cells *] {
  dict incr masters [get_property $inst ref_name]
}
set missing 0
dict for {master count} $masters {
  if {![llength [get_lib_cells -quiet */$master]]} {
    handoff_fail "$count instances of $master, which has no Liberty view"
    incr missing
  }
}
puts "Handoff check: [dict size $masters] cell types, $missing of them without a Liberty view"

# Ports bit by bit
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}
handoff_write_pairs [file join $work ports_netlist_${mode}_$corner.txt] $ports
puts "Handoff check: [dict size $ports] ports"

# Constraints that stand alone, with no file sourced and no path into this machine
set constraints [handoff_input HANDOFF_SDC]
set handle [open $constraints]
set written [read $handle]
close $handle
set number 0
set faults 0
foreach line [split $written \n] {
  incr number
  if {[regexp {^\s*source\M} $line]} {
    handoff_fail "line $number of $constraints sources a file: $line"
    incr faults
  } elseif {[regexp {(^|[\s\{\["'=])/[A-Za-z0-9_.]} $line]} {
    handoff_fail "line $number of $constraints holds an absolute path: [string range $line 0 120]"
    incr faults
  }
}
puts "Handoff check: $number lines of $constraints, $faults of them sourcing a file or naming an absolute path"

# Constraints, then the parasitics, since the constraints set the output loads
puts "Handoff check: reading the $mode constraints $constraints"
set text [handoff_capture {read_sdc $constraints}]
foreach line [split $text \n] {
  if {[string match -nocase *warning* $line]} {
    handoff_fail "constraints: $line"
  }
}
set parasitics [handoff_input HANDOFF_SPEF]
puts "Handoff check: reading $parasitics"
read_spef $parasitics

# Every driver with a load has extracted wires
# The unannotated ones must be outputs that drive nothing, such as unused SRAM read bits and carry outputs.
set text [handoff_capture {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set loaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    handoff_fail "unannotated driver $name is not in the netlist"
    continue
  }
  incr unannotated
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
    handoff_fail "driver $name has loads but no extracted wires"
    incr loaded
  }
}
puts "Handoff check: $unannotated drivers without wires, $loaded of them with a load"

# Constraint checks that sign-off also holds clean, unconstrained endpoints among them
set text [handoff_capture {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks}]
if {[string trim $text] ne ""} {
  puts $text
  foreach line [split $text \n] {
    if {[string match Warning* $line] || [string match Error* $line]} {
      handoff_fail "check_setup in the $mode mode: $line"
    }
  }
  handoff_fail "check_setup reports constraint faults in the $mode mode"
}

# Slack of the hand-off set, for the summary beside sign-off's figures
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Handoff check: %s mode at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]
set figures [dict create setup_ps $setup hold_ps $hold]

# Endpoint of each worst slack, by which the summary matches it to the sign-off's
foreach {check side} {setup max hold min} {
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$end eq ""} {
    handoff_fail "no $check path in the $mode mode at $corner"
    continue
  }
  set slack [get_property $end slack]
  if {abs($slack - [dict get $figures ${check}_ps]) > 0.01} {
    handoff_fail [format "the worst %s path has %.2f ps, the worst %s slack %.2f ps" $check $slack $check [dict get $figures ${check}_ps]]
    continue
  }
  set endpoint [get_full_name [get_property $end endpoint]]
  dict set figures ${check}_endpoint $endpoint
  puts [format "Handoff check: worst %s path in the %s mode at %s ends at %s" $check $mode $corner $endpoint]
}

# Minimum input delay of each scan input and its clock, as written
set delays [dict create]
foreach line [split [string map [list "\\\n" " "] $written] \n] {
  if {[regexp {^set_input_delay\s+(-?[0-9.]+)\s.*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(scan_in\[[0-9]+\])\}\]\s*$} $line -> value clock port]
      && ![string match {* -max *} $line]} {
    dict set delays $port $clock $value
  }
}

# Hold at each scan input and the earliest arrival that it allows
# The earliest arrival is the minimum input delay less the hold slack, and counts from the clock arrival at the
# reference register, as the input delay does.
if {[llength [get_ports -quiet {scan_in[*]}]] != 8} {
  handoff_fail "the netlist has [llength [get_ports -quiet {scan_in[*]}]] scan inputs, not 8"
}
for {set index 0} {$index < 8} {incr index} {
  set port "scan_in\[$index\]"
  set ends [find_timing_paths -from [get_ports $port] -path_delay min -sort_by_slack]
  if {![llength $ends]} {
    handoff_fail "$port has no timed hold path in the $mode mode"
    continue
  }
  set end [lindex $ends 0]
  set clock [get_name [get_property $end startpoint_clock]]
  if {![dict exists $delays $port $clock]} {
    handoff_fail "$port has no minimum input delay against $clock in $constraints"
    continue
  }
  set slack [get_property $end slack]
  set earliest [expr {[dict get $delays $port $clock] - $slack}]
  dict set figures scan_in_${index}_clock $clock
  dict set figures scan_in_${index}_min_delay_ps [dict get $delays $port $clock]
  dict set figures scan_in_${index}_hold_ps $slack
  dict set figures scan_in_${index}_earliest_ps $earliest
  puts [format "Handoff check: %s against %s, %s mode at %s, hold slack %.1f ps into %s, minimum input delay %.1f ps,\
    earliest arrival %.1f ps from the reference register's clock" $port $clock $mode $corner $slack [get_full_name [get_property $end endpoint]] \
    [dict get $delays $port $clock] $earliest]
}
handoff_write_pairs [file join $work figures_netlist_${mode}_$corner.txt] $figures

handoff_finish "netlist, parasitics and $mode constraints at $corner"
