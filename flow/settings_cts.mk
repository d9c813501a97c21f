# Barwon-BDM clock tree settings

# Clustering of register sinks
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 60

# Longest stretch of core_clk's trunk between two clkbuf_16, in um
export CTS_TRUNK_SPACING = 600

# Longest wire between two tree buffers, in um
export CTS_BUFFER_DISTANCE = 500

# Leaf buffer of each SRAM clock pin
export CTS_SRAM_BUFFER = sky130_fd_sc_hd__clkbuf_8

# Largest fanout of one clock gate copy
# A copy drives its registers without a tree below it, and sdlclkp_4 reaches 150 ps of slew at tt_025C_1v80 with 0.047 pF, ten register clock pins and about 150 um of wire.
export CTS_GATE_MAX_SINKS = 10

# Clustering of clock gates
export CTS_GATE_CLUSTER_SIZE = 8
export CTS_GATE_CLUSTER_DIAMETER = 150

# Largest gap between axi_clk's and core_clk's mean arrival, in ns
export CTS_AXI_BALANCE = 0.1

# Largest gap between a lane clock's and core_clk's mean arrival, and the lane trees' insertion ceiling, in ns
export CTS_LANE_BALANCE = 0.3
export CTS_LANE_INSERTION_MAX = 2.8

# Repair
export HOLD_SLACK_MARGIN = 0.1
