/\\u_ring\.ring_out_data\[0\]\$_DFF_P_ /,/;/ s/\.D(\([^)]*\))/.D(\1_open)/
