# Outline report

source [file join [file dirname [info script]] report_common.tcl]

# Read the targets from the floorplan check, so that both hold the layout to the same numbers. The utilization
# target is the grade's, which make gives both.
set check [file join [file dirname [info script]] check_floorplan.py]
if {![file readable $check]} {
  report_stop "floorplan check $check is missing"
}
set handle [open $check]
set source [read $handle]
close $handle
foreach name {UTILIZATION_TOLERANCE ASPECT ASPECT_TOLERANCE} {
  if {![regexp -line "^$name = (\[0-9.\]+)\$" $source -> value]} {
    report_stop "$name is not set in $check"
  }
  set targets($name) $value
}
set targets(UTILIZATION) [report_setting REPORT_UTILIZATION]
if {![string is double -strict $targets(UTILIZATION)] || $targets(UTILIZATION) <= 0 || $targets(UTILIZATION) >= 1} {
  report_stop "REPORT_UTILIZATION $targets(UTILIZATION) is no share of the core"
}

# Read the layout
set def [report_setting REPORT_DEF]
set block [report_read_layout $def]

# Core and die
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
if {$core_width <= 0 || $core_height <= 0} {
  report_stop "layout $def has no core rows"
}
set core_area [expr {$core_width * $core_height}]

# Sum the area by kind. Fill and decap cells (class CORE SPACER) only fill the rows, so they are left out.
set areas [dict create standard 0.0 taps 0.0 srams 0.0 fill_and_decap 0.0]
set counts [dict create standard 0 taps 0 srams 0 fill_and_decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  switch -- [$master getType] {
    CORE_SPACER { set kind fill_and_decap }
    CORE_WELLTAP { set kind taps }
    BLOCK { set kind srams }
    default { set kind standard }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
if {[dict get $counts standard] == 0} {
  report_stop "no standard cells in $def"
}
set used [expr {[dict get $areas standard] + [dict get $areas taps] + [dict get $areas srams]}]
set utilization [expr {$used / $core_area}]
set aspect [expr {$core_width / $core_height}]

# Compare with the targets
set lines [list "Layout: $def" \
  [format "Die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] $core_width $core_height $core_area] \
  "" [format "%-16s %8s %12s" kind cells "area um2"]]
foreach kind {standard taps srams fill_and_decap} {
  lappend lines [format "%-16s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
lappend lines ""
set utilization_line [format "utilization %.2f%% (standard cells, taps and SRAMs over the core), target %.0f +- %.0f points" \
  [expr {100 * $utilization}] [expr {100 * $targets(UTILIZATION)}] [expr {100 * $targets(UTILIZATION_TOLERANCE)}]]
set aspect_line [format "aspect ratio %.3f (core width over height), target %s +- %s" $aspect $targets(ASPECT) $targets(ASPECT_TOLERANCE)]
lappend lines $utilization_line $aspect_line
foreach {passed line} [list [expr {abs($utilization - $targets(UTILIZATION)) <= $targets(UTILIZATION_TOLERANCE)}] $utilization_line \
                            [expr {abs($aspect - $targets(ASPECT)) <= $targets(ASPECT_TOLERANCE)}] $aspect_line] {
  if {$passed} {
    puts "PASS: $line"
  } else {
    report_fail $line
  }
}
report_finish "Outline" $lines
