s/ ( u_align\.g_term\\\[0\\\]\.u_buffer\.u_ram wd_in\[26\] )//
s/^\(    - spare_clk_7_low_0 \)/\1( u_align.g_term\\[0\\].u_buffer.u_ram wd_in[26] ) /
