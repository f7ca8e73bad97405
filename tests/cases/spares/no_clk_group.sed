/^COMPONENTS /,/^END COMPONENTS/{/^    - spare_clk_14_/d}
