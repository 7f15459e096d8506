# Top layout settings

# Cells never used
TOP_DONT_USE = $(ASAP7_DONT_USE)

# Synthesis
TOP_LEAK_PRICE = 0.1

# Floorplan
# The tile's LEF gives the grid; channels, strip and margins are derived in doc/floorplan.rst.
TOP_TAP_DISTANCE = 25
TOP_HALO_X = 1.0
TOP_HALO_Y = 1.08

# Height beyond strip, rows and north margin, where the aspect limit asks for it at fewer
# iterations: north of the array, away from every path between the strip and the tiles
# (doc/floorplan.rst). A level's own settings may raise the least height.
TOP_SPARE_HEIGHT = north
TOP_LEAST_HEIGHT = 0

# Spare cells
# Compact groups, 19 along the south strip at a pitch of 14.8 um, and two in the middle channel
# beside each row, where its wrap registers are fenced (Floorplan, Spare cells)
TOP_SPARE_MIX = compact
TOP_SPARE_STRIP = 19
TOP_SPARE_ROW = 2

# Scan
TOP_CORE_CHAINS = 8
TOP_RING_CHAINS = 2
TOP_CHAIN_MAX = 400

# Placement
TOP_PLACE_DENSITY = 0.60
TOP_MAX_FANOUT = 24

# Clock tree
# The register branch is delayed to the tiles' own pin to flop latency at the slow corner, which
# flow/top.mk reads from the tile's final stage (TOP_TILE_LATENCY).
TOP_TREE_BUFFER = BUFx12f_ASAP7_75t_L
TOP_DELAY_BUFFER = BUFx2_ASAP7_75t_R
TOP_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_CLUSTER = 24

# Routing
TOP_ROUTE_LAYERS = M2-M7
TOP_CLOCK_LAYERS = M4-M7
TOP_LAYER_ADJUSTMENT = 0.10

# ECO
# Logic steps up a threshold class where 10 ps of setup remain as the layout tool times it, which
# is the top's hold margin too.
TOP_RECOVERY_MARGIN = 10

# Fill
TOP_FILL_CELLS = $(foreach flavor,R L SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor) \
    $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(flavor)))
