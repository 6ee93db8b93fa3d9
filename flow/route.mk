export MAX_ROUTING_LAYER = M7
# the stock repair after global routing fixes every setup endpoint; global_route.tcl repairs as after the tree
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(QFM_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(QFM_ROOT)/flow/global_route.tcl
# a few overflows left after the extra iterations go on to detailed routing, whose violation count then judges them
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# the fakeregfile abstracts have no layout, which stops the GDS merge
export GDS_ALLOW_EMPTY = fake.*

# The detailed router's last passes run mostly on one thread and leave the same markers at the scatter field's
# northwest corner. In the clean-checkout pass of e047cc1 (12 threads) passes 0 to 10 took 133 minutes and left
# 1,049 markers; passes 11 to 13 took another 65 minutes for 789 (pass 13 alone 28 minutes), which left a whole
# make signoff no room in a working session. The cap bounds the stage; markers left at it stay in
# 5_route_drc.rpt and come out in sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION = 10
