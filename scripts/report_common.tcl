# Report session steps

set ::report_failures 0
set ::report_messages {}

# Print a failed check and count it
proc report_fail {message} {
  puts "FAIL: $message"
  incr ::report_failures
  lappend ::report_messages $message
}

# Stop at once on an input that the report cannot do without, and leave the reason in the report
proc report_stop {message} {
  puts "FAIL: $message"
  if {[info exists ::env(REPORT_OUT)] && $::env(REPORT_OUT) ne ""} {
    file mkdir [file dirname $::env(REPORT_OUT)]
    set handle [open $::env(REPORT_OUT) w]
    puts $handle "FAIL: $message"
    close $handle
  }
  exit 1
}

# Read an environment setting that the make target must give
proc report_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report_stop "setting $name is missing"
  }
  return $::env($name)
}

# Write a report file that ends with the failed checks and the verdict
proc report_write {path title lines {passed ""}} {
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts $handle $title
  puts $handle [join $lines \n]
  if {$::report_failures} {
    foreach message $::report_messages {
      puts $handle "FAIL: $message"
    }
    set reasons [lrange $::report_messages 0 4]
    if {$::report_failures > 5} {
      lappend reasons "and [expr {$::report_failures - 5}] more"
    }
    puts $handle "FAIL: $::report_failures failed: [join $reasons {; }]"
  } elseif {$passed ne ""} {
    puts $handle "PASS: $passed"
  } else {
    puts $handle "PASS: 0 failed"
  }
  close $handle
  puts "Report written to $path"
}

# Write the report and, where REPORT_SHORT names a file, its short copy, then end with the verdict
proc report_finish {title lines {passed ""} {short {}}} {
  report_write [report_setting REPORT_OUT] $title $lines $passed
  if {[info exists ::env(REPORT_SHORT)] && $::env(REPORT_SHORT) ne ""} {
    report_write $::env(REPORT_SHORT) $title $short $passed
  }
  set verdict [expr {$::report_failures ? "FAIL" : "PASS"}]
  puts "$verdict: $title, $::report_failures failed"
  exit [expr {$::report_failures ? 1 : 0}]
}

# Read the kit's technology, cells and SRAM, then the layout
proc report_read_layout {def} {
  if {![file readable $def]} {
    report_stop "layout $def is missing"
  }
  set lef [file join [report_setting FLOW_HOME] platforms asap7 lef]
  read_lef [file join $lef asap7_tech_1x_201209.lef]
  foreach flavour {L SL R} {
    read_lef [file join $lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  read_lef [file join $lef fakeram_256x64.lef]
  puts "Reading $def"
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    report_stop "layout $def holds no instances"
  }
  return $block
}

# Sequential Liberty view of a flavour and corner, from REPORT_LIBERTY_DIR where that names the sign-off run's own copies
proc report_sequential_view {flavour corner} {
  set folder [file join [report_setting FLOW_HOME] platforms asap7 lib NLDM]
  if {[info exists ::env(REPORT_LIBERTY_DIR)] && $::env(REPORT_LIBERTY_DIR) ne ""} {
    set folder [file normalize $::env(REPORT_LIBERTY_DIR)]
  }
  file join $folder asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}

# Read every flavour's Liberty view at each corner, the layout, the parasitics and the functional constraints
proc report_read_timing {corners def} {
  set library [file join [report_setting FLOW_HOME] platforms asap7 lib NLDM]
  define_corners {*}$corners
  foreach corner $corners {
    set files {}
    foreach flavour {LVT SLVT RVT} {
      lappend files asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
      lappend files asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
      lappend files asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
      lappend files asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    }

    # The SRAM has a typical view only, which serves every corner.
    lappend files fakeram_256x64.lib

    puts "Reading the $corner views"
    foreach flavour {LVT SLVT RVT} {
      lappend files [report_sequential_view $flavour $corner]
    }
    foreach name $files {
      set path [file join $library $name]
      if {![file readable $path]} {
        report_stop "Liberty view $path is missing"
      }
      read_liberty -corner $corner $path
    }
  }
  report_read_layout $def
  report_parasitics $corners

  # Read the constraints against the built tree, then the parasitics again, since the constraints set the port loads
  set sdc [report_setting REPORT_SDC]
  if {![file readable $sdc]} {
    report_stop "constraints $sdc are missing"
  }
  set ::clock_tree_built 1
  puts "Reading $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_parasitics $corners
}

# Read the extracted parasitics of each corner, or estimate them from placement
proc report_parasitics {corners} {
  set folder ""
  if {[info exists ::env(REPORT_SPEF_DIR)]} {
    set folder $::env(REPORT_SPEF_DIR)
  }
  if {$folder ne ""} {
    foreach corner $corners {
      set path [file join $folder $corner.spef]
      if {![file readable $path]} {
        report_stop "parasitics $path are missing"
      }
      if {[file mtime $path] < [file mtime $::env(REPORT_DEF)]} {
        report_stop "parasitics $path are older than the layout $::env(REPORT_DEF), so they may not match it (an empty REPORT_SPEF_DIR estimates them instead)"
      }
      puts "Reading $path"
      read_spef -corner $corner $path
    }
    set ::report_parasitics "extracted, from $folder"
    return
  }

  # Estimate clock wires on M5, where the tree's trunks run, and others from the kit's layer values
  source [file join [report_setting FLOW_HOME] platforms asap7 setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::report_parasitics "estimated from placement"
}

# Flavour of a cell master from its name
proc report_flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return [dict get {SL SLVT L LVT R RVT} $flavour]
  }
  return ""
}

# Clock arrival at a pin, midway between its early and its late arrival
proc report_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Sign-off run named by REPORT_SIGNOFF, with the layout that it must have read and the constraints that it may have
# The run's summary is searched as text, and its inputs are matched by content, since the run names them by its own paths.
proc report_signoff_inputs {def constraints} {
  set folder [report_setting REPORT_SIGNOFF]
  set path [file join $folder report.json]
  if {![file readable $path]} {
    report_stop "sign-off summary $path is missing"
  }
  set handle [open $path]
  set summary [read $handle]
  close $handle
  set verdicts [regexp -all -inline {"verdict":\s*"([A-Z]+)"} $summary]
  if {[llength $verdicts] != 2} {
    report_stop "$path does not hold exactly one verdict"
  }
  set read [dict create]
  foreach {match name hash} [regexp -all -inline {"([^"]+)":\s*"([0-9a-f]{64})"} $summary] {
    dict lappend read $hash $name
  }
  set lines [list "Sign-off run: $folder, verdict [lindex $verdicts 1]"]
  foreach input [concat [list $def] $constraints] {
    set hash [lindex [exec sha256sum $input] 0]
    if {[dict exists $read $hash]} {
      lappend lines "  read $input as [join [dict get $read $hash] {, }], sha256 [string range $hash 0 15]"
    } elseif {$input eq $def} {
      report_fail "$def is not the layout that the sign-off run $folder read"
    } else {
      lappend lines "  read another version of $input than this one (sha256 [string range $hash 0 15])"
    }
  }
  return $lines
}
