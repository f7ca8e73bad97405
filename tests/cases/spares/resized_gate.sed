s/^\(    - spare_clk_1_3 \)NAND2x1_ASAP7_75t_L /\1NAND2x2_ASAP7_75t_L /
