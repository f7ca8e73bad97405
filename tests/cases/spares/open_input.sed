s/ ( spare_clk_1_3 A )//
