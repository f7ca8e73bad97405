# Floorplan

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Swap each register for its scan twin. Both have only an inverted output, so D, CLK and QN keep
# their nets and the function is unchanged while scan_en is low.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master] && ![string match SDF* $master]} {
      utl::error FLW 9010 "[$inst getName] ($master) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { utl::error FLW 9011 "no scan twin SDF${edge}x${size}_ASAP7_75t_$vt is loaded" }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  $inst rename "${name}.unscanned"
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan swap: $swapped registers"

# Move the ring domain's own logic to RVT, because its 4 ns clock leaves room and the slower cells
# save leakage.
set ring_pins {}
set dsp_pins {}
set ring_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend dsp_pins $iterm } }
  } elseif {[string match ICG* [$master getName]]} {
    lappend dsp_pins [$inst findITerm ENA]
  } elseif {[regexp {^SDF} [$master getName]]} {
    if {[clock_port [$inst findITerm CLK]] eq "ring_clk"} {
      lappend ring_pins [$inst findITerm D]
      lappend ring_registers $inst
    } else {
      lappend dsp_pins [$inst findITerm D]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "NULL"} continue
  if {![string match ring_out* [$bterm getName]]} continue
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} { lappend ring_pins $iterm }
  }
}
set dsp_logic [dict create]
foreach inst [fanin_logic $dsp_pins] { dict set dsp_logic $inst 1 }
set moved 0
foreach inst [concat $ring_registers [fanin_logic $ring_pins]] {
  if {[dict exists $dsp_logic $inst]} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem]} continue
  set twin [$db findMaster ${stem}R]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} { utl::error FLW 9012 "no RVT twin for [$inst getName]" }
  incr moved
}
puts "Ring domain: $moved cells in RVT, [llength $ring_registers] of them registers"

# Place the SRAMs
foreach place [plan_macro_places] {
  lassign $place inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}
check_macros

# Block the macro halos
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [plan_core] left bottom right top
foreach place [plan_macro_places] {
  set box [[lindex $place 0] getBBox]
  set halo $::plan(row_halo)
  create_blockage -region [list \
    [expr {max($left, [$box xMin] / $dbu - $halo)}] [expr {max($bottom, [$box yMin] / $dbu - $halo)}] \
    [expr {min($right, [$box xMax] / $dbu + $halo)}] [expr {min($top, [$box yMax] / $dbu + $halo)}]]
}

# Keep the placer out of the SRAM pin channels, which repair still may use for buffers.
foreach channel [plan_channels] {
  create_blockage -region $channel -soft
  puts "Channel [join $channel { }] kept for SRAM pins"
}
