# marfik_cpi back end: clock tree, routing and finishing

# clock tree: Liberty's fanout limit of 8 binds the tree too. The SRAM clock
# pins hang on a tree net about 0.7 ns ahead of the register mean.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MARFIK_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(MARFIK_FLOW)/cts_post.tcl
export MARFIK_SRAM_CLOCK_LEAD = 0.7
export MARFIK_SRAM_CLOCK_SEARCH = 1200
export MARFIK_CTS_SETUP_MARGIN = 0.6
export HOLD_SLACK_MARGIN = 0.06

# reports
export SKIP_REPORT_METRICS = 1
