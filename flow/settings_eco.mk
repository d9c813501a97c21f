# Barwon-BDM timing ECO settings

# Extraction rules, the kit's worst case at the slow corner and best case at the fast corner
export ECO_SLOW_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_FAST_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Resistance of one cut in ohms, from the kit's typical resistance model
# The technology LEF gives the cut layers no resistance, so without these every via would extract as a short.
export ECO_CUT_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# Repair of slew and capacitance, in percent of each limit
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10

# Repair of setup, in ns, and the share of violating endpoints worked on, in percent
# New and changed nets carry placement estimates until they are routed and extracted, so setup is repaired with some margin.
export ECO_SETUP_MARGIN = 0.05
export ECO_REPAIR_TNS = 100

# Antenna repair after routing, in rounds and percent below each ratio
# Each round routes the whole design again in detail, 35 minutes and more, so no round runs until the stage's own routing is known to converge.
export ECO_ANTENNA_ROUNDS = 0
export ECO_ANTENNA_MARGIN = 30
