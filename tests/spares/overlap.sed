s/^\(    - spare_clk_1_3 NAND2x1_ASAP7_75t_L + FIXED ( \)15984 12960 )/\115876 12960 )/
