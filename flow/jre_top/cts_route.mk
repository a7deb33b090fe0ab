# CLOCK TREE
# The banks stay on the tree builder's macro tree, which balances their
# clock pins against the top's flops with the views' latency. The flow's own
# repair after the tree is skipped: cts_post.tcl reads the constraints again
# with the tree built, so the port budgets follow its mean arrival, and
# repairs then.
export POST_CTS_TCL = $(JRE_HOOKS)/cts_post.tcl
export JRE_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# GDS
# The routed bank's GDS is merged into the top's. Built on the placed bank's
# views, the top has no bank GDS to merge.
JRE_BANK_GDS ?=
export ADDITIONAL_GDS = $(JRE_BANK_GDS)
export GDS_ALLOW_EMPTY = $(if $(JRE_BANK_GDS),,jre_bank)
