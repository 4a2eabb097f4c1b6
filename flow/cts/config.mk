# clock tree
# The flow's own repair after the tree is skipped, because the port budgets move with the tree. The hook sources
# the constraints again once the tree stands and repairs from there. SDC_FILE is gone by then, so the path goes
# under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MCR_FLOW)/cts/cts_pre.tcl
export POST_CTS_TCL = $(MCR_FLOW)/cts/cts_post.tcl
export MCR_CONSTRAINTS = $(SDC_FILE)

# A bound on skew keeps the tree builder from spending skew on timing. Sign-off allows port registers 30 ps from
# the mean arrival, and routing took the top's registers from 7 ps of skew after the tree to 23 ps off the mean.
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -max_skew 25 \
	-sink_clustering_enable -repair_clock_nets
export SRAM_MASTERS = fakeram* fakeregfile*

# repair margins
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
