# Abstract read back and ports compared across the views

source [file join [file dirname [info script]] handoff_check.tcl]

# Technology and abstract
set lef [file join [handoff_setting FLOW_HOME] platforms asap7 lef]
read_lef [file join $lef asap7_tech_1x_201209.lef]
set abstract [handoff_input HANDOFF_LEF]
puts "Handoff check: reading $abstract"
read_lef $abstract
set tech [ord::get_db_tech]
set top [handoff_setting HANDOFF_TOP]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  handoff_stop "$abstract has no macro $top"
}
set micron [$tech getDbUnitsPerMicron]

# Class and size against the final layout's die
if {[$master getType] ne "BLOCK"} {
  handoff_fail "the macro's class is [$master getType], not BLOCK"
}
set def [handoff_input HANDOFF_DEF]
set handle [open $def]
set die ""
while {[gets $handle line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_micron]} continue
  if {[string match COMPONENTS* $line]} break
}
close $handle
if {$die eq "" || ![info exists def_micron]} {
  handoff_stop "no die area in $def"
}
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
lassign [lmap size $die {expr {$size / double($def_micron)}}] die_width die_height
if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
  handoff_fail "the macro is $width by $height um, the die $die_width by $die_height um"
}
puts "Handoff check: macro of $width by $height um, the die's size"

# Signal pins and their layers
# Every pin must lie at or below M7, since M8 and M9 belong to the top.
set top_level [[$tech findLayer M7] getRoutingLevel]
set ports [dict create]
set supplies [dict create]
foreach term [$master getMTerms] {
  set name [$term getName]
  set shapes 0
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
        if {[$layer getRoutingLevel] > $top_level} {
          handoff_fail "pin $name has a shape on [$layer getName]"
        }
      }
    }
  }
  if {!$shapes} {
    handoff_fail "pin $name has no shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$term getSigType] $shapes [lsort -unique $layers]]
  } else {
    dict set ports $name [string tolower [$term getIoType]]
  }
}
puts "Handoff check: [dict size $ports] signal pins"

# Supply pins, each of its kind and on M7 only
foreach {name kind} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    handoff_fail "supply pin $name is missing"
    continue
  }
  lassign [dict get $supplies $name] found shapes layers
  if {$found ne $kind} {
    handoff_fail "supply pin $name is $found, not $kind"
  }
  if {$layers ne "M7"} {
    handoff_fail "supply pin $name lies on $layers, not on M7 alone"
  }
  puts "Handoff check: supply pin $name, $kind, $shapes straps on $layers"
}
if {[dict size $supplies] != 2} {
  handoff_fail "supply pins [dict keys $supplies], not VDD and VSS"
}

# Obstructions on every routing layer of the block and none above it
set blocked [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
    dict incr blocked [$layer getName]
  }
}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1} continue
  set name [$layer getName]
  if {$level <= $top_level && ![dict exists $blocked $name]} {
    handoff_fail "no obstruction on $name"
  }
  if {$level > $top_level && [dict exists $blocked $name]} {
    handoff_fail "an obstruction on $name, which belongs to the top"
  }
}
puts "Handoff check: obstructions on [join [lsort [dict keys $blocked]] {, }]"

# Ports of the netlist and of each timing model against the abstract's pins
foreach setting {HANDOFF_PORTS_NETLIST HANDOFF_PORTS_SS HANDOFF_PORTS_FF} {
  set other [handoff_read_pairs $setting]
  set differences 0
  foreach name [lsort -unique [concat [dict keys $ports] [dict keys $other]]] {
    set here [expr {[dict exists $ports $name] ? [dict get $ports $name] : "missing"}]
    set there [expr {[dict exists $other $name] ? [dict get $other $name] : "missing"}]
    if {$here ne $there} {
      handoff_fail "$name is $here in the abstract and $there in $::env($setting)"
      incr differences
    }
  }
  if {!$differences} {
    puts "Handoff check: [dict size $other] ports of $::env($setting) match the abstract's pins"
  }
}

# The fast model must be faster than the slow one
# A model written with both corners loaded can take the slow corner's figures at the fast one.
set slow [handoff_read_pairs HANDOFF_FIGURES_SS]
set fast [handoff_read_pairs HANDOFF_FIGURES_FF]
foreach figure {clock_to_output_early_ps clock_to_output_late_ps minimum_period_clk_ps minimum_period_ring_clk_ps} {
  if {![dict exists $slow $figure] || ![dict exists $fast $figure]} {
    handoff_fail "$figure is missing from the models' figures"
    continue
  }
  set at_slow [dict get $slow $figure]
  set at_fast [dict get $fast $figure]
  if {$at_fast >= $at_slow} {
    handoff_fail "$figure is $at_fast at FF and $at_slow at SS"
  }
  puts [format "Handoff check: %s %.1f at SS, %.1f at FF" $figure $at_slow $at_fast]
}

handoff_finish "abstract, and ports of every view"
