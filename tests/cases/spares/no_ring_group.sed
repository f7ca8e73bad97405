/^COMPONENTS /,/^END COMPONENTS/{/^    - spare_ring_/d}
