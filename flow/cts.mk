# IHP's fanout limit of 8 holds on clock nets too. CTS_BUF_DISTANCE stays unset:
# at 150 um the tree builder strung repeaters in single file, and the core tree
# grew to 35 levels with 1.5 ns of skew, against 10 levels and 0.13 ns without.
export CTS_CLUSTER_SIZE = 8

# each delay-line channel clocked from its mouth
export PRE_CTS_TCL = $(FLOW)/cts_channels.tcl

# Port budgets count from the mean clock arrival, so timing is repaired only
# after the constraints have been read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW)/cts_repair.tcl

# hold into the memories, at both corners, and setup for what detailed routing
# adds to the global routes (long last wires lost up to 0.3 ns there)
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.2
