# Barwon-BDM physical settings by stage

# All stages
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export MIN_CLOCK_ROUTING_LAYER = met3
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Floorplan
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 10
export MACRO_COLUMN_GAP = 60
export MACRO_EAST_MARGIN = 20
export MACRO_PORT_CHANNEL = 50

# Put each SRAM's top edge 0.8 um above a multiple of 6.9 um, an offset that routed
export MACRO_TOP_PITCH = 6.9
export MACRO_TOP_OFFSET = 0.8

# Power grid
export PDN_MET4_PITCH = 27.14
export PDN_MET5_PITCH = 27.2

# Placement
export PLACE_DENSITY = 0.55
export SCAN_BAND = 30
export SETUP_SLACK_MARGIN = 0.0
export SCAN_ENABLE_TILE = 80
