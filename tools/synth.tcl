# Ballarat-DPD synthesis

# Read the arguments
lassign $argv design_file out_dir terms
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
file mkdir $out_dir
set_thread_count $threads

# Read the source list
set handle [open $design_file r]
set text [read $handle]
close $handle
if {![regexp {"top"\s*:\s*"([^"]+)"} $text -> top]} { error "no top in $design_file" }
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> file_list]} { error "no file list in $design_file" }
set sources [regexp -all -inline {"[^"]+"} $file_list]
set sources [lmap source $sources { string trim $source {"} }]

# Build a copy of the package with another K when one is asked for, because K is a localparam that no parameter override reaches.
if {$terms ne ""} {
  set package [lsearch -inline -glob $sources */dpd_pkg.sv]
  if {$package eq ""} { error "K override needs dpd_pkg.sv in the file list" }
  set handle [open $package r]
  set text [read $handle]
  close $handle
  if {![regsub {(localparam\s+int\s+K\s*=\s*)\d+} $text "\\1$terms" text]} { error "no K in $package" }
  set copy [file join $out_dir dpd_pkg.sv]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  set sources [lmap source $sources { expr {$source eq $package ? $copy : $source} }]
  puts "Synthesis: K = $terms from $copy"
}

# Read LVT first for registers and clock buffers, then SLVT for late paths
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# Read the technology LEFs
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef

# Bar the platform's crowded cells, and the registers and latches without a scan twin, which the scan swap in layout
# could not replace. Scan cells themselves come only from that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_* DLLx*_* SDF*}

# Price leakage above the default, so that SLVT goes only where a path needs it and layout keeps room under the 35% ceiling.
set_layout_estimate -figures {leak_price 0.1}

# Keep registers as written, never inverted, for the equivalence and register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Read sources and constraints
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Synthesize and report
synthesize -stages [file join $out_dir stages]
write_netlist [file join $out_dir $top.v]
report_results > [file join $out_dir results.txt]
report_cell_usage -flat > [file join $out_dir cells.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]

# Count cells and SLVT share
set handle [open [file join $out_dir $top.v] r]
set netlist [read $handle]
close $handle
set cells 0
set registers 0
set slvt 0
set area 0.0
foreach {match master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+|fakeram_\w+)\s+\S+\s*\(} $netlist] {
  incr cells
  if {[regexp {^(DFF|SDF)} $master]} { incr registers }
  if {[string match *_SL $master]} { incr slvt }
  set area [expr {$area + [get_property [lindex [get_lib_cells */$master] 0] area]}]
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set summary [format "cells %d registers %d area_um2 %.1f slvt_cells %d slvt_pct %.1f" $cells $registers $area $slvt $share]
puts "Synthesis: $summary"
set handle [open [file join $out_dir summary.txt] w]
puts $handle $summary
close $handle
