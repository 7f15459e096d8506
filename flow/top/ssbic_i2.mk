# Derivative at two iterations: layout settings beyond the block's

# Least height
# The aspect limit asks for 242.2 um. At 243.27 um the tenth row of the bump grid, centred at
# 235 um, lies inside the die and covers its north edge (doc/floorplan.rst).
TOP_LEAST_HEIGHT = 243.27

# Spare cells
# With two rows of tiles, the same 2% bound leaves room for three groups beside each row
TOP_SPARE_ROW = 3
