/^NETS [0-9]* ;$/a\
    - eco_unlisted ( spare_clk_14_9 Y ) ( _52218_ A2 ) + USE SIGNAL ;
s/ ( _52218_ A2 )//
