# ECO 2: clip hold in metal, from the spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_0_start.odb eco2_0_start.sdc
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
set ::scan_label "ECO 2"
set ::scan_keep_hops 1
source [file join [file dirname [info script]] eco1_scan.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Flip-flops: role, domain, the start register that it stands beside, and the register of the patched RTL that it
# stands for
# Name each output net REGISTER_n, because a spare flip-flop has only QN and the sign-off takes a net that bears a
# register's own name for that register's value.
set flops {
  ring_bit ring u_ring.freeze           u_ring.clip_hold
  copy     clk  u_cdc.freeze            u_cdc.clip_hold
  held     clk  u_update.stage_valid[0] u_update.held
}

# Gates: role, domain, master, inputs and what the output drives
# The copy's data comes from the ring-side bit through two spare buffers, because the test mode times that path
# between the two clocks with 20 ps more hold uncertainty. In the trial round it missed hold at FF by 0.3 ps without
# them, and met it with 11.2 ps through one, under the ECO's margin of 12 ps.
# A source is net:ROLE (a start net that flow/eco2_nets.py found by its function), pin:REGISTER/PIN (the start net on
# that pin), flop:ROLE (a new flip-flop's output) or new:ROLE (a new gate's output). The output drives flop:ROLE's data pin or takes over start pins.
set gates {
  ring_select      ring AOI22 {A1 flop:ring_bit A2 net:freeze_write_n B1 net:in_data_1_n B2 net:freeze_write} {}
  ring_select_n    ring INV   {A new:ring_select} {}
  ring_next        ring NOR2  {A net:ring_reset B new:ring_select_n} {flop:ring_bit}
  freeze_address_n ring NAND2 {A net:address_low_zero B net:address_freeze_high} {}
  freeze_read      ring NOR2  {A new:freeze_address_n B net:not_reading} {}
  freeze_read_n    ring INV   {A new:freeze_read} {}
  read_1_before_n  ring INV   {A pin:u_ring.ring_out_data[1]/D} {}
  read_1           ring OAI22 {A1 new:read_1_before_n A2 new:read_1_before_n B1 new:freeze_read_n B2 flop:ring_bit} {pin:u_ring.ring_out_data[1]/D}
  read_8_before_n  ring INV   {A pin:u_ring.ring_out_data[8]/D} {}
  read_8           ring NAND2 {A new:read_8_before_n B net:id_read_n} {pin:u_ring.ring_out_data[8]/D}
  copy_next        clk  OAI22 {A1 net:commit_hold A2 flop:copy B1 net:commit_take B2 new:copy_delay_2} {flop:copy}
  copy_delay_2     clk  BUF   {A new:copy_delay_1} {}
  copy_delay_1     clk  BUF   {A flop:ring_bit} {}
  clipped          clk  NOR2  {A net:clipped_valid_n B net:clip_select_none} {}
  copy_active      clk  INV   {A flop:copy} {}
  clip_event_n     clk  NAND2 {A new:clipped B new:copy_active} {}
  held_next        clk  AOI22 {A1 net:restart_or_reset A2 net:restart_or_reset B1 flop:held B2 new:clip_event_n} {flop:held}
  start_n          clk  NAND2 {A pin:u_update.stage_valid[0]/D B flop:held} {}
  start            clk  INV   {A new:start_n} {pin:u_update.stage_valid[0]/D}
}

# Index the start registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict set registers [lindex [split [string map {\\ ""} [$inst getName]] "$"] 0] $inst
}
proc register {name} {
  if {![dict exists $::registers $name]} { utl::error FLW 9201 "no register $name in the start database" }
  dict get $::registers $name
}

# Read the start nets found by their function, nearest to their registers first
set found [dict create]
set handle [open $::env(DPD_ECO2_NETS) r]
while {[gets $handle line] >= 0} {
  lassign $line kind role name
  if {$kind ne "net"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 9202 "net $name of $role is not in the start database" }
  dict lappend found $role $net
}
close $handle

