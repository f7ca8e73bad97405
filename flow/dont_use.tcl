# Cells barred from repair

# The floorplan step repairs timing before any of its own set_dont_use, so bar the cells first.
set_dont_use $::env(DONT_USE_CELLS)
