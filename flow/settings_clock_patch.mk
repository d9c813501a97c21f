# Barwon-BDM clock tree patch settings

# Dummy loads farther than this from their net's driver, in um, are removed
# The tree builder places each dummy beside the driver whose level it balances, within 15 um in run signoff-20.
export ECO_CLOCK_DUMMY_DISTANCE = 50

# Registers farther than this from their tile's buffer, in um, move to a tile buffer of the same tree that stands nearer by the gain given
export ECO_CLOCK_SINK_DISTANCE = 300
export ECO_CLOCK_SINK_GAIN = 200

# Largest difference in ns at ss_100C_1v60 between the clock arrivals at the two tile buffers of such a move
export ECO_CLOCK_SINK_SKEW = 0.25

# Tree buffers whose output slew at ss_100C_1v60 is over this, in ns, take the strong buffer
export ECO_CLOCK_LEAF_SLEW = 0.35
export ECO_CLOCK_STRONG_BUFFER = sky130_fd_sc_hd__clkbuf_16

# Rounds of diodes at the pins that break an antenna rule, each followed by detailed routing
export ECO_CLOCK_ANTENNA_ROUNDS = 2

# Register clock pin slew at ss_100C_1v60 in ns above which the stage counts a pin as slow in its report
# Every leaf net over the clock check's 150 ps at tt_025C_1v80 had a pin at 0.24 ns or more at ss_100C_1v60 in run signoff-10.
export ECO_CLOCK_PIN_SLEW = 0.23
