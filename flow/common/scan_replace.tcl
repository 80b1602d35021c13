# Flops become scan flops at the floorplan, before the grid is built,
# because scan_replace fails on a database with a power grid.
scan_replace
