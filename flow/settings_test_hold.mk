# Barwon-BDM test-mode hold settings

# Hold margin on top of the test modes' own at the core registers that lane registers reach, in ns
export TEST_HOLD_CROSSING_MARGIN = 0.4

# Delay cells at the data pin of each of the aligner's head registers, ahead of test-mode hold repair
export TEST_HOLD_DELAY_CELL = sky130_fd_sc_hd__dlygate4sd3_1
export TEST_HOLD_HEAD_DELAYS = 2
