# Tile layout settings

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
asap7_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)))
ASAP7_LIBS_SS = $(call asap7_libs,SS)
ASAP7_LIBS_TT = $(call asap7_libs,TT)
ASAP7_LIBS_FF = $(call asap7_libs,FF)
ASAP7_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# Cells never used
# Fractional-size cells crowd M1 and M2 pins. DFFHQx4 has no scan twin, and SLVT flops and clock
# gates would shorten hold at the fast corner, so they are barred too.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* \
    DFF*_ASAP7_75t_SL

# Synthesis
TILE_LEAK_PRICE = 0.1

# Floorplan
# The side gives 68% utilization with scan flops and spare cells counted (Tile budgets, Size).
TILE_SIDE = 63.18
TILE_MARGIN = 0.54
TILE_TAP_DISTANCE = 25
TILE_STRAP_WIDTH = 0.12
TILE_STRAP_SPACING = 0.072
TILE_STRAP_PITCH = 5.4
TILE_CHAINS = 10
TILE_CHAIN_MAX = 400

# Spare cells
# A 4 x 4 grid of groups puts a group within 16 um of every cell, along x and y (Floorplan, Spare
# cells).
TILE_SPARE_GRID = 4

# Placement
TILE_PLACE_DENSITY = 0.72
TILE_MAX_FANOUT = 24
TILE_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Clock tree
TILE_CTS_BUFFERS = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TILE_CTS_CLUSTER = 32
TILE_CLOCK_DELAY_BUFFERS = BUFx12f_ASAP7_75t_L

# ECO
# Logic steps up a threshold class where 10 ps of setup remain as the layout tool times it, twice
# the margin of the timing repair before it.
TILE_RECOVERY_MARGIN = 10

# Fill
TILE_FILL_CELLS = $(foreach flavor,R L SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor) \
    $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(flavor)))

# Routing
# flow/tile.mk copies these two at once, because other levels use the same names.
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M5
TILE_MIN_CLOCK_LAYER = M4
