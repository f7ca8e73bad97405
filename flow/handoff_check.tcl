# Hand-off check steps

set ::handoff_failures 0

# Print a failed check and count it
proc handoff_fail {message} {
  puts "FAIL: $message"
  incr ::handoff_failures
}

# Stop at once on an input that the check cannot do without
proc handoff_stop {message} {
  puts "FAIL: $message"
  exit 1
}

# Read a setting that the make target must give
proc handoff_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    handoff_stop "setting $name is missing"
  }
  return $::env($name)
}

# Read an input file that must exist
proc handoff_input {name} {
  set path [handoff_setting $name]
  if {![file readable $path] || [file size $path] == 0} {
    handoff_stop "$path is missing or empty"
  }
  return $path
}

# Run a timer command and return what it prints, stopping at its error
proc handoff_capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    handoff_stop "$command: $message"
  }
  return $text
}

# Write a dictionary of name and value, one pair a line, sorted by name
proc handoff_write_pairs {path pairs} {
  set handle [open $path w]
  foreach name [lsort [dict keys $pairs]] {
    puts $handle "$name [dict get $pairs $name]"
  }
  close $handle
}

# Read such a file back, named by a setting
proc handoff_read_pairs {name} {
  return [handoff_read_pairs_file [handoff_input $name]]
}

# Read such a file back from its path
proc handoff_read_pairs_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    handoff_stop "$path is missing or empty"
  }
  set handle [open $path]
  set pairs [dict create]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set pairs {*}$line
    }
  }
  close $handle
  return $pairs
}

# End with the verdict
proc handoff_finish {title} {
  if {$::handoff_failures} {
    puts "FAIL: $title, $::handoff_failures failed"
    exit 1
  }
  puts "PASS: $title"
  exit 0
}
