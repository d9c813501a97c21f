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
# A copy drives its registers without a tree below it. With ten registers a copy, 2,388 register clock pins behind sdlclkp_4 were over the 150 ps slew limit at tt_025C_1v80 in run signoff-2, most of them by under 0.1 ns.
export CTS_GATE_MAX_SINKS = 5

# Buffer and largest fanout of each tile of the builder's last-level nets
export CTS_SPLIT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_SPLIT_SINKS = 4

# Clustering of clock gates
export CTS_GATE_CLUSTER_SIZE = 8
export CTS_GATE_CLUSTER_DIAMETER = 150

# Largest gap between axi_clk's and core_clk's mean arrival, in ns
export CTS_AXI_BALANCE = 0.1

# Largest gap between a lane clock's and core_clk's mean arrival, and the lane trees' insertion ceiling, in ns
# The ceiling is the requirement's 3.0 ns less 0.05 ns. Placement parasitics read the lane trees later than extraction did in run signoff-2, and the test clock's port skew needs the lanes as late as they may be.
export CTS_LANE_BALANCE = 0.3
export CTS_LANE_INSERTION_MAX = 2.95

# Repair
export HOLD_SLACK_MARGIN = 0.1
