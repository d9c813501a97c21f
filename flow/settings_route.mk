# Barwon-BDM routing settings

# Global routing capacity left on each layer
export GRT_MET1_ADJUSTMENT = 0.45
export GRT_MET2_ADJUSTMENT = 0.35
export GRT_UPPER_ADJUSTMENT = 0.1

# Antenna repair after global routing, in rounds and percent below each ratio
export GRT_ANTENNA_ITERATIONS = 1
export GRT_ANTENNA_MARGIN = 30

# Detailed routing, its last iteration and its rounds of antenna repair
export DETAILED_ROUTE_END_ITERATION = 64
export DETAILED_ROUTE_ANTENNA_ROUNDS = 0
