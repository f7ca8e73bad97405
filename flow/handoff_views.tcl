# Abstract and netlist of the final layout

# Slow corner views and the final database
set corner SS
source [file join [file dirname [info script]] handoff_libraries.tcl]
puts "Handoff: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Abstract with every occupied layer blocked over the block
puts "Handoff: writing $::env(HANDOFF_LEF)"
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Cells without signal pins: taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# Count what the netlist leaves out
set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
puts "Handoff: netlist leaves out $left_out of [llength [$block getInsts]] instances, of [llength $physical] cells without signal pins"

# Logical netlist
puts "Handoff: writing $::env(HANDOFF_NETLIST)"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
