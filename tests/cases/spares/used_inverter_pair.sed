/^NETS [0-9]* ;$/a\
    - eco_hold_0 ( spare_clk_14_7 Y ) ( spare_clk_14_8 A ) + USE SIGNAL ;\
    - eco_hold_1 ( spare_clk_14_8 Y ) ( _47450_ A ) + USE SIGNAL ;
s/ ( spare_clk_14_7 A )//
s/ ( spare_clk_14_8 A )//
s/ ( _47450_ A )//
s/( _47449_ Y )/& ( spare_clk_14_7 A )/
