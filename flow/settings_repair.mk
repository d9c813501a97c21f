# Barwon-BDM repair settings on global-route parasitics

# Setup margin in ns, share of violating endpoints in percent, and passes
export GRT_SETUP_MARGIN = 0.05
export GRT_REPAIR_TNS = 100
export GRT_REPAIR_PASSES = 10