# Record the start cells, which the ECO must leave in place and size
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "ECO 2: [dict size $start_cells] start cells, [dict size $found] roles of start nets"
set before [net_signatures]
global_route -start_incremental

# Centre of a cell, and the Manhattan distance between two points, in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}
proc mean {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Free spare of a domain and master stem nearest to a point
set used [dict create]
proc nearest_spare {domain stem point} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_${domain}_\\d+_\\d+\$" $name] || [dict exists $::used $name]} continue
    if {![string match "${stem}x*" [[$inst getMaster] getName]]} continue
    set length [distance [centre $inst] $point]
    if {$best eq "" || $length < [lindex $best 1]} { set best [list $inst $length] }
  }
  if {$best eq ""} { utl::error FLW 9203 "no free $stem spare of the $domain domain is left" }
  return $best
}

# Start net behind a source, for the sources that name one
proc start_net {source} {
  lassign [split $source :] kind what
  switch $kind {
    net { return [lindex [dict get $::found $what] 0] }
    pin {
      lassign [split $what /] name pin
      return [[[register $name] findITerm $pin] getNet]
    }
  }
  return NULL
}

# Choose each flip-flop beside its register
set choice [dict create]
set report {}
foreach {role domain beside rtl_name} $flops {
  set point [centre [register $beside]]
  lassign [nearest_spare $domain SDFH $point] inst length
  dict set used [$inst getName] $role
  dict set choice $role $inst
  lappend report [list $role $inst $length "register $beside"]
}

# Choose each gate nearest to the middle of the pins that it joins, in the order listed
foreach {role domain stem inputs drives} $gates {
  set points {}
  foreach {pin source} $inputs {
    lassign [split $source :] kind what
    if {$kind in {flop new}} {
      if {[dict exists $choice $what]} { lappend points [centre [dict get $choice $what]] }
    } else {
      set driver [net_driver [start_net $source]]
      if {$driver ne "NULL"} { lappend points [centre [$driver getInst]] }
    }
  }
  foreach target $drives {
    lassign [split $target :] kind what
    if {$kind eq "flop"} {
      lappend points [centre [dict get $choice $what]]
    } else {
      lappend points [centre [register [lindex [split $what /] 0]]]
    }
  }
  foreach {other other_domain other_stem other_inputs other_drives} $gates {
    if {[dict exists $choice $other] && "new:$role" in $other_inputs} { lappend points [centre [dict get $choice $other]] }
  }
  lassign [nearest_spare $domain $stem [mean $points]] inst length
  dict set used [$inst getName] $role
  dict set choice $role $inst
  lappend report [list $role $inst $length "the middle of the [llength $points] pins that it joins"]
}
foreach entry $report {
  lassign $entry role inst length basis
  lassign [centre $inst] x y
  puts [format "ECO 2: %-16s %-16s %-20s at (%.3f, %.3f), %.1f um from %s" $role [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$length / $dbu}] $basis]
}

# Resolve every source before any pin moves: start nets by role take the candidate nearest to the spare
proc source_net {source inst} {
  lassign [split $source :] kind what
  switch $kind {
    net {
      set best ""
      foreach net [dict get $::found $what] {
        set driver [net_driver $net]
        set length [expr {$driver eq "NULL" ? 0 : [distance [centre [$driver getInst]] [centre $inst]]}]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $net $length] }
      }
      return [lindex $best 0]
    }
    pin { return [start_net $source] }
    flop - new { return [dict get $::new_nets $what] }
  }
  utl::error FLW 9205 "unknown source $source"
}

