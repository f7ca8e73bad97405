s/ ( spare_clk_1_1 CLK )//
s/^\(    - clknet_leaf_0__06550_ ( clkbuf_leaf_0__06550_ Y )\)/\1 ( spare_clk_1_1 CLK )/
