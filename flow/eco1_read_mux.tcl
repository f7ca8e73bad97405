# ECO 1: ring read multiplexer patched by hand

# SATURATION is read at 0x0E, and ID goes from version 1 to 2. Each changed bit of the ring output register keeps
# the next state that the start database gives it and is corrected only where one of these reads applies, so that
# the read multiplexer's own cells stay in place.

# Registers by their RTL names, whatever suffix synthesis gave them
set rtl_registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> rtl_name]} { dict set rtl_registers $rtl_name $inst }
}

proc inverted_output {name} {
  if {![dict exists $::rtl_registers $name]} { utl::error FLW 9120 "no register $name" }
  [[dict get $::rtl_registers $name] findITerm QN] getNet
}

# Gate of the ring domain's RVT cells, inputs in pin order, on a new output net
proc read_gate {master args} {
  set block [ord::get_db_block]
  set index [incr ::read_gates]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] eco1_read_$index]
  foreach pin {A B C D} net $args {
    if {$net ne ""} { [$inst findITerm $pin] connect $net }
  }
  set output [odb::dbNet_create $block eco1_read_net_$index]
  [$inst findITerm Y] connect $output
  lappend ::new_insts $inst
  return $output
}

# Move an output register's data pin to its corrected next state
proc correct_bit {bit corrected} {
  set iterm [[dict get $::rtl_registers "u_ring.ring_out_data\[$bit\]"] findITerm D]
  $iterm disconnect
  $iterm connect $corrected
  lappend ::hand_rewired "u_ring.ring_out_data\[$bit\]/D"
}

# Select the node's own read: data_slot and serve set, in_frame and write_request clear
set ::read_gates 0
set ::hand_rewired {}
set address [lmap bit {0 1 2 3 4 5 6 7} { inverted_output "u_ring.address\[$bit\]" }]
set own_read [read_gate AND3x1 [read_gate NOR2x1 [inverted_output u_ring.data_slot] [inverted_output u_ring.serve]] \
  [inverted_output u_ring.in_frame] [inverted_output u_ring.write_request]]
set low_page [read_gate AND4x1 {*}[lrange $address 4 7]]

# Decode 0x00 and 0x0E
set read_id [read_gate AND4x1 $own_read $low_page [lindex $address 0] [read_gate AND3x1 {*}[lrange $address 1 3]]]
set read_saturation [read_gate AND4x1 $own_read $low_page [lindex $address 0] [read_gate NOR3x1 {*}[lrange $address 1 3]]]

# Clear bit 8 and set bit 9 of ID
set old_bit [[[dict get $rtl_registers "u_ring.ring_out_data\[8\]"] findITerm D] getNet]
correct_bit 8 [read_gate AND2x2 $old_bit [read_gate INVx1 $read_id]]
set old_bit [[[dict get $rtl_registers "u_ring.ring_out_data\[9\]"] findITerm D] getNet]
correct_bit 9 [read_gate OR2x2 $old_bit $read_id]

# Read SATURATION: coefficient flag k at bit k, the output flag at bit 16
set flags 0
while {[dict exists $rtl_registers "u_cdc.saturation\[$flags\]"]} { incr flags }
set terms [expr {$flags - 1}]
set not_read_saturation [read_gate INVx1 $read_saturation]
for {set flag 0} {$flag <= $terms} {incr flag} {
  set bit [expr {$flag < $terms ? $flag : 16}]
  set old_bit [[[dict get $rtl_registers "u_ring.ring_out_data\[$bit\]"] findITerm D] getNet]
  correct_bit $bit [read_gate OR2x2 $old_bit [read_gate NOR2x1 [inverted_output "u_cdc.saturation\[$flag\]"] $not_read_saturation]]
}
puts "ECO 1: read multiplexer patched by hand with $::read_gates gates at [join $::hand_rewired {, }]"
