s/^\(    - spare_clk_1_1 SDFHx1_ASAP7_75t_L + FIXED ( 12096 \)14580 )/\115390 )/
