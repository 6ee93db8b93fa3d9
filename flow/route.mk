export MAX_ROUTING_LAYER = M7
# the stock repair after global routing fixes every setup endpoint; global_route.tcl repairs as after the tree
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(QFM_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(QFM_ROOT)/flow/global_route.tcl
# a few overflows left after the extra iterations go on to detailed routing, whose violation count then judges them
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# the fakeregfile abstracts have no layout, which stops the GDS merge
export GDS_ALLOW_EMPTY = fake.*

# The detailed router's last passes run mostly on one thread. In the clean-checkout pass of e047cc1 (12 threads)
# passes 0 to 10 took 133 minutes and left 1,049 markers, and passes 11 to 13 another 65 minutes for 789, so
# the stage was capped at pass 10. With the floorplan of bdd0d0f the same passes took 62 minutes, passes 7 to 10
# took 1 to 2 minutes each and the markers still fell (83, 70, 63, 47 at the cap; run record "Clean-checkout run
# of commit bdd0d0f"). The cap is now a bound on run time that a converging route does not reach: the router
# stops by itself at 0 markers. Markers left at the cap stay in 5_route_drc.rpt and come out in sign-off's
# routing check.
export DETAILED_ROUTE_END_ITERATION = 24
