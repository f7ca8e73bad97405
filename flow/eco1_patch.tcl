# ECO 1: patched cones in the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_0_start.odb eco1_0_start.sdc
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco1_scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Take out the fill and record the start cells
remove_fillers
set start_cells [lmap inst [$block getInsts] { $inst getName }]
set handle [open [file join $::env(RESULTS_DIR) eco1_start_cells.txt] w]
puts $handle [join $start_cells \n]
close $handle
puts "ECO 1: [llength $start_cells] start cells"
set before [net_signatures]
global_route -start_incremental

# Read the patch
set patch_nets {}
set registers {}
set cells {}
set connections {}
set reconnects {}
set handle [open $::env(DPD_ECO_PATCH) r]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    net { lappend patch_nets [lindex $words 1] }
    register { lappend registers [lrange $words 1 end] }
    cell { lappend cells [lrange $words 1 end] }
    connect { lappend connections [lrange $words 1 end] }
    reconnect { lappend reconnects [lrange $words 1 end] }
    default { utl::error FLW 9101 "unknown patch line: $line" }
  }
}
close $handle

# Make the nets
foreach name $patch_nets {
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 9102 "net $name is already in the database" }
  odb::dbNet_create $block $name
}

# Make each new register as its scan twin, as the scan swap after the floorplan does
set new_insts {}
set domain [dict create]
foreach entry $registers {
  lassign $entry name master clock
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    utl::error FLW 9103 "register $name is a $master, which has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {[$block findInst $name] ne "NULL"} { utl::error FLW 9104 "register $name is already in the database" }
  lappend new_insts [odb::dbInst_create $block $twin $name]
  dict set domain $name $clock
}

# Make the copied gates, those of the ring domain in RVT like the rest of its logic
foreach entry $cells {
  lassign $entry name master cell_domain
  if {$cell_domain eq "ring_clk" && [regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} { set master ${stem}R }
  lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
}

# Connect them
foreach entry $connections {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} { utl::error FLW 9105 "patch connection $inst_name $pin $net_name names nothing" }
  [$inst findITerm $pin] connect $net
}

# Patch the ring read multiplexer by hand
source [file join [file dirname [info script]] eco1_read_mux.tcl]

# Move the changed registers' data pins to the new cones
set old_nets {}
foreach entry $reconnects {
  lassign $entry inst_name pin net_name old_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    utl::error FLW 9106 "$inst_name/$pin is on [[$iterm getNet] getName], not on $old_name as the patch expects"
  }
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  lappend old_nets [$block findNet $old_name]
}
puts "ECO 1: [llength $registers] new registers, [llength $cells] new gates, [llength $reconnects] data pins moved"

# Remove the gates left without loads
set removed {}
proc remove_unloaded {nets} {
  set block [ord::get_db_block]
  set names [lmap net $nets { $net getName }]
  while {[llength $names]} {
    set net [$block findNet [lindex $names end]]
    set names [lreplace $names end end]
    if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
    set outputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend outputs [$iterm getNet]
      if {[llength [net_loads [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]]} { set loaded 1 }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
    }
    lappend ::removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs { odb::dbNet_destroy $output }
  }
}
remove_unloaded $old_nets
puts "ECO 1: [llength $removed] gates without loads removed"

# Start cells behind a register's data pin, through new gates, and those gates
# A cone that reaches another new register, or an undriven net, gives nothing.
proc sampled_drivers {inst start_names} {
  set drivers {}
  set gates {}
  set nets [list [[$inst findITerm D] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [set driver [net_driver $net]] eq "NULL"} { return {} }
    set source [$driver getInst]
    if {[dict exists $start_names [$source getName]]} {
      if {$source ni $drivers} { lappend drivers $source }
    } elseif {[[$source getMaster] isSequential]} {
      return {}
    } elseif {$source ni $gates} {
      lappend gates $source
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} { lappend nets [$iterm getNet] }
      }
    }
  }
  list $drivers $gates
}

