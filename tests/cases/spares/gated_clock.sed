s/ ( spare_clk_14_1 CLK )//
s/( g_corr\\\[0\\\]\.u_correlator\.u_clock_gate\.u_icg GCLK )/& ( spare_clk_14_1 CLK )/
