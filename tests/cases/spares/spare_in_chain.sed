/^NETS [0-9]* ;$/a\
    - spare_in_chain ( spare_ring_1_1 QN ) ( u_ring.capture_address\\[7\\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
s/ ( spare_ring_1_1 SI )//
s/( u_ring\.write_request\$_DFF_P_ QN ) ( u_ring\.capture_address\\\[7\\\]\$_SDFFE_PP0P_ SI )/( u_ring.write_request$_DFF_P_ QN ) ( spare_ring_1_1 SI )/
