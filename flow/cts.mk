export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(QFM_ROOT)/flow/clock.tcl
export POST_CTS_TCL = $(QFM_ROOT)/flow/post_cts.tcl
# SLVT clock buffers took 60 ps off the insertion delay at SS; they count in the SLVT share
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL
# Tree nets longer than 40 um get a buffer. With the builder's own spacing, the run of 4ab24b5 reached 467.8 ps of
# insertion at SS on global-route parasitics (489.4 ps routed); with 40 um, 438.8 ps.
export CTS_BUF_DISTANCE = 40
# setup repair keeps this margin, in ps, on every endpoint, against the parasitics of later stages
# With 20 ps, the merge-way endpoints passed at global route and missed by 45 ps at sign-off: about 65 ps
# went to detailed routing (run record "Clean-checkout run of commit 33c16b0").
export SETUP_SLACK_MARGIN = 60
