# Equivalence candidate from a netlist

lassign $argv source target
set handle [open $source r]
set text [read $handle]
close $handle

# Take the scan outputs off the ports, as the reference lacks them, and keep their nets as wires. The layout's
# netlist lists them on a line of their own, and synthesis last on the port list.
set port_entries [regsub -all -line {^\s*scan_out,\s*$\n} $text {} text]
incr port_entries [regsub -all {,\s*scan_out\s*\);} $text {);} text]
set declarations [regsub -all -line {^(\s*)output\s+\[7:0\]\s+scan_out;} $text {\1wire [7:0] scan_out;} text]
if {$port_entries != 1 || $declarations != 1} {
  puts stderr "equivalence candidate: $source has $port_entries scan_out port entries and $declarations declarations, not one of each"
  exit 1
}

# Drop cells without pins (taps and fill), which have no function and no library view
set physical [regsub -all -line {^\s*\S+\s+\S+\s*\(\s*\);\s*$\n} $text {} text]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "equivalence candidate: $target, scan_out taken off, $physical cells without pins dropped"
