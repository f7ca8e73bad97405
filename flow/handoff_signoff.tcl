# Sign-off run behind the shipped parasitics

source [file join [file dirname [info script]] handoff_check.tcl]

set run [handoff_setting HANDOFF_SIGNOFF]
set layout [handoff_setting HANDOFF_DEF]
set record [handoff_setting HANDOFF_RECORD]
set constraints [handoff_setting HANDOFF_CONSTRAINTS]

# Summary of the run
# It is searched as text, as the accumulator loop report does, since tclsh has no JSON package.
set path [file join $run report.json]
if {![file readable $path]} {
  handoff_stop "sign-off run $run has no report.json, so there are no signed-off parasitics to ship; run the sign-off of the final layout, or name its folder with SIGNOFF_OUT"
}
set handle [open $path]
set summary [read $handle]
close $handle
set verdicts [regexp -all -inline {"verdict":\s*"([A-Z]+)"} $summary]
if {[llength $verdicts] != 2} {
  handoff_stop "$path does not hold exactly one verdict"
}
set verdict [lindex $verdicts 1]
puts "Handoff: sign-off run $run, verdict $verdict"

# Require a passed sign-off
# PARTIAL leaves checks unrun, and OPEN and FAIL leave failed items, so only PASS ships.
if {$verdict ne "PASS"} {
  handoff_stop "sign-off run $run has the verdict $verdict, not PASS, so its views are not signed off; ship only a run that ends in SIGNOFF PASS"
}

# Require the final layout that the run read
# The parasitics are shipped with the netlist and models of this layout, so a run of any other layout stops the hand-off.
if {![file readable $layout]} {
  handoff_stop "final layout $layout is missing"
}
set hash [lindex [exec sha256sum $layout] 0]
set signed ""
regexp "\"[string map {. \\.} $layout]\":\\s*\"(\[0-9a-f\]+)\"" $summary -> signed
if {$signed eq ""} {
  handoff_stop "$path names no sha256 of $layout, so the run cannot be tied to this layout"
}
if {$signed ne $hash} {
  handoff_stop "sign-off run $run read another layout than $layout (sha256 [string range $signed 0 15] there,\
    [string range $hash 0 15] here); sign off this layout first, or name its run with SIGNOFF_OUT"
}
puts "Handoff: the run read $layout, sha256 [string range $hash 0 15], as here"

# Require each mode's constraints as the run read them
# The shipped constraints and the models are written from these files, so one edited after the run ships budgets
# that were never signed off.
set pairs [dict create]
foreach input $constraints {
  if {![file readable $input]} {
    handoff_stop "constraints $input are missing"
  }
  set here [lindex [exec sha256sum $input] 0]
  set found [regexp -all -inline "\"[string map {. \\.} $input]\":\\s*\"(\[0-9a-f\]+)\"" $summary]
  if {[llength $found] != 2} {
    handoff_stop "$path names [expr {[llength $found] / 2}] sha256 of $input, not one, so the run cannot be shown to have read these constraints"
  }
  set there [lindex $found 1]
  if {$there ne $here} {
    handoff_stop "sign-off run $run read another $input (sha256 [string range $there 0 15] there,\
      [string range $here 0 15] here); sign off these constraints first, or restore the ones that the run read"
  }
  dict set pairs ${input}_sha256 $here
  puts "Handoff: the run read $input, sha256 [string range $here 0 15], as here"
}

# Require the grade's vars of each mode as the run set them
# The constraints take the period and the port budgets from these vars, so the same files read with other values
# are other constraints. The run keeps the vars that it set in the timing script of each mode and corner.
dict for {mode wanted} [handoff_setting HANDOFF_VARIABLES] {
  if {![llength $wanted]} {
    handoff_stop "this build gives mode $mode no constraint vars"
  }
  set here [dict create]
  foreach pair $wanted {
    if {![regexp {^([A-Z][A-Z0-9_]*)=(.+)$} $pair -> name value]} {
      handoff_stop "constraint var $pair of mode $mode is not NAME=VALUE"
    }
    dict set here $name $value
  }
  set scripts [lsort [glob -nocomplain -directory [file join $run timing $mode] */sta.tcl]]
  if {![llength $scripts]} {
    handoff_stop "sign-off run $run kept no timing script of mode $mode, so the vars that it set are unknown"
  }
  foreach script $scripts {
    set handle [open $script]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set ::so::vars \[list (.*)\]$} $text -> words] || [catch {dict size $words}]} {
      handoff_stop "$script holds no list of the vars that the run set"
    }
    set there [dict filter $words script {name value} { expr {![string match SIGNOFF_* $name]} }]
    if {[lsort -stride 2 $there] ne [lsort -stride 2 $here]} {
      handoff_stop "sign-off run $run set other vars in $script ([join [lmap {name value} [lsort -stride 2 $there] {list $name=$value}] {, }])\
        than this build gives mode $mode ([join [lmap {name value} [lsort -stride 2 $here] {list $name=$value}] {, }]); sign off\
        this grade's constraints first, or name its run with SIGNOFF_OUT"
    }
  }
  dict for {name value} $here {
    dict set pairs ${mode}_$name $value
  }
  puts "Handoff: the run set [join [lmap {name value} [lsort -stride 2 $here] {list $name=$value}] {, }] in mode $mode at [llength $scripts] corners, as here"
}

# Parasitics of both corners
foreach corner {SS FF} {
  set spef [file join $run parasitics $corner.spef]
  if {![file readable $spef] || [file size $spef] == 0} {
    handoff_stop "sign-off run $run has no parasitics $spef"
  }
  if {[file mtime $spef] < [file mtime $layout] || [file mtime $spef] > [file mtime $path]} {
    handoff_stop "$spef was not written between the layout and the run's report.json, so it may not be the one that the run timed"
  }
  puts "Handoff: shipping $spef"
}

# Record the run, rewritten only when it changes, so that the views are made again only for another run
set pairs [dict merge $pairs [dict create run $run verdict $verdict layout $layout layout_sha256 $hash \
  report_date [clock format [file mtime $path] -format %Y-%m-%dT%H:%M -gmt 1]]]
handoff_write_pairs $record.new $pairs
if {[file exists $record] && [exec cat $record] eq [exec cat $record.new]} {
  file delete $record.new
} else {
  file rename -force $record.new $record
}
puts "PASS: sign-off run $run of the final layout, verdict $verdict"