# Make the new nets: each flip-flop's output and data, and each gate's output
set new_nets [dict create]
set flop_data [dict create]
foreach {role domain beside rtl_name} $flops {
  set output ${rtl_name}_n
  if {[$block findNet $output] ne "NULL"} { utl::error FLW 9206 "net $output is already in the start database" }
  dict set new_nets $role [odb::dbNet_create $block $output]
}
foreach {role domain stem inputs drives} $gates {
  set name eco2_$role
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 9206 "net $name is already in the start database" }
  dict set new_nets $role [odb::dbNet_create $block $name]
}
set connections {}
foreach {role domain stem inputs drives} $gates {
  set inst [dict get $choice $role]
  foreach {pin source} $inputs { lappend connections [list $inst $pin [source_net $source $inst]] }
  lappend connections [list $inst Y [dict get $new_nets $role]]
  foreach target $drives {
    lassign [split $target :] kind what
    if {$kind eq "flop"} {
      lappend connections [list [dict get $choice $what] D [dict get $new_nets $role]]
    } else {
      lassign [split $what /] name pin
      lappend connections [list [register $name] $pin [dict get $new_nets $role]]
    }
  }
}
foreach {role domain beside rtl_name} $flops {
  lappend connections [list [dict get $choice $role] QN [dict get $new_nets $role]]
}

# Clear the dont-touch marks of exactly the spares used and the tie nets that their pins leave
set tie_nets [dict create]
dict for {name role} $used {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^spare_(clk|ring)_\d+_low_\d+$} [$net getName]]} { dict set tie_nets [$net getName] $net }
  }
  $inst setDoNotTouch 0
}
dict for {name net} $tie_nets { $net setDoNotTouch 0 }
puts "ECO 2: dont-touch cleared on [dict size $used] spares and [dict size $tie_nets] tie nets"

# Connect the spares and move the start pins onto the new nets
set moved {}
foreach entry $connections {
  lassign $entry inst pin net
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 9207 "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![dict exists $used [$inst getName]]} { lappend moved "[$inst getName]/$pin from [$old getName] to [$net getName]" }
    $iterm disconnect
  }
  $iterm connect $net
}
foreach line $moved { puts "ECO 2: $line" }

# Take the used flip-flops' scan inputs off their tie nets, ahead of the stitch
foreach {role domain beside rtl_name} $flops { [[dict get $choice $role] findITerm SI] disconnect }

# Take the used flip-flops' scan enables from the nearest scan_en net, that of the nearest register outside the spares
proc nearest_scan_enable {inst} {
  set best ""
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]] || [string match spare_* [$other getName]]} continue
    set net [[$other findITerm SE] getNet]
    if {$net eq "NULL"} continue
    set length [distance [centre $other] [centre $inst]]
    if {$best eq "" || $length < [lindex $best 1]} { set best [list $net $length $other] }
  }
  return $best
}
foreach {role domain beside rtl_name} $flops {
  set inst [dict get $choice $role]
  lassign [nearest_scan_enable $inst] net length other
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $net
  puts [format "ECO 2: [$inst getName] takes scan_en from [$net getName] of [$other getName], %.1f um away" [expr {$length / $dbu}]]
}

# Stitch the ring-side flip-flop into chain 0's ring_clk segment
set ::scan_released_nets {}
set chains [read_scan_chains]
set lengths [lmap entry $chains { llength [dict get $entry cells] }]
puts "ECO 2: chain lengths before [join $lengths { }]"
set ring_flop [dict get $choice ring_bit]
set chains [insert_scan_register $chains $ring_flop ring_clk {0}]

# Point of a net's driver: a cell's centre, or a port's pin
proc driver_point {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} { return [centre [$driver getInst]] }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 9210 "net [$net getName] has no driver"
}

