s/ ( spare_clk_1_1 CLK )//
s/^\(    - clknet_leaf_0__007732_ ( clkbuf_leaf_0__007732_ Y )\)/\1 ( spare_clk_1_1 CLK )/
