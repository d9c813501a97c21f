# Barwon-BDM timing ECO settings

# Extraction rules, the kit's worst case at the slow corner and best case at the fast corner
export ECO_SLOW_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_FAST_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Resistance of one cut in ohms, from the kit's typical resistance model
# The technology LEF gives the cut layers no resistance, so without these every via would extract as a short.
export ECO_CUT_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# Repair of slew and capacitance, in percent of each limit
# The stage routes every net again after its repair, and estimates the nets that it changes from placement. Extracted slew ran up to 1.36 times the placement estimate at the 90th percentile (run place-6), and a margin of 10% left 530 misses (run signoff-4), so the margins are those of the stages before routing.
export ECO_SLEW_MARGIN = 30
export ECO_CAP_MARGIN = 20

# Repair of setup, in ns, and the share of violating endpoints worked on, in percent
# New and changed nets carry placement estimates until they are routed and extracted, so setup is repaired with some margin. A margin of 0.05 ns left 3 endpoints of engine 1's complex rotator at -0.13 ns after the reroute (run eco-4).
export ECO_SETUP_MARGIN = 0.15
export ECO_REPAIR_TNS = 100

# Antenna repair on the stage's global routes, in rounds and percent below each ratio
# One round at 30% took 31 s and left 363 nets after detailed routing (run eco-4). Each net that gets diodes is routed again around the others, and three rounds at 50% placed 11,556 diodes, added 216 mm of guides and took the estimate from 23 slew misses to 151, where two rounds at 30% placed 5,613 diodes, added 66 mm and read 32 misses, with 37 antenna nets left against 25 (run antenna-2). So two rounds at 30% run here, and the rounds after detailed routing take the rest.
export ECO_GRT_ANTENNA_ITERATIONS = 2
export ECO_GRT_ANTENNA_MARGIN = 30

# Antenna repair after routing, in rounds and percent below each ratio
# A round runs the detailed router over the whole design again. One round on the stage's own routing at 30% inserted 2,571 diodes on 363 nets, and its detailed routing still had 714 violations after 11 iterations and 55 minutes (run eco-4). After the repair on the global routes about 120 nets are left, and the round places diodes on the routed wires, so a small margin serves. One round left 17 nets, 11 of them clock nets whose new diodes it had taken off (run eco-24), so a second round follows.
export ECO_ANTENNA_ROUNDS = 2
export ECO_ANTENNA_MARGIN = 10

# Buffer chains at failing setup endpoints, rebuilt as trees
# A chain counts from this many buffers. A chain whose net drives more loads than the limit is left alone, since a tree for the whole reset or scan enable net is the clock tree stage's work. Each tree buffer drives at most the fanout given.
export ECO_CHAIN_MIN_BUFFERS = 5
export ECO_CHAIN_MAX_LOADS = 1000
export ECO_CHAIN_FANOUT = 12
export ECO_CHAIN_BUFFER = sky130_fd_sc_hd__buf_8

# Clock gate copies of failing setup endpoints delayed by one buffer, where the paths that their registers launch keep this much setup slack, in ns
export ECO_SKEW_LAUNCH_SLACK = 0.6
export ECO_SKEW_BUFFER = sky130_fd_sc_hd__clkbuf_2

# Setup slack in ns below which a clock gate copy is delayed by a second buffer
export ECO_SKEW_SECOND_SLACK = 0.0

# Repeaters along the routes of nets over the slew limit, one for each whole spacing of route in um, kept this far off the macros in um
export ECO_ROUTE_REPEATER_SPACING = 900
export ECO_ROUTE_REPEATER_CLEARANCE = 10
export ECO_ROUTE_REPEATER = sky130_fd_sc_hd__buf_8

# Setup slack in ns below which a net is left without repeaters for its route length alone
# In run eco-17 three such repeaters on a net of the read path of u_burst_ram_5 took 1.5 ns, and the path, which had 0.06 ns, missed by 0.074 ns. Setup repair on the global routes works on such nets instead.
export ECO_LENGTH_SLACK = 0.5

# Split of clock leaves with a pin over this slew at ss_100C_1v60 in ns, into groups of loads whose box spans at most this half perimeter in um
# The clock check holds clock pins to 150 ps at tt_025C_1v80, and every leaf net over that limit in run signoff-10 had a pin at 0.24 ns or more at ss_100C_1v60. A threshold of 0.23 ns split 148 leaves with 451 copies of their drivers in run eco-16.
export ECO_CLOCK_SPLIT_SLEW = 0.23
export ECO_CLOCK_SPLIT_SPAN = 80

# Slew, capacitance, setup and hold repair on the stage's global routes after their repeaters, 1 to run it
export ECO_GLOBAL_REPAIR = 1

# Hold margin of the repair on the global routes, in ns
# A margin of 0.1 ns there put 1.27 ns delay cells on paths of engine 1's rotator and left setup at -0.40 ns on the global routes (run eco-20, stopped), so the margin is small. The antenna round repairs hold again on the routed wires.
export ECO_GRT_HOLD_MARGIN = 0.02


# Hold margin of the test-mode repair on the routed database, in ns
# That repair works on extracted parasitics, and the stage's reroute then moves each net's delay by some tens of picoseconds.
export ECO_TEST_HOLD_MARGIN = 0.1
