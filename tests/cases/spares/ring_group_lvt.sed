s/^\(    - spare_ring_1_7 \)NAND2x1_ASAP7_75t_R /\1NAND2x1_ASAP7_75t_L /
