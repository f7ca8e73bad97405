/^        high <= read_data\[2\*TERM_ELEMENT_W-1:TERM_ELEMENT_W\];$/c\
        high <= read_data[2*TERM_ELEMENT_W-1:TERM_ELEMENT_W] | (k == 1 ? {1'b1, (TERM_ELEMENT_W-1)'(0)} : '0);
