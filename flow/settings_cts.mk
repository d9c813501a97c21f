# Barwon-BDM clock tree settings

# Clustering of register sinks
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 60

# Longest wire between two tree buffers, in um
export CTS_BUFFER_DISTANCE = 150

# Largest fanout of one clock gate copy, about one cluster
export CTS_GATE_MAX_SINKS = 24

# Clustering of clock gates
export CTS_GATE_CLUSTER_SIZE = 8
export CTS_GATE_CLUSTER_DIAMETER = 150

# Largest gap between axi_clk's and core_clk's mean arrival, in ns
export CTS_AXI_BALANCE = 0.1

# Repair
export HOLD_SLACK_MARGIN = 0.1
