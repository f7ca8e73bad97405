s/^\(    - u_filter\.y_out_data\\\[0\\\]\$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL + FIXED ( \)175932 47790 )/\1155932 47790 )/
