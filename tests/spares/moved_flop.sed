s/^\(    - spare_clk_1_1 SDFHx1_ASAP7_75t_L + FIXED ( 13284 \)12960 )/\113770 )/
