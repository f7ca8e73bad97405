# Clock tree preparation

source [file join [file dirname [info script]] netlist.tcl]

# Estimate clock wires on M5, where the trunks run, not at the platform's mean
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets, so that the tree builder does not balance them with the
# registers. They go back on an earlier level after the tree is built, so that their hold needs no delay cells.
set ::sram_clock_sources {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { utl::error FLW 9030 "SRAM [$inst getName] has no clock" }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set source [list port [[lindex $bterms 0] getName]]
  } else {
    set driver [net_driver $net]
    set source [list pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
  }
  lappend ::sram_clock_sources [$inst getName] $source
  $iterm disconnect
  puts "SRAM clock: [$inst getName] off [$net getName] until the tree is built"
}
