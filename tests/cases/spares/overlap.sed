s/^\(    - spare_clk_1_3 NAND2x1_ASAP7_75t_L + FIXED ( \)14796 14580 )/\114688 14580 )/
