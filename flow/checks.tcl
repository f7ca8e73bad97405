# Flow checks

# Stop on unmatched constraints
proc check_constraints_match {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing).*$} $text]
  if {[llength $misses]} {
    puts [join $misses \n]
    utl::error FLW 9001 "[llength $misses] constraints in $sdc name nothing"
  }
  puts "Check: every object that $sdc names exists"
}

# Stop on unconstrained endpoints
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set text [utl::teeStringEnd]
  if {[regexp {(\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    utl::error FLW 9002 "$count endpoints have no timing constraint"
  }
  puts "Check: every endpoint is constrained"
}

# Stop on misplaced macros
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid < 1} { set grid 1 }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 9003 "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 9004 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 9005 "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 9006 "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  puts "Check: [expr {[llength $boxes] / 2}] macros fixed inside the core, on the grid and apart"
}

# Stop on open supplies
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { utl::error FLW 9007 "$open supply pins are not connected" }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "Check: every supply pin is on its net and the grid is whole"
}

# Stop on an unbuffered scan_en
proc check_scan_enable_tree {} {
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set buffers 0
  set enables 0
  set widest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {$widest > 64} { utl::error FLW 9008 "a scan_en net drives $widest pins" }
  puts "Check: scan_en reaches $enables pins through $buffers buffers, at most $widest pins a net"
}
