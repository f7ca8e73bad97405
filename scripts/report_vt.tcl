# Vt share report

source [file join [file dirname [info script]] report_common.tcl]

# Read the layout
set def [report_setting REPORT_DEF]
set block [report_read_layout $def]

# Count cells by flavour
set counts [dict create SLVT 0 LVT 0 RVT 0]
set left_out [dict create fill_and_decap 0 taps 0 macros 0]
set unknown {}
set hold_buffers 0
set hold_area 0.0
set dbu [[$block getTech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  switch -- [$master getType] {
    CORE_SPACER { dict incr left_out fill_and_decap }
    CORE_WELLTAP { dict incr left_out taps }
    BLOCK { dict incr left_out macros }
    default {
      set flavour [report_flavour [$master getName]]
      if {$flavour eq ""} {
        lappend unknown "[$inst getName] ([$master getName])"
      } else {
        dict incr counts $flavour
      }
    }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "Counted $total standard cells; left out [dict get $left_out fill_and_decap] fill and decap cells, [dict get $left_out taps] taps, [dict get $left_out macros] SRAMs"

# Compute the shares
set lines [list "Layout: $def" \
  "Counted: every standard cell instance (logic, registers, clock and repair buffers, ties)" \
  "Left out: [dict get $left_out fill_and_decap] fill and decap cells, [dict get $left_out taps] taps, [dict get $left_out macros] SRAMs" \
  "" [format "%-6s %8s %8s" flavour cells share]]
if {[llength $unknown]} {
  report_fail "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
if {$total == 0} {
  report_stop "no standard cells counted in $def"
}
foreach flavour {SLVT LVT RVT} {
  set share [expr {100.0 * [dict get $counts $flavour] / $total}]
  dict set shares $flavour $share
  set line [format "%-6s %8d %7.2f%%" $flavour [dict get $counts $flavour] $share]
  lappend lines $line
  puts $line
}
lappend lines [format "%-6s %8d" total $total]

# Check the SLVT limit
set limit 35.0
set slvt [dict get $shares SLVT]
if {$slvt > $limit} {
  report_fail [format "SLVT share %.2f%% is above %.0f%%" $slvt $limit]
} else {
  puts [format "PASS: SLVT share %.2f%% is within %.0f%%" $slvt $limit]
}
lappend lines "" [format "SLVT share %.2f%%, limit %.0f%%" $slvt $limit]

# Count the hold buffers
# The repair names each buffer it inserts for hold holdN, so the count covers every stage's hold repair.
set line [format "Hold buffers: %d cells, %.1f um2" $hold_buffers $hold_area]
puts $line
lappend lines $line
report_finish "Vt share" $lines
