# Barwon-BDM physical settings by stage

# All stages
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export MIN_CLOCK_ROUTING_LAYER = met3
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Floorplan
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 1.5

# Leave 9 um between die and core
# With 10 um the die of the frozen RTL measured 6,451,300 um2, over the outline goal of 6,450,000 um2.
export CORE_MARGIN = 9
export MACRO_COLUMN_GAP = 80
export MACRO_EAST_MARGIN = 20
export MACRO_PORT_CHANNEL = 50

# Unit regions
# Each engine's fence leaves a band along the macro edges for the buffer pool's staging flops.
export STAGING_BAND = 25
export LANE_PIN_SPAN = 1000
export LANE_REGION_DEPTH = 340
export ESTIMATOR_REGION_WIDTH = 460
export ESTIMATOR_REGION_HEIGHT = 1000
export CONTROL_REGION_WIDTH = 800
export CONTROL_REGION_HEIGHT = 400

# Put each SRAM's top edge 0.8 um above a multiple of 6.9 um, an offset that routed
export MACRO_TOP_PITCH = 6.9
export MACRO_TOP_OFFSET = 0.8

# Power grid
export PDN_MET4_PITCH = 27.14
export PDN_MET5_PITCH = 27.2

# Put the met5 straps wholly across the ends of the SRAM rings
# At an offset of 13.6 um, six straps overlapped a ring end by 0.96 um, too little for a via (PDN-0110).
export PDN_MET5_OFFSET = 14.4

# Keep rows and rails one row height clear of each SRAM's top and bottom edges
# A 2 um halo left 0.06 um slivers of rail below the third row, which took no via (PDN-0110).
export PDN_MACRO_HALO_X = 2
export PDN_MACRO_HALO_Y = 2.72

# Placement
export PLACE_DENSITY = 0.55
export SCAN_BAND = 30
export SETUP_SLACK_MARGIN = 0.0
export SCAN_ENABLE_TILE = 80