# Scan wire that moving cells between the end of a chain and the start of the next would add, as move_scan_cells
# connects them
proc scan_move_wire {chains chain count} {
  set cells [dict get [lindex $chains $chain] cells]
  set next_cells [dict get [lindex $chains $chain+1] cells]
  set gate [centre [dict get [lindex $chains $chain] gate]]
  set head [driver_point [[[lindex $next_cells 0] findITerm SI] getNet]]
  if {$count > 0} {
    set first [centre [lindex $cells end-[expr {$count - 1}]]]
    set last [centre [lindex $cells end]]
    set kept [centre [lindex $cells end-$count]]
    set next_first [centre [lindex $next_cells 0]]
    return [expr {[distance $head $first] + [distance $last $next_first] + [distance $kept $gate] \
      - [distance $kept $first] - [distance $last $gate] - [distance $head $next_first]}]
  }
  set first [centre [lindex $next_cells 0]]
  set last [centre [lindex $next_cells [expr {-$count - 1}]]]
  set kept [centre [lindex $next_cells [expr {-$count}]]]
  set this_last [centre [lindex $cells end]]
  return [expr {[distance $head $kept] + [distance $this_last $first] + [distance $last $gate] \
    - [distance $head $first] - [distance $last $kept] - [distance $this_last $gate]}]
}

# Moves that balancing the chains would make from given lengths, as {chain count}, and the scan wire they add
proc scan_balance_plan {chains lengths} {
  lassign [scan_balance_targets $lengths] targets
  set plan {}
  set wire 0
  for {set chain 0} {$chain < 7} {incr chain} {
    set surplus [expr {[lindex $lengths $chain] - [lindex $targets $chain]}]
    if {$surplus == 0} continue
    lappend plan [list $chain $surplus]
    incr wire [scan_move_wire $chains $chain $surplus]
    lset lengths $chain [expr {[lindex $lengths $chain] - $surplus}]
    lset lengths $chain+1 [expr {[lindex $lengths $chain+1] + $surplus}]
  }
  list $plan $wire
}

# Stitch the DSP-side flip-flops into the shortest chains, one in each, where they and the end cells that then move
# add the least scan wire
set lengths [lmap entry $chains { llength [dict get $entry cells] }]
set shortest [tcl::mathfunc::min {*}$lengths]
set candidates {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {[lindex $lengths $chain] == $shortest} { lappend candidates $chain }
}
set copy_flop [dict get $choice copy]
set held_flop [dict get $choice held]
set best ""
foreach first $candidates {
  foreach second $candidates {
    if {$first == $second} continue
    set first_segment [best_scan_segment $chains $copy_flop clk [list $first]]
    set second_segment [best_scan_segment $chains $held_flop clk [list $second]]
    if {$first_segment eq "" || $second_segment eq ""} continue
    set trial $lengths
    lset trial $first [expr {[lindex $trial $first] + 1}]
    lset trial $second [expr {[lindex $trial $second] + 1}]
    lassign [scan_balance_plan $chains $trial] plan moves_wire
    set wire [expr {[lindex $first_segment 2] + [lindex $second_segment 2] + $moves_wire}]
    puts [format "ECO 2: copy in chain %d and held state in chain %d add %.1f and %.1f um, and %d moves %.1f um of scan wire" \
      $first $second [expr {[lindex $first_segment 2] / $dbu}] [expr {[lindex $second_segment 2] / $dbu}] [llength $plan] \
      [expr {$moves_wire / $dbu}]]
    if {$best eq "" || $wire < [lindex $best 2] || ($wire == [lindex $best 2] && [llength $plan] < [lindex $best 3])} {
      set best [list $first $second $wire [llength $plan]]
    }
  }
}
if {$best eq ""} { utl::error FLW 9208 "no pair of shortest chains takes the DSP-side flip-flops" }
lassign $best first second
set chains [insert_scan_register $chains $copy_flop clk [list $first]]
set chains [insert_scan_register $chains $held_flop clk [list $second]]

# Move end cells until the lengths are within one register
set chains [balance_scan_chains $chains]
write_scan_chains [file join $::env(REPORTS_DIR) scan_chains.txt]