# Place each new register that samples start nets, and the new gates in front of it, at the drivers of those nets,
# so that each sampled net gains a short stub. The mean of its neighbours would pull it towards the flag logic that
# it feeds.
set start_names [dict create]
foreach name $start_cells { dict set start_names $name 1 }
set placed [dict create]
set anchored [dict create]
foreach inst [lrange $new_insts 0 [expr {[llength $registers] - 1}]] {
  set found [sampled_drivers $inst $start_names]
  if {![llength $found]} continue
  lassign $found drivers gates
  set xs [lmap driver $drivers { lindex [$driver getLocation] 0 }]
  set ys [lmap driver $drivers { lindex [$driver getLocation] 1 }]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  foreach cell [list $inst {*}$gates] {
    if {[dict exists $anchored $cell]} continue
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set placed $cell 1
    dict set anchored $cell 1
  }
  puts [format "ECO 1: [$inst getName] samples %d start nets through %d new gates, placed at their drivers (%.3f, %.3f)" \
    [llength $drivers] [llength $gates] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Place every other new cell at the middle of the cells it connects to
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $anchored $inst]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_insts $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst]} { utl::error FLW 9107 "[$inst getName] connects to no placed cell" }
}

# Find the clock leaves of the registers that drive output ports, through buffers and inverters
set output_leaves [dict create]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [set net [$port getNet]] eq "NULL"} continue
  for {set depth 0} {$depth < 8 && [set driver [net_driver $net]] ne "NULL"} {incr depth} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set output_leaves [[[$inst findITerm CLK] getNet] getName] 1
      break
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
}
puts "ECO 1: [dict size $output_leaves] clock leaves of output port registers kept free"

# Clock each new register from the ungated leaf of its own clock nearest to it, and take scan_en from there
# Leaves of the output port registers are left out, because a new sink on one delays the launch of its outputs
# against their budget.
foreach inst [lrange $new_insts 0 [expr {[llength $registers] - 1}]] {
  set clock [dict get $domain [$inst getName]]
  set nearest [nearest_register $inst $clock $output_leaves]
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  puts "ECO 1: [$inst getName] on leaf [[[$nearest findITerm CLK] getNet] getName] of $clock beside [$nearest getName]"
}
global_connect

# Legalize the new cells with every start cell locked
hold_start_cells $start_cells
detailed_placement
release_start_cells
check_placement

# Stitch the new registers into the scan chains and even out the chain lengths
set ::scan_released_nets {}
set chains [read_scan_chains]
foreach inst [lrange $new_insts 0 [expr {[llength $registers] - 1}]] {
  set chains [insert_scan_register $chains $inst [dict get $domain [$inst getName]]]
}
set chains [balance_scan_chains $chains]
write_scan_chains [file join $::env(REPORTS_DIR) scan_chains.txt]

# Remove buffers that the restitch left without loads
set old_nets $::scan_released_nets
remove_unloaded $old_nets

# Route the new and changed nets
set after [net_signatures]
set touched [unroute_touched $before $after]
puts "ECO 1: [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco1_patch.rpt]
detailed_route -output_drc [file join $::env(REPORTS_DIR) eco1_1_patch_drc.rpt] -droute_end_iter 64 -verbose 1

# Refill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the record of the patch
set handle [open [file join $::env(REPORTS_DIR) eco1_patch_cells.txt] w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $handle [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
foreach entry $::removed { puts $handle "removed [join $entry { }]" }
foreach entry $reconnects { puts $handle "rewired [lindex $entry 0]/[lindex $entry 1]" }
foreach pin $::hand_rewired { puts $handle "rewired by hand $pin" }
foreach name $touched { puts $handle "routed $name" }
close $handle

# Write the patched database
write_db [file join $::env(RESULTS_DIR) eco1_1_patch.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) eco1_1_patch.sdc]