# Feed the scan input of each flip-flop listed through the free spare buffer nearest to it and its scan driver
# In the trial round the copy's scan hop met hold at FF with 9.3 ps, under the ECO's margin of 12 ps.
set scan_delays {copy}
foreach role $scan_delays {
  set inst [dict get $choice $role]
  set feed [[$inst findITerm SI] getNet]
  lassign [nearest_spare clk BUF [mean [list [centre $inst] [driver_point $feed]]]] buffer length
  dict set used [$buffer getName] ${role}_scan_delay
  dict set choice ${role}_scan_delay $buffer
  lappend report [list ${role}_scan_delay $buffer $length "the middle of [$inst getName] and its scan driver"]
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^spare_(clk|ring)_\d+_low_\d+$} [$net getName]]} { dict set tie_nets [$net getName] $net }
  }
  $buffer setDoNotTouch 0
  dict for {name net} $tie_nets { $net setDoNotTouch 0 }
  set delayed [odb::dbNet_create $block eco2_${role}_scan_delay]
  dict set new_nets ${role}_scan_delay $delayed
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $delayed
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $delayed
  lappend connections [list $buffer A $feed] [list $buffer Y $delayed] [list $inst SI $delayed]
  lassign [centre $buffer] x y
  puts [format "ECO 2: %s's scan input through %s at (%.3f, %.3f), %.1f um from the middle of the two" \
    $role [$buffer getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$length / $dbu}]]
}

# Keep the tie nets from later stages again, since they still tie the spares that are left
dict for {name net} $tie_nets { $net setDoNotTouch 1 }

# Route the changed nets, with the wire length of each before and after
proc wire_length {net} {
  expr {$net eq "NULL" || [$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}
}
set after [net_signatures]
set lengths_before [dict create]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { dict set lengths_before $name [wire_length [$block findNet $name]] }
}
set touched [unroute_touched $before $after]
puts "ECO 2: [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco2_metal.rpt]
detailed_route -output_drc [file join $::env(REPORTS_DIR) eco2_1_metal_drc.rpt] -droute_end_iter 64 -verbose 1

# Stop if any cell was added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name resized or moved"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed" }
if {[llength $changed]} { utl::error FLW 9209 "the metal-only stage changed cells: [join [lrange $changed 0 4] {; }]" }
puts "ECO 2: every start cell kept its master, place and orientation"

# Write the used spares, for the spare check, and the record of the change
set handle [open [file join $::env(RESULTS_DIR) eco2_used_spares.txt] w]
puts $handle "# Spare cells that ECO 2 uses, written by flow/eco2_metal.tcl"
dict for {name role} $used { puts $handle $name }
close $handle
set handle [open [file join $::env(RESULTS_DIR) eco2_registers.txt] w]
puts $handle "# Used spare flip-flops and the registers of the patched RTL that they stand for, written by flow/eco2_metal.tcl"
foreach {role domain beside rtl_name} $flops { puts $handle "[[dict get $choice $role] getName] $rtl_name" }
close $handle
set handle [open [file join $::env(REPORTS_DIR) eco2_metal.txt] w]
foreach entry $report {
  lassign $entry role inst length basis
  lassign [centre $inst] x y
  set net [dict get $new_nets $role]
  puts $handle [format "spare %s %s %s %.3f %.3f distance %.1f output %s routed %.1f" $role [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$length / $dbu}] [$net getName] \
    [expr {[wire_length $net] / $dbu}]]
}
foreach entry $connections {
  lassign $entry inst pin net
  puts $handle "connect [$inst getName]/$pin [$net getName]"
}
foreach line $moved { puts $handle "moved $line" }
set added 0
foreach name $touched {
  set length [wire_length [$block findNet $name]]
  set added [expr {$added + $length - [dict get $lengths_before $name]}]
  puts $handle [format "routed %s %.1f %.1f" $name [expr {[dict get $lengths_before $name] / $dbu}] [expr {$length / $dbu}]]
}
close $handle
puts [format "ECO 2: %.1f um of wire added over the nets routed anew" [expr {$added / $dbu}]]
puts "ECO 2: [dict size $used] spares used, [llength $touched] nets routed anew"

# Write the database
write_db [file join $::env(RESULTS_DIR) eco2_1_metal.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) eco2_1_metal.sdc]
